.. ============================================================================
..  ingest_write_region.rst         Ingest write stage in the north band
.. ============================================================================

Ingest write stage region
=========================

1 Cause and fix
---------------

The ingest write stage drives all 16 queues and the parity engine in one
cycle, and from the west strip it missed the clock by 150 ps in run r4. Run
r5 held its 315 registers in a region over the north band, from the west
channel to the east channel, nearer the middle of their loads.

2 Results
---------

The runs are compared in the following table.

======== ============================ ========= ========== =========== ====== ======
Run      Change                       Overflow  WNS (ps)   TNS (ps)    Util.  Area
======== ============================ ========= ========== =========== ====== ======
r4       south band 32.8 um           16,823    -150.2     -2,839.8    68.3%  56,096
r5       write stage in north band    48,850    -118.9     -3,901.3    68.2%  56,022
======== ============================ ========= ========== =========== ====== ======

The region pushed the APB, read issue and header logic out of the 8.2 um
north band, whose overflow rose to 2,932 over column 0, and the worst path
moved to the egress header registers. The region was dropped. The write
stage needs a pipelined copy for each pair of columns in the RTL instead.
