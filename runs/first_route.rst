.. ============================================================================
..  first_route.rst                 First detailed routes and the clock tree
.. ============================================================================

First detailed routes and the clock tree
========================================

1 Runs
------

The runs below took the full design from placement through detailed routing.
Runs f1, f2 and b3 are whole make runs from the sources. Runs d1 and g0
routed the saved trial database of run t4 again (commit 7300373 netlist,
tree of run 5 of the clock tree trial), with the committed stage scripts.
The clock tree variants ct1 to ct6 rebuilt only the tree stage on the
placement of run f1 and were judged on placement estimates. Every run used
6 or 8 threads, except d1 and g0, which used 8 and 4.

2 Global route overflow
-----------------------

The global router held back 25% of every layer's tracks
(``GROUTE_ADJUSTMENT`` 0.25) and reported 8,305 tracks of overflow after
repair in run f1, most of it on M6 over the macro columns. The detailed
router nevertheless routed the same design clean, as the following lines of
run f1 show.

::

    M6     horizontal       4485       3417
    total                   8305
    [INFO DRT-0199]   Number of violations = 0.
    drc        0
    antennas   0

The held-back share is a margin for the detailed router, and this router
fills the gcells to their full track count. Run g0 routed globally with no
held-back share (adjustment 0) and gave no overflow, and its guides then
routed clean as well, in 2 minutes 13 seconds at 4 threads against 27
seconds at 8 threads for the guides at 0.25 (run d1). The flow now uses an
adjustment of 0, so that the global route has no overflow and detailed
routing starts only on a clean global route.

=====  =========== ========== ============ ========= ========= =========
Run    Adjustment  Overflow   Router DRC   Setup SS  Hold FF   Route
                   (tracks)   (first pass) (ps)      (ps)      time
=====  =========== ========== ============ ========= ========= =========
d1     0.25        9,502      19,053       +18.7     -5.1      27 s
g0     0           0          46,889       +23.9     -5.5      133 s
f1     0.25        8,305      \-           +7.9      +3.7      41 s
f2     0           0          \-           +14.0     -0.9      \-
b3     0           0          \-           +26.5     +2.6      \-
=====  =========== ========== ============ ========= ========= =========

Every run ended with no router violation and no antenna violation. Slack is
on extracted routes after the detailed route, before the routed repair.

3 Clock insertion
-----------------

On the routed run f1 the latest sink was at 450.8 ps at SS, against the limit
of 380 ps. Its clock path showed three faults.

* The root buffer drove the three branch gates and the buffer of the ungated
  registers, whose wire ran far from the port: 41 ps of wire and a 131 ps
  edge at the record gate.
* The tree builder moved the branch gates from the port to the middle of
  their registers (the record gate to 108 by 232 um), so the root net spanned
  the die.
* Each leaf gate with up to 8 registers drove them through one or two
  buffers of its own, which added 25 to 35 ps.

The tree stage was changed step by step, as the following table shows. The
insertion is the latest sink at SS on placement estimates after the stage,
with 5% late derate, and for runs f2 and b3 also on extracted routes.

=====  ========================================================  ========  =========
Run    Change                                                    Placed    Routed
                                                                 (ps)      (ps)
=====  ========================================================  ========  =========
f1     committed tree                                            421.1     450.8
ct1    ungated registers on a second root buffer, leaf gates     387.8     \-
       of up to 16 registers without buffers
ct2    ct1 with a 40 ps slew aim for the tree builder            410.6     \-
ct4    ct1 with the branch gates fixed at the port, leaf gates   362.9     \-
       without buffers only within a 25 um span, tree rebalanced
f2     ct4 in a whole run                                        362.9     384.7
ctA    ct4 with 80 um between tree cells                         381.6     \-
ct5    ct4 without the two smallest tree buffers                 386.5     \-
ct6    ct4 with every tree buffer over 40 ps of slew upsized     349.2     \-
b3     ct6 in a whole run                                        349.2     368.1
=====  ========================================================  ========  =========

In run f2 the latest sinks were the read registers of queues 10 and 11.
Their path held a BUFx4f that drove ten buffers at a 122 ps edge and took
70.4 ps, after the larger leaf gates had loaded it. Neither the tree
builder's slew aim (ct2) nor a rebalance of the routed tree changed such
buffers, so the tree stage now upsizes every tree buffer whose edge is over
40 ps, in up to three passes (518, 315 and 116 buffers in run b3). The
settings of ct2, ctA and ct5 were dropped.

Whole runs after run b3 showed that the insertion moves with the placement.
Run b4 took the RTL fix of commit 934d7ec, and run b7 the power grid of
commit 48c0d63, both with the tree of b3. In run b7 the latest sink hung
behind a leaf gate that the placer had left 72 um from its registers, so the
gate's net took 50 ps after routing. Run b8 (commit ec3b433) moves every
leaf gate to the middle of its registers before the tree is built (716
gates), and run b9 also keeps tree cells out of the gaps between macro rows,
for the supply drop (sign-off record, section 4).

=====  ========================================  ========  =========
Run    Change                                    Placed    Routed
                                                 (ps)      (ps)
=====  ========================================  ========  =========
b4     b3 with the branch gates opened on reset  \-        379.7
b7     b4 with the new power grid                379.1     406.7
b8     b7 with leaf gates at their registers     367.2     391.7
ct9    b8 with 50 um between tree cells          498.7     \-
=====  ========================================  ========  =========

The tree builder's own settings (ct2, ctA, ct5, ct9) each made the tree
later, and none was kept.

4 Result
--------

Run b3 (the flow of commit f6f4b37) meets the insertion limit at every
corner on extracted routes: 368.1 ps at SS, 290.5 ps at TT and 250.4 ps at
FF, over 32,183 sinks. The routed repair then took hold at FF from +2.6 to
+5.4 ps with setup at SS unchanged at +26.5 ps. The tree has about 6,500 hold
buffers, 2,000 more than the committed tree, because the leaves without
buffers are earlier than the rest.

5 Not checked
-------------

The variants were judged one placement each, and placement noise of earlier
runs was up to 60 ps of slack. The estimates under-read the routed insertion
by 19 to 30 ps.

6 Picture
---------

The routed layout of run b8, the layout of sign-off run s2, is kept as
images/routed.png, drawn by ``make gds`` at 0.5 um a pixel without the
supply nets. The layout after the clock tree of the earlier trial is
images/clock_tree.png.
