.. ============================================================================
..  runs.rst                        Run table of the rse level
.. ============================================================================

====================================================
Dianthus-RSE run table
====================================================

1 Runs
======

Each run of the layout flow that decided something is listed in the
following table. Timing is at the slow corner with 5% derates and 22 ps of
uncertainty and ideal clocks, after detailed placement (placed) and with
global-route wires (GR). Overflow is the global router's, in tracks, with a
quarter of every layer held back. These runs stopped at global route, so
there is no DRC count. Area is the standard-cell and macro area in um2.

======= ========== ============================== ========= ========= ========= ======== ========== ======= ======
Run     Drives     Change                         WNS (ps)  TNS (ps)  Hold (ps) GR WNS   Overflow   Util.   Area
======= ========== ============================== ========= ========= ========= ======== ========== ======= ======
full    16         no leaf gates                  +44.5     0         +20.5     n/a      85,715     68.1%   58,749
gap     16         rows 4.32 um apart             +42.8     0         +20.5     n/a      18,684     68.0%   58,618
leaf    16         leaf clock gates               +17.7     0         +9.7      n/a      22,690     67.8%   55,711
d8u     8          leaf gates, 47% utilization    +20.3     0         +20.5     -207.7   392 gcells 51.0%   39,755
d8a     8          leaf gates, aspect 1.04        +13.6     0         +8.9      -51.9    635 gcells 68.2%   39,684
base    16         committed flow, leaf gates     +31.9     0         +9.3      -845.4   18,349     67.8%   55,719
r1      16         channel regions                -13.9     -20.7     +20.5     -380.1   446,288    68.9%   56,645
r2      16         regions, 4 gate levels         -88.7     -18,830   +20.8     -296.0   32,551     68.2%   56,067
r3      16         regions, 2 levels, 27 um       -42.7     -345.5    +20.0     -170.3   19,498     68.2%   56,032
r4      16         r3, south band 32.8 um         -150.2    -2,840    +20.5     -261.0   16,823     68.3%   56,096
r5      16         r4, ingest write region        -118.9    -3,901    +20.5     -848.7   48,850     68.2%   56,022
c1      16         channel copies and groups      -22.1     -40.3     +16.7     -95.2    15,877     68.1%   55,671
c2      16         c1, south band 32.2 um         -62.1     -520.8    +20.7     n/a      3,394      68.0%   55,544
c3      16         c2 with the enable mask        -4.1      -11.6     +20.7     n/a      3,851      67.9%   55,479
c4      16         queue, arbiter, drain copies   +5.7      0         +16.5     -203.2   11,219     68.0%   55,831
e1      16         c4, drain copies in channels   -44.1     -44.1     +16.0     n/a      4,909      67.9%   55,794
t4      16         c3 with a clock tree, GR       -23.7     -34.3     +9.8      -23.7    9,700      n/a     n/a
======= ========== ============================== ========= ========= ========= ======== ========== ======= ======

Runs full to r5 were made on commits between b47d440 and 125ec14, c1 and c2
on commit fbe8441, and c3 on commit 7300373 from a clean clone, as CI runs
it, with the flow settings each row names. Runs c2 and c3 differ only by the
enable mask in the register block, so the 58 ps between them is placement
noise, which the worst paths of both runs confirm: in c3 no path is worse
than -4.1 ps. Runs c4 and e1 were made on commit 6d51a07, c4 from a clean clone as CI
runs it. Run c4 is the committed configuration. Run e1 held the new drain
copies in their channels as well: overflow fell to 4,909 tracks, but one
path from the ingest beat counter to an accumulator bank enable missed by
44.1 ps, so the setting was not kept. Overflow moves between 3,400 and 11,200
tracks with small RTL changes, so the floorplan is not yet robust against
congestion in the channels.

2 Routed runs
=============

The whole make runs from the sources to GDS are listed in the following
table. Timing is on extracted routes after the routed repair stage, at SS for
setup and at FF for hold, as the flow times it. Overflow is the final global
route's after repair, DRC the router's violations, and insertion the latest
register clock pin at SS on extracted routes (limit 380 ps). Area is the
placed standard-cell area and its share of the free rows.

===== ========= ====================================== ======== ====== ======== ========= ===== ========= ===============
Run   Commit    Change                                 WNS (ps) TNS    Hold     Overflow  DRC   Insertion Area
                                                                       (ps)     (tracks)        (ps)
