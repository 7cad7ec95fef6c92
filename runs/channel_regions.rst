.. ============================================================================
..  channel_regions.rst             Queue registers held in their channels
.. ============================================================================

Channel regions
===============

1 Cause
-------

The 16-drive layout with leaf clock gates placed with 31.9 ps of slack, but
global route ended with 18,349 tracks of overflow, 13,398 of them on M6. The
congestion map and the overflow by region put it on M6 across the outer
macro columns, where M6 is the one horizontal layer over an SRAM.

The nets crossing the middle of each column were sorted by the registers at
their ends. Over column 0 and column 3, 806 and 841 nets ran from an SRAM to
its own read register, and 358 and 273 from a write register to its SRAM. The
placer had moved about a fifth of the queue registers out of the 24 um
channels, which were 45% full, into the west and east strips, so each of
them took its bus over the column on M6 and back. The gather from the group
registers to the skid FIFOs (898 nets over column 3) came on top.

============================ ======== ======== ========
Nets over the column middle  column 0 column 3 layer
============================ ======== ======== ========
SRAM to read register        806      841      M6
write register to SRAM       358      273      M6
ingest to write register     343      267      M6
group register to skid FIFO  205      898      M6
============================ ======== ======== ========

2 Fix
-----

Global placement now puts the registers of each drive queue, of each
accumulator bank and of each egress group into a region over the channel
that their SRAM's pins face. A region keeps other cells out, so the first
try (run r1) stranded the write multiplexers outside and overflowed on every
layer. Gates that feed only one channel's registers, or are fed only by them,
now join it for two levels. With four levels (run r2) the channels came to
60% and overflowed upward, so the levels stay at two and the channels are
27 um wide, which the 40.3 um east strip of the outline allows down to 34.3
um.

The vertical wiring of a channel is counted at its middle as 256 ingest
bits, 256 drain bits and 512 bits of gather for each of its two groups,
1,536 tracks. A 24 um channel has about 1,470 tracks on M3, M5 and M7, or
1,100 after the 0.25 adjustment, and 27 um gives 1,240. Holding the gather
inside the channel would take about 33 um, so the rest goes over the macros
on M5 and M7.

3 Results
---------

The runs are compared in the following table, at placement for timing and at
global route for overflow.

======== ============================ ========= ========== =========== ====== ======
Run      Change                       Overflow  WNS (ps)   TNS (ps)    Util.  Area
======== ============================ ========= ========== =========== ====== ======
base     committed flow               18,349    +31.9      0.0         67.8%  55,719
r1       registers in regions         446,288   -13.9      -20.7       68.9%  56,645
r2       gates join, four levels      32,551    -88.7      -18,830.4   68.2%  56,067
r3       two levels, 27 um channels   19,498    -42.7      -345.5      68.2%  56,032
======== ============================ ========= ========== =========== ====== ======

In r3 the horizontal overflow over the outer columns fell from 4,116 and
7,972 to 443 and 719, M6 from 13,398 to 11,004, and the gcells above 115% of
their capacity from 2,434 to 749. The overflow that is left lies in the
south band and the reorder row under columns 1 and 2 (3,354, 2,873, 2,765
and 1,842), along the channels (1,370 and 875 vertical) and over column 2
(1,547).

::

    Total  8873962  3838050  43.25%  9 / 9 / 19498
    Tightest area (176.7, 185.8) um: 136% of what detailed routing can fill

4 Open points
-------------

The worst paths of r3 are the ingest write stage to the east channel
(u_ingest.write_beat to g_queue[7].u_queue.ram_addr, -42.7 ps, and
u_ingest.write_data to the ram_wdata of queues 8 to 15). The broadcast
leaves the west strip through 12 inverters and misses by up to 150 ps in
other placements. A copy of the write stage for each pair of columns, one
cycle later and matched by the delayed beat in the parity engine, would end
this in rtl/rse_ingest.sv and rtl/rse_parity.sv. Merging the group registers
of the two groups that share a channel in rtl/rse_egress.sv would halve the
2,048 gather bits that cross column 3. Detailed routing was not run.
