.. ============================================================================
..  timing_pipelines.rst            Placed timing closed in the RTL
.. ============================================================================

Placed timing closed in the RTL
===============================

1 Cause
-------

Once the south band was widened (run c2), the worst placed paths moved from
one RTL structure to the next as each was fixed. Every one of them was a
single-cycle path across a long distance or a deep arbiter, so each fix went
into the RTL rather than the flow. The paths are listed in the following
table, with the slack of the run that showed them.

==================================================================== ========
Path                                                                 Slack
==================================================================== ========
u_egress.g_port[1].sending_drives[2] to grant_drive[0] (arbiter)     -62.1 ps
u_ingest.g_channel[0].copy_beat to g_queue[3].head_ready (wire)      -98.6 ps
u_parity.drain_data[181] to g_queue[4].u_queue.ram_wdata[181] (wire) -52.2 ps
u_ingest queue idle terms to rec_busy through egress idle            -76.7 ps
==================================================================== ========

2 Fixes
-------

The arbiter now takes a registered eligibility vector, masked with the last
grant, and finds the next queue from the round mask alone. Each queue
registers the strobes of the ingest copy and updates its descriptor state a
cycle later, while its SRAM write stays in the cycle of the request. The
parity drain reaches the queues through a copy in each channel, like the
ingest data, and the egress idle term has its own register. None of these
changes behaviour at the ports, and every testbench run passes in both
simulators after each.

3 Result
--------

The clean-clone run c4 places with +5.7 ps of worst setup slack and no
failing endpoint, against the target of -37 ps, with hold at +16.5 ps. The
worst endpoints are u_ingest.rec_busy (+5.7 ps) and the reorder bank write
data (+12.8 ps). Global-route timing is -203.2 ps, because the route detours
around congestion (11,219 tracks of overflow, mostly vertical in channel 0).
Detailed routing and the clock tree have not been run on it.
