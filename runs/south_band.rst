.. ============================================================================
..  south_band.rst                  South band widened for the playback
.. ============================================================================

South band
==========

1 Cause
-------

After the channel regions (run r3) the largest overflow was horizontal, in
the south band and the reorder row under columns 1 and 2 (3,354, 2,873,
2,765 and 1,842 tracks). These carry the reorder bank write data from the
completion queues in the east strip, and the bank read data to the playback
port in the south-west corner. The 24.6 um band gave about 1,140 tracks
across after the adjustment, some 58 short.

2 Fix
-----

The north band takes 20% of the spare height instead of 40% (8.2 um against
16.4 um), so the south band is 32.8 um.

3 Results
---------

The runs are compared in the following table.

======== ============================ ========= ========== =========== ====== ======
Run      Change                       Overflow  WNS (ps)   TNS (ps)    Util.  Area
======== ============================ ========= ========== =========== ====== ======
r3       channel regions              19,498    -42.7      -345.5      68.2%  56,032
r4       south band 32.8 um           16,823    -150.2     -2,839.8    68.3%  56,096
======== ============================ ========= ========== =========== ====== ======

The south band under columns 1 and 2 fell to 454 and 430, and the total to
the lowest of all runs. The overflow over column 3 rose again to 3,385 and
the channels to 2,431 and 1,719 vertical. Placement timing failed on the
ingest write stage (u_ingest.write_data[102] to the ram_wdata of queue 11,
-150.2 ps), so the setting was not kept. It should return together with the
pipelined ingest write stage.
