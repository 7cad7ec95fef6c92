.. ============================================================================
..  design_review.rst               Review findings and their coverage
.. ============================================================================

====================================================
Dianthus-RSE design review record
====================================================

1 Findings
==========

The plan was reviewed by working concrete cases through it. Each finding is
listed in the following table with its severity, the change made to the plan
and the testbench run or flow run that covers it. Runs are named as in the
testbench (``+test=NAME``). The findings R1 to R5 come from a second review of
the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Head-tag beat 0 waits behind a backlog in one completion FIFO and reaches pb at E7
     - high
     - Per-bank write queues, and a head-tag beat bypasses them.
     - ``hol``
   * - DR-2
     - Four tags interleaved on both ports claim one bank, and playback settles near 0.88 beats a cycle
     - medium
     - Bank = (beat + tag) mod 4, with per-bank queues.
     - ``interleave``
   * - DR-3
     - One group register cannot feed both egress ports from one group of four queues
     - medium
     - One group register for each port in each group.
     - ``egress``
   * - DR-4
     - The drain collides with the next stripe's first unit on p(s), and per-drive order is lost
     - medium
     - Parity slot reserved when the stripe opens, drain after ingest leaves p(s), only a complete head is served.
     - Per-drive order check in every record run; stripe-buffer conflict assertion
   * - DR-5
     - Synchronous reset cannot reach flops behind a closed branch gate
     - high
     - Branch gates forced on during reset; reset asserted and released on clock edges.
     - Four-state reset check; ``both_reset``
   * - DR-6
     - A core reset cuts egress units, and completions land on reissued tags
     - high
     - Stream partners share core_rst_n; stray beats dropped and counted; tags held on a stop until drained.
     - ``core_reset``, ``pb_stop``
   * - DR-7
     - A registered ready input loses or repeats a beat
     - high
     - Each ready input drives its slice's load enable; playback skid FIFO of at least five beats.
     - ``backpressure``
   * - DR-8
     - A port accepts a transfer at the first edge of reset
     - medium
     - Handshake registers cleared one edge ahead of the rest of the domain.
     - ``core_reset``, ``apb_reset``
   * - DR-9
     - A change-order budget placed after the locked entry never binds
     - high
     - Change-order limits included ahead of the locked limits.
     - Run se1 (runs/eco_rounds.rst): the change-order configuration's timing checks on the base layout and its 333 ps SDC fail ``sdc`` on the 1,114 ``egr`` and ``cpl`` ports that have a path, while slack passes
   * - DR-10
     - The locked cell ceiling is far above the plan
     - medium
     - None. The ceiling is twice the estimate, and the drive count is set by trial synthesis.
     - Cell count at the first synthesis
   * - DR-11
     - 16 um channels cannot hold their logic
     - high
     - Channels of 24 um.
     - Placement density and global-route overflow in the channels
   * - DR-12
     - Clock insertion misses 380 ps with RVT clock cells
     - medium
     - Clock entry at the west middle, SLVT clock cells on M5 to M7, one leaf gate level.
     - ``make check-clock`` on the routed layout at SS, TT and FF; still missed at SS by 14.4 ps in run b26 (394.4 ps) after the trunk and tree trials of runs/clock_insertion.rst (signoff/pending)
   * - R1
     - A stripe opens while its parity drive is full, and a unit or descriptor is lost
     - high
     - A stripe opens only when its first data drive and its parity drive both have a free slot.
     - ``egress`` (slow egress with full queues)
   * - R2
     - After an egress pause both ports lock step with ingest, and egress falls below the record rate
     - medium
     - The arbiter skips a queue that ingest or the drain writes or will write next.
     - ``egress`` (pause and resume)
   * - R3
     - A queued head-tag beat is held behind later bypassing beats of its own tag
     - high
     - Each bank chooses on its own, with no limit of one write per port.
     - ``hol``
   * - R4
     - A playback stop cuts a unit on pb and breaks the framing of the next run
     - high
     - A unit of which a beat was sent is completed with its tlast.
     - ``pb_stop``
   * - R5
     - Treating ing_tlast as the end of the recording pads every packet, and a register stop has no defined end
     - high
     - ing_tlast is only a packet boundary; a register stop pads the unit, closes the stripe and drains.
     - ``record_end``