===== ========= ====================================== ======== ====== ======== ========= ===== ========= ===============
f1    27e9eeb   first route, global route at 0.25      +7.9     0      +3.7     8,305     0     450.8     55,831 (68.0%)
f2    f6f4b37   new tree, all tracks in global route   +14.0    0      -0.9     0         0     384.7     55,831 (68.0%)
b3    f6f4b37   tree buffers sized by slew             +26.5    0      +5.4     0         0     368.1     55,831 (68.0%)
b4    934d7ec   branch gates open on reset             +1.4     0      +9.3     0         0     379.7     55,782 (67.9%)
b5    934d7ec   wide M8 and M9 mesh                    +19.3    0      +10.1    0         0     \-        55,841 (68.0%)
b7    48c0d63   M6 straps across every row gap         +21.1    0      +10.1    0         0     406.7     55,808 (67.9%)
b8    ec3b433   leaf gates at their registers          +19.0    0      +10.0    0         0     391.7     55,808 (67.9%)
b9    \-        b8, no tree cells in the row gaps      +21.5    0      +10.1    0         0     434.5     55,808 (67.9%)
b11   \-        SRAM grid without halo, scan_out gated +31.3    0      +10.1    0         0     392.5     \-
b13   \-        b11, leaf gates split by 24 um         +13.9    0      +10.0    0         0     394.8     \-
b14   \-        b13, sink clusters of 24 and 40 um     +19.2    0      +10.1    0         0     407.7     \-
b15   \-        b13 without the rebalancing pass       +16.4    0      +10.1    0         0     397.0     \-
b16   \-        b13, tree buffers at their loads       +21.5    0      +10.1    0         0     440.7     \-
b17   \-        b11, clock cells out of the gaps       +22.4    0      +10.1    0         0     390.2     \-
b18   \-        b17, held FIRM in the channels         +20.2    0      +10.1    0         0     398.8     \-
b19   \-        b18, second M5 pair in the gaps        +25.5    0      +9.0     0         0     \-        \-
b20   \-        b11, gap straps, branch delays         +24.1    0      +10.1    0         0     414.5     \-
b21   \-        b19, moved cells 2 um apart            +11.3    0      +9.8     0         0     466.2     \-
b23   \-        b20, scan_in gated, buffers padded     +10.5    0      +10.1    0         0     421.7     \-
b24   \-        b23, only clustered buffers padded     +8.5     0      +8.7     0         0     \-        \-
b25   \-        b20, scan_in gated, straps at gap ends +14.6    0      +10.0    0         0     394.4     \-
b26   a487498   b25, scan-in hold repair (sign-off s3) +14.6    0      +10.0    0         0     394.4     19,709 (69.45%)
b28   \-        own tree, nodes at part middles        \-       \-     \-       0         \-    411.3     \-
b29   \-        b28, nodes on the way, pads            \-       \-     \-       0         \-    386.3     \-
b30   \-        b29, trunk on M6 and M7                \-       \-     \-       0         \-    417.0     \-
b31   \-        clusters and taps of 16                \-       \-     \-       0         \-    375.2     \-
b32   \-        b31, far children own drivers          \-       \-     \-       0         \-    365.1     \-
b33   \-        b32, no branch delay buffers           +6.7     0      +10.1    0         \-    364.0     \-
b34   \-        b33, pads only half a pad short        +18.0    0      +10.0    0         \-    365.6     \-
b35   \-        drivers beyond 60 um, 6 taps           +9.7     0      +10.0    0         \-    360.6     \-
b36   \-        b35, trunk on M5 to M7                 +13.2    0      +10.0    0         \-    355.2     \-
b37   \-        b36, ten balance rounds                +4.8     0      +10.2    0         \-    359.0     \-
b38   \-        b37, cells 3 um from SRAMs             -104.3   -104.3 +10.1    0         \-    357.8     \-
b39   \-        b38, APB root, slew check              -110.5   -110.5 +10.1    0         \-    359.0     \-
b40   \-        b39, scan_mode free at GR              +28.4    0      +10.1    0         \-    358.5     \-
b41   \-        b40, cells 6 um from SRAMs             +14.2    0      +10.0    0         \-    365.7     \-
b42   \-        b41, pad tolerance 30 ps               +29.5    0      +10.0    0         \-    367.5     \-
b43   8e12e89   b41, pads after the wide rule          +27.3    0      +10.1    0         0     360.7     19,952 (69.75%)
b44   542ade0   release 1.1 (sign-off s6), b43 rebuilt +27.3    0      +10.1    0         0     360.7     19,952 (69.75%)
b45   \-        b43 at place density 0.61              +23.0    0      +10.1    0         \-    373.9     \-
b46   \-        b43 at place density 0.59              +17.1    0      +10.0    0         \-    367.5     \-
b47   aabee33   mended RTL (c8a0851), clusters 26 um   +24.9    0      +10.1    0         0     362.0     20,120 (69.95%)
===== ========= ====================================== ======== ====== ======== ========= ===== ========= ===============

Runs b28 to b43 were trials of the own clock tree of release 1.1, each
from the placement of commit 564ea10, and runs b45 and b46 moved that
placement slightly by its density; all are recorded in
runs/clock_insertion.rst, section 7. Every one routed with no overflow; the
router's violations were counted for run b43 only. Their TNS is 0 where the
WNS is positive, and equals the WNS of the one scan output that failed in
runs b38 and b39. Run b43 was built from the files of commits 8e12e89 and
108f211 before they were committed.

