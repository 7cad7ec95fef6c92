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
     - ``make check-clock`` on the routed layout at SS, TT and FF; missed at SS by 14.4 ps with the tree builder's tree (run b26, 394.4 ps), met with the own tree of section 2 (run b43, 360.7 ps)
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

2 Clock structure review
========================

The clock tree of release 1.1 (plan section 6.2) was reviewed apart from its
design, from the statement of work and the plan alone, by working concrete
cases through them. The findings are listed in the
following table with the response and the check or run that covers each.
Runs s5a to s5c are the partial sign-off runs of runs/clock_insertion.rst,
section 7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Finding
     - Severity
     - Response
     - Covered by
   * - CR-1
     - Padding against the latest tap of each branch leaves the branches apart, and the port registers of record and playback outside 37 ps of one mean
     - high
     - The padding is against the latest tap of the whole clock, over all branches and the ungated tree together; the plan now says so.
     - sign-off ``clocks``, port skew 27.8 ps at SS, TT and FF (s5a)
   * - CR-2
     - Pads are cell delay and the far trunk is wire, so a balance made at SS on estimates can spread at FF and on extracted routes
     - high
     - No change; the spread was measured. The longest pad chain in run b43 is nine BUFx4f, on three taps.
     - sign-off ``clocks`` at every corner and ``slack`` hold at FF (s5a: 16 of 16, hold +7.0 ps)
   * - CR-3
     - 19.3 ps of margin to 380 ps is less than the 25 ps of placement noise that the plan gives
     - high
     - Open. The trunk and cluster stages stay over budget in this release. The release rebuild repeats run b43 (360.7 ps). Two placements at densities of 0.61 and 0.59 read 373.9 and 367.5 ps, so the margin over those three placements is 6.1 ps.
     - ``make check-clock`` and ``make eco-clock`` in every ``make signoff``; runs b45 and b46
   * - CR-4
     - The inner aim of 80 ps costs up to 15 ps in each BUFx24 stage, not 14 ps in all, and Liberty's transition limits do apply
     - medium
     - Derivation corrected in section 6.2: 0.22 ps for each ps, per stage, and Liberty's limits held by the electrical check.
     - tree stage slew check; sign-off ``electrical`` (s5a: 13 of 13)
   * - CR-5
     - The leaf gate sizes have no load limit, and a gate of two registers fits neither rule
     - medium
     - Synthesis gives a leaf gate at most nine registers; one or two take an ICGx2. Section 6.2 now says both.
     - tree stage slew check at register clock pins
   * - CR-6
     - No drop figure is given for this tree, and a node's drivers may still stand within one M5 strap pitch
     - medium
     - The spacing rules were set by the drop runs; no density rule beyond them was added.
     - sign-off ``ir``: VDD 2.80%, VSS 2.81% (s5c); VDD 2.77%, VSS 2.89% in the release run (s6, se5)
   * - CR-7
     - The copied leaf gates' test enable, their equivalence and the repair of their enable nets are not stated
     - medium
     - Each copy takes the original's clock, enable and ``scan_en`` nets, the enables are repaired after the tree, and both proofs take a gate as the enable of its registers; section 6.2 now says so.
     - ``make equiv-check`` on runs b34 and b43 (equivalent); sign-off ``equiv`` and gating checks in ``slack``
   * - CR-8
     - The ungated and ``apb_clk`` trees have no budget, and the 380 ps limit is not stated for ``apb_clk``
     - medium
     - The limit is that of ``core_clk``, whose spine the top builds; the ``apb_clk`` tree reaches 299.1 ps in run b43. The ungated tree is padded with the branches; "ungated" now names only it.
     - ``make check-clock``; sign-off ``slack`` on the reset paths
   * - CR-9
     - Shift paths between chains that cross branches can fail hold at FF
     - low
     - The flow leaves ``scan_en`` free so that shift paths get hold repair, and the sign-off times the shift mode at SS and FF.
     - sign-off ``slack`` in shift mode (s5a: 36 of 36)
   * - CR-10
     - The SRAM clock pins' stage and lead are not given
     - low
     - Section 6.2 gives the rule again: each SRAM hangs on the inner tree cell of its branch that arrives nearest 40 ps ahead of the mean register, nearest first.
     - sign-off ``slack`` through the SRAMs (estimate, typical-only view)
   * - CR-11
     - The always-on branch's tree of BUFx24 toggles while idle
     - low
     - Measured; no change.
     - ``make check-idle-power``: 5.71% on run b43, limit 15%
   * - CR-12
     - The channel track budget counts no double-width clock tracks, and the tree's SLVT cells must count in the SLVT share
     - low
     - Routing had no overflow in any trial; the SLVT check counts every cell, the tree's included.
     - global route overflow 0; ``make check-slvt``: 11.80% on run b43
   * - CR-13
     - "Up to four stages" is unclear beside the repeaters and own drivers, and the slew ratios are of maxima from one run
     - low
     - The four stages count drivers and repeaters from the gate to the tap; the ratios are of the latest edges over all register clock pins of run b43. Section 6.2 says so.
     - \-


3 Release 1.2 plan review
=========================

