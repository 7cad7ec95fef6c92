==========================================
Static drop closure
==========================================

1 Failing lines
===============

Sign-off run s2 (layout b8, commit ec3b433) failed both rails at SS against
the limit of 3%:

::

    fail drop/VDD: 7.41% ... at clkbuf_leaf_31__038573_ (103.572, 234.09)
    fail drop/VSS: 7.16% ... at clkbuf_leaf_0__038802_ (109.890, 129.60)

Of the pins over 3%, 1,103 (VDD) and 680 (VSS) lay in single rows at the
edges of the gaps between macro rows (y = 129.6, 234.1 and 283 um) and in a
strip below the accumulator row (y = 81 um). The medians were 1.08% and
0.83%, so the mesh itself was sound.

2 Diagnosis
===========

A gap between macro rows is 4.32 um high. Its rows reach the mesh only
through the core's M5 straps inside the gap and the M6 pair along its middle,
because above M4 only M5 can cross an SRAM, and only over the SRAM's own
supply pins. The SRAM grid had a halo of 1 um, which cut the core's M5 straps
back to 1.67 um pieces in the middle of each gap. The outer rows of a gap had
no strap above them across the whole macro column and fed their cells along
the 18 nm M1 and M2 rails from the channels, up to 33 um away. The tree
builder had put clusters of tree buffers into those rows (branch points that
fell on an SRAM were moved to the nearest free row), and they drew the most
current.

3 Trials
========

Each trial was judged with ``signoff run --only power,ir`` on its own routed
layout, with its own output folder, as listed in the following table. The
worst pin and the count are from ``scripts/drop_map.py`` on the same run's
voltage files.

===== ============================================== ============= ============= ==========
Run   Grid and clock cells                           VDD worst     VSS worst     Pins > 3%
===== ============================================== ============= ============= ==========
s2    SRAM grid halo 1 um (layout b8)                7.41%         7.16%         1,103, 680
b11   SRAM grid without halo                         3.11%         3.12%         5, 13
b17   b11, tree cells moved out of the gaps, placed  3.06%         3.04%         9, 15
      again by the legalizer
b18   b11, tree cells moved out of the gaps, held    3.46%         2.88%         18, 0
      FIRM in the channels
b19   b18 with a second M5 pair in every gap         3.14%         3.01%         7, 2
b20   b11 with a second M5 pair in every gap, tree   3.14%         2.88%         9, 0
      cells left in place
b23   b20, every tree buffer padded by 16 sites      2.62%         2.40%         0, 0
b25   b20, second M5 pair beside each gap end too    2.76%         2.57%         0, 0
s3    b25 with the scan-in hold cells (layout b26)   2.76%         2.57%         0, 0
===== ============================================== ============= ============= ==========

The medians stayed at 1.08% (VDD) and 0.84% (VSS) in every run.

Without the halo (run b11) the core's M5 straps span every row of each gap,
and the drop fell to 3.1% on both rails. What was left was one cluster of
eight tree buffers at the mouth of one gap (80.5, 181.2 um). Moving tree
buffers and leaf gates out of the gaps did not hold in run b17, because the
legalizer put them straight back into the gap, the nearest free room. Held
FIRM in the channel (run b18), they brought VSS under the limit, but they
were packed side by side from the channel edge, which made a new cluster at
(53.4, 131.5 um) and 3.46% on VDD.

The second M5 pair in every gap (runs b19 and b20) left the worst pins at
the mouths of the gaps, in the channel rows beside the column edge (54.1,
182.3 um), where the tree builder stacks its buffers. Padding every tree
buffer (run b23) spread those stacks and passed both rails, but made the
mean register 20 ps later and moved the egress output registers 50 ps
early, so the port skew failed (runs/port_skew.rst). Run b25 instead put the
second M5 pair into the channel for 8 um beside each end of each gap as
well, short of the next macro, with the tree left as built.

4 Fix and result
================

The grid kept is that of run b25: the SRAM grid without halo, and a second
M5 pair, with its via stacks, in every gap and in the channel beside each
end of it (``flow/power_grid.tcl``, section "Gap straps"; plan section 8.4).
The sign-off run s3 on the layout of run b26, which is run b25 with 12 hold
cells on the scan-in paths, passed both rails, as given in the following
table.

====== ============= ============= ============= =============
Run    VDD worst     VDD median    VSS worst     VSS median
====== ============= ============= ============= =============
s2     7.41%         1.08%         7.16%         0.83%
s3     2.76%         1.09%         2.57%         0.84%
====== ============= ============= ============= =============

The worst pins of run s3 are a leaf clock buffer below the accumulator row
(58.9, 81.3 um) on VDD and one at the mouth of a gap (177.7, 182.5 um) on
VSS. The drop of both rails is drawn in runs/images/drop_s2.png and
runs/images/drop_s3.png by ``scripts/drop_map.py``, VDD on the left, dark
blue at no drop, red at 3% and white above it. The added straps cost M5
tracks only inside the gaps and beside their ends, and the route stayed
clean (0 router violations, 0 overflow).
