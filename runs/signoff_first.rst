.. ============================================================================
..  signoff_first.rst               First full sign-off run and its misses
.. ============================================================================

First full sign-off run
=======================

1 Run
-----

Run s1 is the first whole run of the sign-off command, with ``--record``, on
the routed layout and GDS of run f2 (section 2 of the first-route record).
That layout is the flow of commit f6f4b37 without the routed repair stage,
on the RTL before commit 934d7ec. The run took 70 minutes. It ended as
follows.

::

    SIGNOFF FAIL rse (not signed off): 25 passed; failed: gatesim, ir, slack;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, DRC and LVS of the GDS among them. The run wrote
runs/signoff.csv. Its main figures were 78,406 synthesized cells, 19,699 um2
of cell area, a core of 82,150 um2, setup slack +19.4 ps and 167.1 mW at SS.

2 Gate-level simulation
-----------------------

All 12 bench runs passed on the synthesized netlist. On the final netlist,
each failed from one of its three random start states (seed 1) and passed
from the other two and from all ones, with these lines.

::

    handshake outputs 0000110 (ing_tready cpl0 cpl1 rdq egr0 egr1 pb)
    before edge 4, 3 edges into core reset

The egress valid outputs stayed high into the reset. Their registers sit on
the record branch, whose gate is enabled by a registered open flag. From a
start state with the flag low, the flag was set by the port reset one edge
late, so the gated clock missed the port reset's first edge, and the
registers kept their start value. The synthesized netlist happened to start
with the flag high. The fault is in the RTL and does not depend on the
layout. Commit 934d7ec opens both branch gates on the port reset directly.
The bench passes on the RTL, and the four-state reset check passes after its
count of early branch edges was limited to edges while the port reset is
known low. The check still fails on a gate held open (93 early edges).

3 Hold
------

Hold missed by 4.0 ps at FF in both modes, at four SRAM write-data inputs,
for example the following.

::

    fail hold/func/FF: -0.003954 ns (at least 0),
      g_queue[7].u_queue.ram_wdata[228]$_DFFE_PP_/QN to
      g_queue[7].u_queue.u_buffer.u_ram/wd_in[228]; 4 of 73912 endpoints miss

The flow's own timing of run f2 read -0.9 ps there. The routed repair stage
(commit f6f4b37) now mends hold on the routed wires, with a margin of 10 ps
against the difference between the flow's extraction and sign-off's.

4 Static drop
-------------

The drop was 12.2% on VDD and 8.9% on VSS against 3%, with each bump given as
one point. Even the best-fed cells dropped 3.1%, and most of the die between
5% and 7%. Two causes were found.

* Each bump fed its M9 strap (1.6 um, 0.25 ohm per um) at one point, with
  about 8 mA a bump, so the mesh above M7 took most of the drop.
* The worst cells stood in the gaps between macro rows, whose M6 strap
  belongs to one net only in some gaps. VDD rails in a gap with only a VSS
  strap were fed from the channels at their ends.

The fixes were judged by the sign-off command's power and drop checks
alone (``--only power,ir``), on the layouts of the run table, as the
following table shows. Drop is the worst cell pin's share of 0.63 V.

======= ====== ================================================ ========= =========
Run     Layout Change                                           VDD drop  VSS drop
======= ====== ================================================ ========= =========
s1      f2     1.6 um mesh at 21.6 um, one point a bump          12.2%     8.9%
i5      b5     2 um mesh at 10.8 um, each bump as its 16 um pad  10.8%     7.1%
i7      b7     i5 with both nets' M6 across every row gap        9.8%      6.6%
======= ====== ================================================ ========= =========

In run i5 most of the die fell to 1% to 2.5%, and the misses were left in the
gaps between macro rows (up to 10.8%) and in a strip below the accumulator
row (5.6%). In run i7, outside the gaps, no VSS pin was over 2.51% and 351
VDD pins were over 3%, at most 4.40%, all in the strip below the accumulator
row between x = 80 and 140 um. In the gaps, 775 VDD pins and 602 VSS pins
were over 3%, and the worst were clock tree buffers, which draw the most
current and reach the grid in a gap only through one M6 pair and 1.7 um
pieces of M5. Cutting the rows in the gaps (run b6) broke timing by 370 ps,
because the repeaters of the wires across the macro columns stand there, and
keeping tree cells out of the gaps (run b9) made the tree 43 ps later, so
neither was kept. The drop stays open with the figures of run s2. The next
step is a grid that reaches the gap rails from the SRAM grids' M5 straps
above and below each gap, with the strip below the accumulator row fed the
same way.
