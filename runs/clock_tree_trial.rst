.. ============================================================================
..  clock_tree_trial.rst            Clock tree and final global route trial
.. ============================================================================

Clock tree and global route on the clean placement
==================================================

1 Run
-----

The new stages ran on a copy of the clean placement of run c3 (commit
7300373, 77,000 cells, 24 SRAMs), with the environment that the Makefile
passes and 8 threads at most. Each stage reads
the SS libraries as the slow corner and the FF libraries as the fast corner,
with the SRAM's typical view in both. The clock insertion check was run one
corner a session on the global routes. GROUTE_OVERFLOW_LIMIT was raised for
these runs, so that the global route stage kept its database despite the
overflow. The detailed route was not started, for the reason given in
section 5.

2 Cause
-------

The first tree (run 1) had 9 to 13 levels below the branch gates and placed
the latest registers 457 ps after the port at SS on placement estimates and
561 ps on global routes, against the limit of 380 ps. The latest sinks sat
behind leaf gates of the smallest size (ICGx1), each driving a buffer and up
to 32 registers, and two buffers ahead of the branch gates took 43 ps. The
register arrivals spread over 281 ps at SS, which cost 16,800 hold buffers
and raised the global-route overflow from 3,851 to 19,083 tracks.

Two further faults were found on the way. Legalizing around the hold buffers
moved tree cells and gates, which put about 50 ps back on the latest sink
after repair (402 ps before, 453 ps after, run 2). The first SRAM taps were
priced at 0.2 ps per micron of wire, so one tap lay 48 um from its SRAM,
which then arrived 62 ps late at FF and missed hold at its write-data pins
by 50 ps. The worst hold paths before repair were these SRAM inputs.

3 Fix
-----

The clock tree stage now does the following:

* moves the three branch gates next to the port, gives them ICGx5, and
  drives them from one root buffer beside the port, in place of the two
  buffers that the tree builder put ahead of them,
* gives every leaf gate with more than 8 loads ICGx4, so that it drives its
  registers without a buffer of its own (2,040 gates, 2,131 tree buffers
  instead of 4,043),
* fixes every tree cell and gate in place once the tree is built,
* taps each SRAM onto the inner tree buffer of its branch whose arrival is
  nearest to 40 ps ahead of the mean register, with wire priced at 1.5 ps
  per micron (run 4).

4 Results
---------

The runs are compared in the following table. Timing is from the global
routes after the repair of that stage, insertion from the check at SS.
Hold buffers are those of both stages.

===== ================================ ========= ========= ========= ======== ======== =========
Run   Change                           Insertion Spread    Overflow  WNS SS   Hold FF  Hold
                                       SS (ps)   SS (ps)   (tracks)  (ps)     (ps)     buffers
===== ================================ ========= ========= ========= ======== ======== =========
place clean placement, no tree         \-        \-        3,851     -104.3   \-       \-
1     tree as built                    561.1     281.0     18,695    -43.4    -1.4     16,783
2     gates sized, gates on the port   492.9     213.9     13,837    0.5      6.3      19,674
3     tree cells fixed                 446.8     162.3     9,549     14.4     10.2     16,410
4     SRAM taps near                   426.0     140.9     9,700     -23.7    9.8      12,022
5     as 4, HOLD_MARGIN 0              423.9     142.6     9,502     -5.9     5.3      9,124
===== ================================ ========= ========= ========= ======== ======== =========

The placement row is the existing global route, which leaves the clock nets
out, has ideal clocks and times the slow corner alone, so its WNS is not
comparable. Run 5 differs from run 4 in its setting alone. Its 2,900 fewer
hold buffers took only 200 tracks off the overflow.

At the end of the clock tree stage, on placement estimates, the latest sink
of run 4 was at 374.6 ps at SS (402.0 ps in run 3), and the tree builder's
own figures were 290.5 to 354.9 ps with 64.3 ps of skew. The global routes
add about 50 ps. At FF the latest sink of run 4 is at 290.8 ps, and the SRAM
clock pins arrive at 288 to 357 ps at SS, all within 18.7 um of their taps.

The overflow of run 4 after repair is given by layer in the following table.

====== ========== ========= =======
Layer  Direction  Overflow  Gcells
====== ========== ========= =======
M2     horizontal 794       783
M3     vertical   1,120     1,038
M4     horizontal 676       663
M5     vertical   1,247     1,215
M6     horizontal 5,141     4,278
M7     vertical   722       713
Total             9,700
====== ========== ========= =======

The router does not clear the overflow. M6 carries most of it, as the only
horizontal layer across the macro columns. A global route of the first tree
alone (with the gates on the port, before any repair) gave 9,570 tracks, so
that tree and its wiring on M5 to M7 account for about 5,700 tracks and the
hold buffers and repairs of run 1 for about 9,500. Routing the clock nets of
run 1 on M2 to M7 instead gave 20,047 tracks, no better.

5 Verdict
---------

Timing nearly closes on the global routes (run 4: setup -23.7 ps at SS with
a TNS of -34.3 ps, hold +9.8 ps at FF; the saved database timed again in a
new session reads -35.1 ps and -75.3 ps at SS). The overflow, however, is
2.5 times that at placement, and the latest sink is 46 ps over the limit.
The detailed route was therefore not started. Run 5 ran the scripts as
delivered, except that the tree builder's own options were then moved into
CLOCK_TREE_ARGS. A further run of the clock tree stage with them gave the
same slack table as run 4. The next steps, in order of expected gain:

* less wire on M6 over the macro columns, where most of the overflow lies
  and where the tree and the repairs both add,
* a shallower top of the tree, where the remaining 46 ps must be found (the
  latest path of run 1 had 7 buffers between the branch gate and its leaf
  gate),
* fewer hold buffers (12,000 in run 4 for a spread of 141 ps at SS and
  108 ps at FF), although run 5 shows that they no longer drive the
  overflow. Before repair of the run 2 tree, 585 of the first 3,498 hold
  misses at FF were scan inputs, and the worst were SRAM inputs.

6 Checks
--------

The insertion check fails as it should. At SS it exits 1 with 2,936 sinks
over 380 ps (run 4). With a limit of 100 ps it exits 1 at SS, and with a
limit of "abc" or none it exits 1 before reading the design. At FF it
reports only, since the limit binds at SS.

The fill, final and GDS stages ran on the global-routed database of run 1,
without detailed routes, to try the scripts. Filler placement needs the
fillers of all three thresholds (FILLER and FILLERxp5 in L, R and SL), or it
stops with DPL-0050. The GDS merge took 11 s, replaced 250 cells from the
kit's GDS and kept the LEF abstract for fakeram7_64x256, which has no layout.

Not run or not checked: the detailed route and its DRC count, routed
extraction and timing, antenna repair on real rules (the kit's LEF has no
antenna rules, so the check found 0), KLayout DRC and LVS of the GDS, and the
Makefile lines themselves (the stages were run by hand with the same
environment).

7 Picture
---------

The layout after the clock tree stage of run 4 is kept as
images/clock_tree.png. The per-sink reports of the runs were not committed.
