.. ============================================================================
..  south_band_channels.rst         Wider south band after the channel copies
.. ============================================================================

South band with channel copies
==============================

1 Cause
-------

Run r4 had shown that a south band of 32 um clears most of the horizontal
overflow under the reorder row, but the ingest write stage then missed by
150 ps, because its 256-bit bus crossed the die in one cycle. Once the RTL
gave each channel its own copy of the write stage and the egress groups
became the eight queues of one channel (commit b0fc816 onwards), the same
floorplan was tried again.

2 Runs
------

Run c1 is the committed flow on the new RTL, and run c2 adds the wider south
band (the north band takes 20% of the spare height instead of 40%). Both are
at 16 drives with leaf clock gates, 241.6 x 338.3 um.

======== ============================ ========= ========== =========== ====== ======
Run      Change                       Overflow  WNS (ps)   TNS (ps)    Util.  Area
======== ============================ ========= ========== =========== ====== ======
r3       channel regions, old RTL     19,498    -42.7      -345.5      68.2%  56,032
c1       channel copies and groups    15,877    -22.1      -40.3       68.1%  55,671
c2       c1, south band 32.2 um       3,394     -62.1      -520.8      68.0%  55,544
======== ============================ ========= ========== =========== ====== ======

In c2 the south band under columns 1 and 2 no longer overflows, and the
channels fall from 1,055 and 1,214 tracks of vertical overflow to 284 and
444. The global router ends with a largest overflow of 7 tracks on one
horizontal gcell edge and 6 on a vertical one.

3 Timing
--------

The worst paths of c2 are all in the egress arbiter, a path of logic rather
than wire:

::

  u_egress.g_port[1].sending_drives[2] -> u_egress.g_port[1].grant_drive[0]   -62.1
  u_egress.g_port[1].sending_drives[2] -> u_egress.g_port[0].grant_drive[0]   -55.5
  g_queue[11].u_queue.ram_wdata[97]                                           -33.1

The wider south band is kept, and the arbiter is restructured in the RTL.
Detailed routing was not run.