The plan of release 1.2 (spare cells in the change-order revision and a
metal revision with one functional change) was reviewed once before it was
written into plan section 11 and interface section 8. The findings are
listed in the following table with the response and the check or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Finding
     - Severity
     - Response
     - Covered by
   * - RV-1
     - A define in the RTL, model and bench changes the sources from which the base and the change-order revision are rebuilt
     - high
     - The changes are patches under ``eco/``, applied to a copy in the metal revision's build folder, whose design file names the copy (plan section 11.2, step 1).
     - the base's release run rebuilding layout b44 byte for byte, with its bench figures unchanged
   * - RV-2
     - Spare flip-flops added after the tree is frozen can be neither clocked nor scanned
     - high
     - No spare flip-flops. A fix that needs new state goes to an all-layer revision (plan section 11.1).
     - sign-off ``constrained`` and the scan shift check of both revisions
   * - RV-3
     - About a thousand spare cells ship unused, against "every cell serves the function"
     - medium
     - Not adopted. The spares are the means of the metal fix and of later ones; their count follows from their reach, and the README counts them apart from the design's size.
     - \-
   * - RV-4
     - The change budget of 3,372 was 3% of an older base's 112,405 instances
     - medium
     - The goal is 3,301, 3% of release 1.1's 110,063, with spares, ties and the change order's own cells inside it.
     - ``rse_eco`` goal ``eco_cells_changed``
   * - RV-5
     - The ID version is folded into the APB read multiplexer, not held in tie cells
     - medium
     - The version change is a logic change at the read multiplexer, made with spare cells, and a spare group stands within reach of it (plan section 11.2, step 4).
     - ``rse_metal`` equivalence to the patched RTL, and the patched bench reading ``ID``

4 Spare cell and metal ECO review
=================================

The spare plan and the metal ECO method (plan section 11) were reviewed
before their scripts were written, apart from their design and from the
statement of work, the interface specification and the plan alone, by
working concrete cases through them. The findings are listed in the
following table with the response and the check or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Finding
     - Severity
     - Response
     - Covered by
   * - SR-1
     - The group rule, the spare count and the budget disagree: a 30 um grid that drops only centres inside SRAMs gives about 79 groups, not 50, and the change order's own count and the counted instance classes are not given
     - high
     - The rule is stated exactly (free sites within 10 um of a centre) and the count follows from the layout; the budget counts added and moved instances without filler and taps, with the change order's own 27 of release 1.1 named.
     - spare check of the revision; ``make eco-compare``; ``rse_eco`` goal ``eco_cells_changed`` at most 3,301
   * - SR-2
     - A 32-bit clear needs 32 AND2, about five groups' worth, more than the reach rule assures
     - high
     - The counter's existing reset pins move to a clear of the reset and a start built from its four registers, one clear gate for up to 8 pins; only the 6 bits whose reset lies deeper or reaches M5 take an AND2. AO22 was added as an AND2 substitute. The metal ECO is the dry run of the mapping, and used 43 spares.
     - ``make metal`` mapping report and run record; ``rse_metal`` equivalence
   * - SR-3
     - Long M2 to M4 wires have no length or slew rule, and routes around macros are longer than straight lines
     - high
     - Long runs are chains of spare inverters at most 60 um apart where the spares allow; the route stage checks slew, capacitance and fanout on changed nets and records every new wire's length and layers.
     - ``make metal`` route checks; sign-off ``electrical`` and ``slack`` of ``rse_metal``
   * - SR-4
     - The reach rule was cut short, its metric undefined, and no check owned it
     - medium
     - The rule is complete: Manhattan distance to the nearest group centre at most 40 um, at least 48 spare logic cells within 80 um, with counts by function, in the revision's spare check.
     - spare check of the revision
   * - SR-5
     - Setup and hold on the changed paths have no remedies, and the changed paths' present slack is not recorded
     - medium
     - Remedies are given in order in step 7, and the run record gives the old and new slack of each changed register.
     - metal run record; sign-off ``slack`` of ``rse_metal``
   * - SR-6
     - A changed net whose old wiring reaches M5 has no fallback, and the change order's tie nets may move neighbours and clock wires
     - medium
     - Terms are taken from nets on M1 to M4 or through a spare buffer, and the candidates' layers are listed. The tie nets are routed by the same incremental route as release 1.1's change order; the frozen tree and its arrivals are measured.
     - metal run record; ``rse_eco`` frozen ``clock_tree``; ``make eco-clock``
   * - SR-7
     - The start-edge case of interface section 8 cannot occur at the pins, a start with ``PB_COUNT`` at 0 is not settled, and the start is not defined as an edge of ``PB_EN``
     - medium
     - Interface section 8 now defines the start by the rise of ``PB_EN``, places the boundary at a beat taken at the last edge of a drain before a start, settles ``PB_COUNT`` at 0 and the cut-short start.
     - patched bench (``pb_stop`` and ``regs``)
   * - SR-8
     - A patch can reach one consumer of the metal revision and not another, or a stale copy can be read
     - medium
     - One copy, remade by content, serves bench, synthesis, equivalence and sign-off through one design file; the patched bench was run on the unpatched RTL and fails there, and a sign-off fault plants the frozen RTL in the copy.
     - ``rse_metal`` fault ``frozen_rtl_in_the_copy`` (partial run, 1 of 1); ``rse_metal`` bench, ``equiv`` and ``rtl``
   * - SR-9
     - Removing the bit 8 term may need a 1, the tie fanout is unchecked, and the spares dilute the SLVT share
     - low
     - The term is an AND term of an AO221, so a 0 from the nearest tie removes it. The tie nets are static and the Liberty sets no limit on them. The SLVT check gives the share with and without spares.
     - ``rse_metal`` equivalence; ``make eco-slvt``
   * - SR-10
     - The floorplan heights of section 8 do not add up from the plan's figures
     - low
     - Not changed in this release; the groups are placed from the free sites of the layout itself, not from the plan's heights.
     - \-
