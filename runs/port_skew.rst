==========================================
Port skew closure
==========================================

1 Failing lines
===============

The sign-off command holds the clock arrival of every port register of
``core_clk`` within 5% of the period (37.0 ps) of the mean port register.
Sign-off run s2 (layout b8) failed at SS and TT:

::

    fail port_skew/func/SS/core_clk: 0.046853 ns (at most 0.037035),
      u_regs.snapshot[120]$_DFFE_PP_/CLK at 0.2667, mean 0.3135; 5 of 1977 port registers over
    fail port_skew/func/TT/core_clk: 0.039456 ns (at most 0.037035),
      u_regs.snapshot[120]$_DFFE_PP_/CLK at 0.204, mean 0.2434; 1 of 1977 port registers over

2 Diagnosis
===========

``u_regs.snapshot[120]`` was the last flop of scan chain 5 and drove
``scan_out[5]``, so it counted as a port register although it has no
functional port. It sits on the always-on branch, which the tree builder
balanced on its own: small and near the clock entry, the branch came out
about 50 ps ahead of the other two.

The first fix gated each ``scan_out`` with ``scan_mode`` (run b11), which the
interface asks for anyway, because ``scan_out`` is 0 outside scan mode and
the routed reset check found it unknown there. The port registers fell from
1,977 to 1,967, but ``signoff run --only clocks`` on run b11 still failed at
every corner:

::

    fail port_skew/func/SS/core_clk: 0.058255 ns (at most 0.037035),
      u_regs.snapshot[113]$_DFFE_PP_/CLK at 0.2637, mean 0.3219; 6 of 1967 port registers over
    fail port_skew/func/TT/core_clk: 0.047331 ns ... 5 of 1967 port registers over
    fail port_skew/func/FF/core_clk: 0.041387 ns ... 4 of 1967 port registers over

The sign-off command's own list of port registers for run b11 showed why:
``u_regs.snapshot[113]`` takes its scan input straight from ``scan_in[5]``.
The chains start near the scan pins on the north edge, where the status
snapshot registers lie, so the first flops of five chains were snapshot
registers on the early branch.

3 Fix
=====

Two changes, both in the flow:

* Each ``scan_in`` passes an AND gate with ``scan_mode`` too, so outside scan
  mode no chain's first or last flop reaches a port (``flow/scan_stitch.tcl``).
* The clock tree stage puts delay buffers behind any branch gate whose
  registers arrive on average more than 10 ps ahead of the mean register
  (``flow/clock_tree.tcl``, section "Branch latencies"). The always-on branch
  got four or five BUFx4f in each later run.

4 Figures
=========

Between sign-off runs the spread was judged with an own script on each
run's extracted routes at SS, over the 1,967 port registers that the
sign-off command listed for run b11. It reads about 17 ps higher than the
sign-off command's mean, which leaves out the 5% late derate, so its
deviations are about 5% larger. The runs are listed in the following table.

===== ============================================ ============ ============ ==========
Run   Change                                       Earliest     Latest       Over 37 ps
===== ============================================ ============ ============ ==========
b11   scan_out gated (sign-off: 58.3 ps, 6 over)   -56.9 ps     +35.3 ps     5
b23   b11, scan_in gated, branch delays, padded    -50.5 ps     +28.4 ps     52
      tree buffers
b25   b11, scan_in gated, branch delays            -29.5 ps     +31.8 ps     0
===== ============================================ ============ ============ ==========

In run b23 every tree buffer was padded for the static drop, which moved
the egress output registers 50 ps early, so that change was not kept
(runs/static_drop.rst). The sign-off figures of the final layout are given in
the sign-off record of that run.