Runs b11 to b25 were trials of the static drop, port skew and clock
insertion work on uncommitted files, each from the placement its change
gave, and are recorded in runs/static_drop.rst, runs/port_skew.rst and
runs/clock_insertion.rst. Their area was not recorded. The tree-stage trials
of a fixed clock trunk (t1 to t3) stopped before routing and are in
runs/clock_insertion.rst as well.

Run b47 is the base laid out from the mended RTL of commit c8a0851, with
the clock tree's clusters held to 26 um (commit aabee33). Runs e30 and m2
are the change-order and metal revisions built on it by ``make eco`` and
``make metal``, m2 with the mapping of commit aa56526. Sign-off runs s9,
se10 and sm5 (all with ``--record``) were made on them by one ``make
signoff`` on the files of commit aa56526 (runs/reset_enable.rst): s9 and
se10 passed, and sm5 failed on two DRC markers of the metal fix's M1
wiring, its other 29 checks passed. Run m3 is the metal revision routed on M2 to M4 (commit
d3e56b5); sign-off run sm6 on it failed only on the stale pending row of
that rule, and run sm7 on commit 730095b passed (``SIGNOFF PASS rse_metal:
30 passed``). The release run of release 1.3 rebuilt b47, e30 and m3 byte
for byte from a clean clone of commit aabff5f, and its release sign-offs
s10, se11 and sm8 passed (runs/reset_enable.rst, section 7).

Runs e29 and m1 are the layouts of release 1.2 (runs/release12.rst): e29 is
the change-order revision of run e28 with 72 spare groups, and m1 the metal
revision built from it, whose fix was set in five rounds. Sign-off run se8
passed on e29; run se7 on an earlier configuration stopped at its frozen
check, and run sm1 was a partial run of the metal revision's frozen, slack
and structure checks. Sign-off runs sm2 and sm3 passed on m1. The release
run of release 1.2 rebuilt b44, e29 and m1 byte for byte from a clean clone
of commit 363ad23, and its release bars s8, se9 and sm4 passed, sm4 on
commit 62d7ba1 after the mapping fix (runs/release12.rst, section 5).

Run b44 is the release run of release 1.1 from a clean clone of commit
542ade0 at 8 threads (runs/signoff_release11.rst). Its final DEF is that of
trial b43 byte for byte. Sign-off runs s6 (base) and se5 (revision, run
e28) passed on it, and the release bars, runs s7 and se6 (``signoff run
--release``), passed on the same build folder from a clone of commit
63b638f.

Run b27 is the release run's rebuild of the base from a clean clone of
commit adfb744 at 8 threads (runs/signoff_release.rst). Its final DEF and
netlist are byte for byte those of run b26, and the change-order revision
built on it (run e27) has the final DEF of run e26. Sign-off runs s4 (base)
and se4 (revision) passed on them, so the row of run b26 stands for run b27.

Run b26 is the layout of sign-off run s3 (SIGNOFF PASS, runs/signoff_third.rst),
built from an empty folder on commit a487498. Its overflow is 10,271 tracks
with a quarter of every layer held back (``make check-route-margin``),
against 8,305 for run f1, the margin left for the change order's rerouting.
Its routed repair times the scan-in paths with ``scan_mode`` free, so the
flow's own worst setup end (+7.1 ps) is a scan output that only the shift
mode uses; the functional worst is +14.6 ps.

Runs f1 and f2 timed f2's route before the routed repair stage existed, so
their hold is before repair. Run f2 is the layout of the first sign-off run
s1, and run b8 that of the second, s2. Run b9 was not kept, because it made
the tree 43 ps later. Every run used 6 or 8 threads, and a run repeats
exactly at a fixed thread count (run b8 and the rebuild for run s2 gave the
same DEF).

3 Records
=========

The runs that set the flow are recorded on their own pages: channel regions
(runs r1 to r3), the south band (run r4), the ingest write region (run r5)
the south band with the channel copies (runs c1 and c2), the paths closed in
the RTL (runs c2 to c4), the first clock tree with the final global route
(run t4, whose slack is after the tree with propagated clocks, at global
route, and whose hold is at FF), the first detailed routes and the clock
tree fixes (runs f1 to b9), the sign-off runs with their misses (runs s1
and s2), the static drop, port skew and clock insertion work (runs b11 to
b26), the third sign-off run (s3), the change-order rounds (eco1 to eco3,
se1 to se3, e26), the release run (b27, e27, s4 and se4), the own
measurement scripts and the landing checks. The release run of release 1.1 (b44, e28, s6
and se5) has a record of its own, as has the own clock tree (runs b28 to
b46, in the clock insertion record). The file runs/signoff.csv holds the
main figures as the sign-off command wrote them with ``--record``: the rows
of ``rse`` are those of run s9, the rows of ``rse_eco`` those of run se10,
and the rows of ``rse_metal`` those of run sm7. The round of the core reset
enable fix (b47, e30, m2, m3, s9, se10, sm5, sm6 and sm7) and the release
run of release 1.3 (s10, se11 and sm8) have a record of their own.
