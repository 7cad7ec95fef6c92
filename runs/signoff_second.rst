.. ============================================================================
..  signoff_second.rst              Second full sign-off run
.. ============================================================================

Second full sign-off run
========================

1 Run
-----

Run s2 is the second whole run of the sign-off command, made by ``make
signoff SIGNOFF_ARGS=--record`` on commit ec3b433, whose layout is that of
run b8 (the rebuild gave the same DEF). It took about 80 minutes beside a CI
rehearsal. It ended as follows.

::

    SIGNOFF FAIL rse (not signed off): 26 passed; failed: ir, clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks ended as follows, in the order in which they finished.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 42 s
  PASS  size         2 of 2 items passed, 49 s
  PASS  structure    7 of 7 items passed, 79 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 97 s
  PASS  coverage     3 of 3 items passed, 104 s
  PASS  placement    4 of 4 items passed, 234 s
  PASS  crossings    10 of 10 items passed, 262 s
  PASS  equiv        6 of 6 items passed, 342 s
  PASS  grid         7 of 7 items passed, 343 s
  PASS  mutants      2 of 2 items passed, 562 s
  PASS  rtl          6 of 6 items passed, 604 s
  PASS  gatesim      24 of 24 items passed, 795 s
  PASS  lvs          7 of 7 items passed, 910 s
  PASS  macros       7 of 7 items passed, 1086 s
  PASS  drc          3 of 3 items passed, 1186 s
  PASS  power        4 of 4 items passed, 1388 s
  PASS  electrical   13 of 13 items passed, 1405 s
  PASS  parasitics   3 of 3 items passed, 1408 s
  PASS  corners      11 of 11 items passed, 1413 s
  PASS  slack        36 of 36 items passed, 1415 s
  FAIL  ir           0 of 2 items passed, 1672 s
  PASS  exceptions   3 of 3 items passed, 3825 s
  FAIL  clocks       14 of 16 items passed, 3826 s
  PASS  constrained  19 of 19 items passed, 3826 s
  PASS  sdc          21 of 21 items passed, 3828 s
  PASS  routing      5 of 5 items passed, 4544 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared

Every other check passed. The gate-level simulation and hold misses of run
s1 are gone: the bench
passed on both netlists from every start state (24 of 24), and slack passed
in both modes at both corners (36 of 36). The main figures, written to
runs/signoff.csv, are given in the following table.

========================== ===================
Figure                     Value
========================== ===================
Synthesized cells          78,258
Cell area                  19,722 um2
Core area                  82,150 um2
Setup slack                +24.9 ps
Hold slack                 +3.1 ps
Power at the workload, SS  168.1 mW
Timed endpoints            149,720
========================== ===================

2 Static drop
-------------

::

    fail drop/VDD: 7.413 % (at most 3), 46.7 mV at clkbuf_leaf_31__038573_ (103.572, 234.09)
    fail drop/VSS: 7.1578 % (at most 3), 45.1 mV at clkbuf_leaf_0__038802_ (109.89, 129.6)

The median cell pin dropped 1.08% on VDD and 0.83% on VSS, and 99% of them
less than 2.04% and 1.81%. The misses lie where the first record (section 4)
found them: 729 VDD and 680 VSS pins over 3% in the gaps between macro rows,
at clock tree buffers, and 374 VDD pins in the strip below the accumulator
row, at most 3.91%. Outside the gaps no VSS pin is over 2.39%. The drop stays
open.

3 Port skew
-----------

::

    fail port_skew/func/SS/core_clk: 0.046853 ns (at most 0.037035),
      u_regs.snapshot[120]$_DFFE_PP_/CLK at 0.2667, mean 0.3135; 5 of 1977 port registers over
    fail port_skew/func/TT/core_clk: 0.039456 ns (at most 0.037035),
      u_regs.snapshot[120]$_DFFE_PP_/CLK at 0.204, mean 0.2434; 1 of 1977 port registers over

Run s1 passed this item. The register is the last flop of scan chain 5, so
in the functional mode it drives ``scan_out[5]`` and counts as a port
register. It sits on the always-on branch near the clock entry, 47 ps ahead
of the mean port register at SS. The tree of commit ec3b433 moved the leaf
gates and their registers' arrivals, and the chain ends were not held to the
mean.

A trial (run b10) put delay buffers in front of the clock pins of early
chain ends in the tree stage, aiming at the mean register arrival on
placement estimates. It moved ``u_regs.acknowledge`` (the end of chain 12)
from 285.1 to 341.0 ps on extracted routes, but left
``u_regs.snapshot[120]`` at 283.2 ps, because the estimates placed that
register near the mean. It was not kept, and the item stays open. The next
step is to judge the chain ends on extracted routes, in the routed repair
stage, or to end no chain on an always-on register near the clock entry.

The own measurements that ``make signoff`` ran after the sign-off command
read a layout rebuilt from that trial's working files, so their figures in
runs/own_checks.rst come from the same targets run on the layout of run b8
before it.

4 Not run or not judged
-----------------------

The kit has no antenna rules, so the antenna check did not apply. The DRC
deck ran on 175 of the die's 875 windows, and 140,500 markers in 14 rules
that stock blocks break as well were not judged. The kit has no LVS deck,
so LVS traced the GDS's metal and vias to the cells' pins. Paths through the
SRAMs rest on their typical-only view and are estimates.

5 Picture
---------

The layout that run s2 signed is drawn in images/routed.png. No picture of
the drop map was committed. The figures of section 2 come from the command's
own voltage tables (ir/VDD.voltage.csv and ir/VSS.voltage.csv of the run's
folder), which were read by position: the gaps between macro rows lie at
y = 128.6 to 132.9, 179.7 to 184.0, 230.8 to 235.2 and 282.0 to 286.3 um.
