=====================================
Relief runs on the full router
=====================================

1. Runs
=======

The tool ran on the 78% variant's global route at placement
(``3_6_groute.odb``, 45,709 instances), with ``flow/noc_router/relief_run.cfg``
over the flow's configuration and the look-ahead off (``-lookahead 0``).
The router has no overflow at placement at 75%, 78% or 82%
(``runs/router_baseline.rst``), so every spot is a pin-access spot. The
thresholds were CI's (high-water ratio 0.7, 16 pins in a GCell), because
the baseline's detailed route had not ended when the run began; the
guard band, the channel width and every budget were the provisional
defaults, which the report lists. The run was held to 90 minutes.

A profile run on the 75% variant came first. It had stalled for over
50 minutes before its first trial, in the freeze guard's path search per
pin; with the guard changed (commit 51722c9) it reached its first trial
after 4 minutes, and its trials took 98 to 117 s when kept and 14 to 31 s
when undone.

2. Run 1: relief stopped at the fifth spot
==========================================

Run 1 (commit 99cded3) found nine spots and kept three paddings at H2
and H3. At H5 it kept two paddings, and the full route after the spot
put the slow scenes over the setup budget. Both changes were taken back,
but the check after each take-back read timing on the undo's incremental
routes, which still stood over the budget, so relief stopped with H6 to
H9 untried::

    C10 taken back, H5 is over the setup budget
    C9 taken back, H5 is over the setup budget
    setup budget exceeded in a slow scene after H5, relief stops

The full route that followed was within the budget. Each take-back is
now judged on a full route, as the spot's own check is (commit dc3be8f).
Run 1 also printed "clean" while its report said "open"; it now prints
the report's status.

3. Run 2
========

Run 2 (commit dc3be8f) tried every spot. Its figures are given in the
following table.

==========================  ==============================================
Figure                      Run 2
==========================  ==============================================
Hot spots                   9, all pin access, one GCell each
Trials                      24, of which 7 kept (all padding)
Spots reduced               5 (H2, H3, H5, H6, H8); none below both thresholds
Spots open                  4 (H1, H4 no candidate; H7, H9 no change passed)
Pins at the densest GCell   H2 17 to 10, H5 20 to 15, H8 17 to 12
Run time                    2,528 s (trials 986 s, six full routes 963 s)
Peak memory                 3,805 MB
Setup TNS, func slow        -44.269 to -44.245 ns (placement timing)
Setup WNS, func slow        -0.2755 to -0.2754 ns
Replay                      172 steps onto a fresh copy
Verify                      replay against result: 0 differences;
                            netlist proved equal (ABC ``dprove``), 237 s
==========================  ==============================================

The spots lie in the switch and virtual-channel allocators, the
crossbar, the input units' buffers and the interface's receive side, as
the picture ``router_u78_relief_spots.png`` shows (cells blue, SRAMs
grey, spots orange). For H1 and H4 the tool found no candidate change,
because a probe on the same database found all four cells in each of
their GCells frozen by the guard band (the provisional 0.02 ns, against
a placement-stage WNS of -275 ps). The pin swaps tried at H3, H5 and H8 left the
pin count of the spot's GCell unchanged, so none was kept.

4. Continued flow
=================

Run 2's change list was replayed onto a fresh copy of the 78% variant's
``3_6_groute.odb`` and the stock flow continued from it (``u78_relief``)
with the baseline's settings. Its clock-tree stage ended exactly as the
baseline's did (setup -2.710 ps after repair, 2,343 hold buffers, 2,477 s
on a loaded machine), as the guard band kept every change off the paths
that repair worked on. The overflow and usage at each stage are given in
the following table.

==============================  ==============  ==============  ==========
Stage                           Baseline        Relief          Unit
==============================  ==============  ==============  ==========
Tool's map after relief         (no tool run)   0               tracks
Look-ahead                      not run         not run
Global route after the tree     0               0               tracks
Usage after the tree, M2        51.15           51.17           %
Usage after the tree, M3        49.75           49.94           %
Usage after the tree, total     25.53           25.52           %
==============================  ==============  ==============  ==========

The continuation's detailed route ended clean, in one pass more than
the baseline's and 18 minutes sooner on the same loaded machine, as the
following table shows.

=========  ======  =====  =====  ====  ===  ===  ===  ===
Pass       0       1      2      3     4    5    6    7
=========  ======  =====  =====  ====  ===  ===  ===  ===
Baseline   15,001  2,180  1,696  50    6    6    0
Relief     14,980  2,246  1,743  51    4    3    3    0
=========  ======  =====  =====  ====  ===  ===  ===  ===

The route took 1 hour 33 minutes (peak 14.2 GB) and the final stage
426 s. The fill check (``make router_fill_check``) found every site of
its 412 rows holding a cell or filler. Because the baseline at 78% is
itself clean, this run shows that the tool's changes leave the route
clean, not that they clear violations.

5. Sign-off against the baseline
================================

``signoff run ... --only slack,placement,equiv,electrical -D variant=u78
-D final=u78_relief`` was run first, for its figures before the
session's end; the full ``--only timing,layout,logic`` run was started
beside it. The figures are compared with the baseline's in the following
table (ns unless marked).

=========================  ===========  ===========  ===========
Figure                     Baseline     Relief       Change
=========================  ===========  ===========  ===========
Setup WNS, func, SS        -0.0560      -0.0638      -0.0078
Setup TNS, func, SS        -3.730       -3.567       +0.163
Setup WNS, slow, SS        -0.0453      -0.0408      +0.0045
Setup TNS, slow, SS        -3.040       -2.921       +0.119
Hold WNS, both modes, FF   0.0070       0.0083       +0.0013
Cell area (um2)            6,555.47     6,555.47     0
Detailed-route violations  0            0            0
=========================  ===========  ===========  ===========

Placement, the equivalence of the final netlist to the synthesized one
and the electrical checks passed. The func mode's setup WNS is 7.8 ps
worse than the baseline's, on the same mesh-input path, while TNS
improved in both modes. Whether 7.8 ps lies within the noise of a rerun
is not known, because the no-edit run was not made, so this bar is
undecided. The relief run's spots and thresholds came from CI's values
on a design whose baseline is clean, so the run does not show the tool
clearing violations.

The full ``--only timing,layout,logic`` run on the relief continuation
had, when this record was last written, passed placement, grid, size,
structure, macros, equivalence, crossings, electrical, parasitics,
corners, RTL proof and routing, with slack failing as above; its
clocks, constraints and SDC checks had not ended.

6. Run 3 on the frozen 82% router
=================================

Run 3 (tool at commit 8e8e288, replay and verification at commit
ec6fc09) ran on the 82% variant's ``3_6_groute.odb`` (45,604 instances)
with the same configuration as run 2: CI's pin-access thresholds, the
provisional guard band and budgets, the look-ahead off and 90 minutes.
Its figures are given in the following table.

==========================  ==============================================
Figure                      Run 3
==========================  ==============================================
Hot spots                   17, all pin access, one GCell each
Trials                      40 (22 padding, 18 pin swap), 15 kept (padding)
Spots reduced               10; none below both thresholds
Spots open                  7 (6 with no candidate, H10 none passed)
Run time                    3,641 s (trials 1,724 s, ten full routes
                            1,185 s); 0 candidates stopped by the time guard
Peak memory                 4,943 MB
Setup WNS, func slow        -0.2142 to -0.2132 ns (placement timing)
Setup TNS, func slow        -34.185 to -33.994 ns
Cell area                   9,759.673 um2 before and after
Replay                      329 steps onto a fresh copy, 75 s, 1.26 GB
Verify                      replay against result: 0 differences;
                            netlist proved equal (ABC ``dprove``)
==========================  ==============================================

The picture ``router_u82_relief_spots.png`` shows the spots (orange) on
the relieved placement. The six spots without a candidate lie in the
switch allocator and the interface's receive side, whose cells the
provisional guard band froze. No pin swap changed the pin count of its
GCell, because a swap exchanges nets on pins of one cell and moves no
pin out of the GCell.

The continuation from run 3's replayed database went through the tree
stage (1,239 s) and the global route after it, and was stopped in its
detailed route once the cause of the baseline's violations was found
(section 7), since none of run 3's changes is near them. Both runs'
global routes after the tree have no overflow, as the following table
shows.

==============================  ==============  ==============  ==========
Stage                           Baseline        Run 3           Unit
==============================  ==============  ==============  ==========
Tool's map at placement         0               0               tracks
Look-ahead                      not run         not run
Global route after the tree     0               0               tracks
Usage after the tree, M2        53.23           53.30           %
Usage after the tree, M3        52.46           52.53           %
Setup WNS after the tree        -154.88         -154.88         ps
Setup TNS after the tree        -20.414         -20.415         ns
==============================  ==============  ==============  ==========

7. Macro pin edges
==================

The eight violations that the 82% baseline keeps lie at the joints of its
stacked SRAMs (``runs/router_baseline.rst``, section 5), where no map
threshold marks a GCell. The tool now finds such joints from the
placement and the layer's spacing table (specification 7.3). Its
analysis of the 82% variant's ``3_6_groute.odb`` (commit 4153f80, 136 s,
2.1 GB) found the 17 pin-access spots of run 3 and eight macro pin edges,
H18 to H25, one at each joint, each with one hazard pin (``rd_out[0]`` on
M4, 0.048 um from the neighbour's obstruction against 0.072 um), a
channel of width 0, a missing clearance of 0.024 um, a shift of 0.048 um
and 0.54 um of room. The eight spots hold the eight violation markers of
the baseline and no other spot was found, as the picture
``router_u82_baseline_violations.png`` shows.

Run 4 (commit 4153f80) ran on run 3's replayed database with the
pin-access thresholds set out of reach, so that only the eight joints
were spots. Each macro guide moves the macros above its joint up by
0.048 um and rebuilds rows, end caps, taps and the supply grid. Its
figures are given in the following table.

==========================  ==============================================
Figure                      Run 4
==========================  ==============================================
Spots                       8 macro pin edges
Trials                      8 macro guides, 1 kept (C4 at H4, the top
                            joint of the left column, one macro moved)
Run time                    3,554 s (trials 2,832 s, 289 to 529 s each)
Peak memory                 3,771 MB
==========================  ==============================================

Of the seven guides undone, one was refused for a setup TNS loss of
0.567 ns in the func mode at the slow corner and six for a fall of 8 ps
to 1.46 ns in minimum path delay. A probe of the first guide found that
the worst path moved by 3.4 ps and the TNS by the sum of such shifts over
the failing endpoints, after the full global route that a macro guide
takes. The hold figure was wrong: the guide watches the SRAM's clock net,
so the set of touched pins held thousands of register clock pins, whose
arrival under ideal clocks is no data-path delay. Clock pins are now left
out of that set (commit e76695b), and run 5 repeated run 4 with it
(tool at commit fcb4a57). Its figures are given in the following table.

==========================  ==============================================
Figure                      Run 5
==========================  ==============================================
Spots                       8 macro pin edges
Trials                      8 macro guides (12 macro moves), 7 kept
Spots relieved              7 (H2 to H8), each with 0 hazard pins left
Spot open                   H1, whose guide was refused for the setup TNS
                            drift of the full route (0.567 ns, as in run 4)
Setup WNS, func slow        -0.2132 to -0.2126 ns (placement timing)
Setup TNS, func slow        -33.992 to -33.826 ns
Run time                    3,099 s (trials 1,983 s, 170 to 360 s each)
Peak memory                 3,810 MB
==========================  ==============================================

Run 5's list replays onto a fresh copy of run 3's replayed database with
no difference from the tool's result, and its netlist was proved equal
to the input (ABC ``dprove``, 9 minutes 25 s for both checks); run 4's list
passed the same two checks. The picture ``router_u82_run5_spots.png``
shows run 5's eight spots (orange) at the joints; the shifts of 0.048 to
0.192 um are below the picture's resolution. Run 5's list has not been
carried through the stock flow.

Before the run, the ORD-2008 stop (an invalid master term type) ended the
first attempt in ``pdngen``, which writes the supply pins while the
timing graph is live. The rebuild now drops the timing graph first.

8. Opened joints through the stock flow
=======================================

To learn whether opening the joints clears the violations before a
relief run with macro guides could be continued, the joints were opened
by hand on the 82% variant's ``3_6_groute.odb`` with
``runs/open_joints.tcl``: each column's k-th SRAM from the bottom moved
up by k x 0.048 um (0.192 um at the top, of the 0.54 um free), and rows,
end caps, taps and the supply grid were rebuilt with the variant's own
floorplan scripts, as a macro guide does. Detailed placement moved no
cell. The stock flow then continued from it (``u82_joints``) with the
baseline's settings. It is the change that the tool's eight guides make
together, without the paddings of run 3 and without the tool's trial
judgement.

The detailed route ended clean in nine passes, as the following table
shows, in 5,557 s at a peak of 13.9 GB, against the baseline's eight
violations left at the end of its 64 iterations.

=========  ======  =====  =====  ====  ===  ===  ===  ===  ===
Pass       0       1      2      3     4    5    6    7    8
=========  ======  =====  =====  ====  ===  ===  ===  ===  ===
Baseline   15,748  2,591  2,140  126   19   9    8    8    8 (to end)
Joints     16,644  2,638  2,090  82    10   12   3    3    0
=========  ======  =====  =====  ====  ===  ===  ===  ===  ===

After pass 5 none of the remaining violations lay at a joint. The tree
stage took 1,272 s and ended at -156.12 ps (TNS -20.22 ns) against the
baseline's -154.88 ps (-20.41 ns), and the global route after it had no
overflow (M2 at 53.19% against 53.23%). The final stage took 314 s.

Sign-off (``--only timing,layout,logic -D variant=u82 -D
final=u82_joints``, 16 minutes) gave the figures of the following table
against the baseline's (ns unless marked).

=========================  ===========  ===========  ===========
Figure                     Baseline     Joints       Change
=========================  ===========  ===========  ===========
Router violations          8            0            -8
Setup WNS, func, SS        -0.1548      -0.1552      -0.0004
Setup TNS, func, SS        -6.814       -5.954       +0.860
Setup WNS, slow, SS        -0.0393      -0.0411      -0.0018
Setup TNS, slow, SS        -3.431       -3.054       +0.377
Hold WNS, both modes, FF   +0.0047      -0.0028      -0.0075
Hold TNS, both modes, FF   0            -0.0103      -0.0103
Clock slew over 60 ps      3 pins       14 pins      +11
Cell area (um2)            6,543.9      6,534.2      -9.7
=========================  ===========  ===========  ===========

Routing, placement, grid, macros, equivalence, crossings and the
electrical checks passed. Five hold endpoints at FF miss by 2.8 ps at
most, all on data inputs of one SRAM (``wd_in`` of input unit 3's bank
1), which need about 50 ps of hold at every corner and which the stock
hold repair left short after its own run on the new layout. The clock
slew limit, missed by the baseline too, is missed at more pins. The
setup WNS moved by 0.4 and 1.8 ps, and TNS improved in both modes. The
noise of the stock flow against which these changes are judged comes
from the no-edit run (``runs/router_noedit.rst``). The run shows that
the joints are the whole cause of the baseline's violations; it is not
a relief run, since no tool judged or wrote these moves.

9. Runs 3 and 5 through the stock flow
======================================

Run 5's change list was replayed (38 steps, 8.5 minutes, 1.38 GB) onto a
fresh copy of run 3's replayed database, which holds run 3's 15 paddings,
and the stock flow continued from it (``u82_relief5``) with the
baseline's settings. The layout is therefore the result of the tool's two
runs on the 82% router, each replayed in turn. Both lists were made with
the provisional budgets and thresholds of their time (sections 6 and 7).

The tree stage took 1,487 s, the global route stage 949 s, the detailed
route 7,156 s at a peak of 14.4 GB, and the final stage 395 s. The global
route after the tree had no overflow (M2 at 53.40% against the
baseline's 53.23%), with setup at -113.7 ps (TNS -18.95 ns) against the
baseline's -130.7 ps (-18.99 ns) in the flow's own report. The detailed
route ended with four violations, as the following table shows.

=========  ======  =====  =====  ====  ===  ===  ====================
Pass       0       1      2      3     4    5    6 to 63
=========  ======  =====  =====  ====  ===  ===  ====================
Baseline   15,748  2,591  2,140  126   19   9    8 (to the end)
Run 5      16,415  2,604  2,257  102   10   6    4 (to the end)
=========  ======  =====  =====  ====  ===  ===  ====================

The four are M4 spacing at the two lowest joints of each SRAM column, at
y = 23.76 and 45.36 um. Of run 5's seven kept guides, only the moves of
the two top macros of each column survive in the replayed layout (by
0.048 and 0.096 um), so the two upper joints are open and the two lower
ones abut as in the baseline. The first joint's guide was refused (known
issue 30). The guides of the second joints opened them by moving the
three macros above up, and the guides of the third joints then chose the
lower side and moved the macro between the two joints down by the same
0.048 um, closing the second joints again. The spots were found once, at
analysis, and the report counted each spot's hazard pins only after its
own guide, so it called seven joints relieved. The picture
``router_u82_relief5_route.png`` shows the spots (orange) and the four
violation markers (magenta) at the lower joints.

Sign-off (``--only timing,layout,logic -D variant=u82 -D
final=u82_relief5``, 15 minutes) gave the figures of the following table
against the baseline's (ns unless marked).

=========================  ===========  ===========  ===========
Figure                     Baseline     Run 5        Change
=========================  ===========  ===========  ===========
Router violations          8            4            -4
Setup WNS, func, SS        -0.1548      -0.1163      +0.0385
Setup TNS, func, SS        -6.814       -6.654       +0.160
Setup WNS, slow, SS        -0.0393      -0.0412      -0.0019
Setup TNS, slow, SS        -3.431       -3.595       -0.164
Hold WNS, both modes, FF   +0.0047      +0.0076      +0.0029
Clock slew                 65.7 ps      48.8 ps      limit met
Cell area (um2)            6,543.9      6,543.9      0
=========================  ===========  ===========  ===========

Placement, size, grid, structure, macros, equivalence, crossings, RTL,
parasitics, corners, electrical, clocks, SDC, constraints and exceptions
passed; routing failed on the four violations and slack on setup at SS
in both modes, as in the baseline. Power and IR drop stayed open for the
reason given in ``runs/router_baseline.rst`` section 4. The slow mode
lost 1.9 ps of WNS and 0.164 ns of TNS against a baseline that the
no-edit run repeats exactly, so the loss is the changes' and misses the
bar. The func mode gained 38.5 ps of WNS, and hold and clock slew now
meet their limits.

The fix (commit e4a3e70) keeps every other joint's clear gap: a side
pushes along each macro that would come closer than its pair's clear gap,
room counts that gap, a trial refuses a guide that adds a hazard pin to
any pair outside its own spot, and the hazard pins of every macro pin
edge are counted again when relief ends. On a test column of five
abutted macros, ``edge_chain.test`` opens all four joints by 0.048 um,
moving four, three, two and one macros up, as ``runs/open_joints.tcl``
did by hand. The fix has not yet run at full size.

10. Full run with the look-ahead
================================

A run with the look-ahead on (tool at commit 5f9b4ff) took the 82%
variant's ``3_6_groute.odb`` with the values of
``flow/noc_router/relief_run.cfg`` at that commit: the thresholds and
zero budgets of specification section 8, a hold limit of 0.010 ns, 240
minutes and six cores for each look-ahead. Its figures, read from its
log while it ran, are given in the following table.

==========================  ==============================================
Figure                      Full run
==========================  ==============================================
Initial look-ahead          2,702 s (tree stage 1,561 s, global route
                            1,005 s), overflow 0
Map calibration             1.054 tracks per sink and direction
Freeze guard                11,619 instances
Trials                      79, 11 kept (paddings, blockages, 1 buffer)
Trial loop                  8,523 s
Macro pin edges reached     none
Final look-ahead            started, outcome not known
==========================  ==============================================

The calibration of that commit put the whole tree allowance on the
sinks' GCells, so the map predicted overflow of 1 to 4 tracks at
sink-dense GCells where the look-ahead's post-tree route had none. The
run spent its trials on those spots and never reached the macro pin
edges, which rank after the map's spots. Once the time guard fired, it
went on making every remaining spot's candidates only to count them, for
about 40 minutes.

The change list, the relieved database and the replayed copy for the
final look-ahead were written, and the final look-ahead was running when
the machine was shut down. That ended the run and removed its build
folder, so the report, the log and the final look-ahead's result were
lost, and nothing of this run went through the stock flow.

Two fixes followed. The calibration of specification 7.2 (commit
547ca9c) keeps the difference to the look-ahead's usage as a local
allowance of either sign, which made the reduced router's map equal its
look-ahead's. Since commit d406b1f no candidates are made after the time
guard fires.

11. Run 6: macro pin edges with the fixed guides
================================================

The machine was replaced before this run, so the 82% variant was built
again from synthesis to its ``3_6_groute.odb`` (32 minutes on 15 cores).
Its figures at placement repeat the frozen baseline's (45,604 instances,
setup WNS -214.2 ps and TNS -34.185 ns in the func mode at SS). A first
call of ``make router_relief`` then started synthesis over, because the
stage stamps had taken in variables of the calling make (the thread
count and the relief settings). It was stopped at once, and the stamps
now leave out what the calling make passes (commit 13b8aab).

Run 6 (tool at commit b986e14) used ``flow/noc_router/relief_edges.cfg``:
the values of ``relief_run.cfg`` (section 8 thresholds, zero budgets,
the hold limit from the fast Liberty, 10.8 ps) with the pin-access pair
out of reach, and the look-ahead off, so that the eight SRAM joints were
the spots it meant to relieve. The uncalibrated map also gave two
dense-logic spots of one track each (H1, H2), from the clock allowances.
Its figures are given in the following table.

==========================  ==============================================
Figure                      Run 6
==========================  ==============================================
Spots                       2 dense logic (H1, H2), 8 macro pin edges
                            (H3 to H10)
Trials                      9: 1 padding kept (H2), 8 macro guides
Guides kept                 4 (H6, H8, H9, H10), each joint 0 hazard pins
                            at the end
Guides undone               3 for one track of overflow at GCell 73,160
                            on M2 (H3, H4, H5), 1 for one track in spot H2
                            (H7)
Setup, func SS              WNS -0.2142 to -0.2137 ns, TNS -34.185 to
                            -34.040 ns (placement timing)
Cell area                   6,148.2 um2 before and after (standard cells)
Run time                    3,435 s (trials 2,211 s, 182 to 397 s a guide)
Peak memory                 4.3 GB
==========================  ==============================================

GCell 73,160 lies about 23 um right of the left column, level with its
top SRAM, which each guide of the left column moves up. The full route
that a guide takes shifted routes to that SRAM's pins there by a track,
into a GCell that the clock allowances of the uncalibrated map had
filled. The picture ``router_u82_run6_spots.png`` shows the spots
(orange) on the relieved placement, with the left column's top joint
opened.

Run 6's list was replayed and continued through the stock flow
(``u82_relief6``), section 14.

12. Run 7: the full configuration with the look-ahead, stopped
==============================================================

Run 7 (tool at commit b986e14) ran ``relief_run.cfg`` unchanged, with
the look-ahead on. Its initial look-ahead took 2,364 s and gave no
overflow after the tree and global route, and calibrated the map with
k = 1.054 tracks per sink and direction, b = 2.06 sites per sink and
r = 14.1 tracks per hold buffer (2,325 hold buffers added, none
expected, so m stayed 1 and the local allowance holds them).

Its first 25 trials (pin-access spots first) kept one padding. Nine were
undone for overflow growth of one or two tracks outside the spot's
region, and fourteen pin swaps gained nothing. The calibrated map equals
the look-ahead's post-tree route, which has no overflow. A likely cause,
not checked GCell by GCell, is that this route fills many GCells to
exactly their capacity, so that any net a trial reroutes into one of
them counts as growth. The run was stopped after these
trials to free the machine for run 9, which reuses its initial
look-ahead.

13. Run 8: macro pin edges on the calibrated map, stopped
=========================================================

Run 8 (tool at commit 1005136) repeated run 6 with the map calibrated
from run 7's initial look-ahead (``-calibration``, look-ahead off). The
calibration added a local allowance of +100,708 and -48,388 tracks over
87,253 GCell layers, so that the map equals the look-ahead's route. That
map has no overflow, and the two dense-logic spots of run 6 are gone: the
eight joints were the only spots (known issue 39 at full size).

Its first six guides were all undone for one track of overflow growth
outside the spot's region (GCells 37,28, 37,123, 37,184 and 39,133 on M2,
next to the left column's pins), and the run was stopped there. On the
calibrated map, as in run 7, a full route after a guide moves some route
into a GCell that the look-ahead's route left at its capacity. That
growth is a track in a map predicted for after the tree, whose router
then routes around it, against a detailed-route violation that the guide
removes.

The fix (commit 043cc6a) leaves such growth to the final look-ahead:
when one follows, a macro guide's growth in GCells of no other spot no
longer refuses it, the GCells are recorded with the change and named in
its reason, and the final look-ahead holds the guide responsible for
overflow in or next to them. Growth in another spot still refuses it. The
same commit lets ``-calibration`` reuse an initial look-ahead of the same
input when the look-ahead is on, which run 9 used to save 40 minutes.

14. Runs 6 and 9 through the stock flow
=======================================

Run 6's list (one padding and four guides) was replayed onto a fresh copy
of the 82% ``3_6_groute.odb`` (6 minutes, 1.4 GB) and the stock flow
continued from it (``u82_relief6``). The tree stage took 1,495 s, the
route stage 7,557 s at a peak of 14.6 GB and the final stage 328 s. The
detailed route kept four violations from pass 7 to the end, all M4
spacing at exactly the four joints that run 6 left closed (H3, H4, H5 on
the left at y = 23.76, 45.36 and 66.96 um, H7 on the right at 23.76 um).
The four opened joints routed clean, and no guide closed another joint,
as commit e4a3e70 intended. The picture ``router_u82_relief6_route.png``
shows the spots (orange) and the four markers (magenta) on the final
placement.

Sign-off (``--only timing,layout,logic -D variant=u82 -D
final=u82_relief6``, 17 minutes) gave the figures of the following table
against the baseline's recorded sign-off (ns unless marked). The
baseline was not rebuilt on the new machine (its rebuild was stopped in
the detailed route to free the machine); its recorded figures come from
the same flow inputs, whose placement figures the rebuild repeated.

=========================  ===========  ===========  ===========
Figure                     Baseline     Run 6        Change
=========================  ===========  ===========  ===========
Router violations          8            4            -4
Setup WNS, func, SS        -0.1548      -0.1691      -0.0143
Setup TNS, func, SS        -6.814       -7.523       -0.709
Setup WNS, slow, SS        -0.0393      -0.0425      -0.0032
Setup TNS, slow, SS        -3.431       -3.785       -0.354
Hold WNS, both modes, FF   +0.0047      +0.0078      +0.0031
Clock checks               fail         pass
Cell area (um2)            6,543.9      6,544.2      +0.3
=========================  ===========  ===========  ===========

Size, placement, structure, grid, macros, equivalence, crossings,
parasitics, electrical, corners, RTL, constraints, exceptions, clocks and
SDC passed. Routing failed on the four violations and slack on setup at
SS in both modes. Power and IR drop stayed open, as before. Setup lost
14.3 ps in the func mode and 3.2 ps in the slow mode against a baseline
that the no-edit run repeats exactly, so the loss is the changes' and
misses the bar, although each kept guide lost at most 0.5 ps at placement.

Run 9 (tool at commit 043cc6a) ran ``relief_edges.cfg`` with the
look-ahead on and run 7's initial look-ahead reused. With the growth of
a guide left to the final look-ahead, it kept six guides (H2, H4 to H8)
and refused two for setup against the zero budgets (H1, WNS 2.9 ps; H3,
TNS 11.3 ps). Its final look-ahead (3,407 s) had no overflow and area
6,544.0 um2 against 6,543.9, but lost setup after the tree: func-mode
TNS at SS -12.696 against -12.601 ns, slow-mode WNS -109.8 against
-103.7 ps and TNS -15.535 against -14.687 ns. The feedback round then
stopped at once, because it asked for the initial look-ahead's figures
in the run's own folder, where a reused look-ahead leaves none, so the
run ended with ``LOOKAHEAD`` and wrote no report. Commit fe8f438 hands
the round the file that was reused. Run 9's list, as written before the
final look-ahead, was being continued through the stock flow
(``u82_relief9``, tree stage 1,849 s) when the session ended, so it has
no route result.

15. Run 10 on a faster machine, and the cause of the look-ahead's loss
======================================================================

The machine was replaced, so the 82% variant was built again from
synthesis to ``3_6_groute.odb`` (13 minutes). Its placement figures equal
the recorded ones (setup WNS -214.2 ps, TNS -34,184.9 ps, 45,604
instances, no overflow). Run 10 (tool at commit fe8f438) repeated run 9
with ``relief_edges.cfg`` and the look-ahead on, this time with its own
initial look-ahead. Every figure repeated run 9's to the last digit,
which the following table gives.

==========================  ==============================================
Figure                      Run 10
==========================  ==============================================
Initial look-ahead          884 s, no overflow, k 1.054, b 2.06, r 14.1,
                            2,325 hold buffers (run 7: 2,364 s, same
                            figures)
Trials                      8 guides, 1,695 s; kept H2, H4 to H8; H1
                            refused for setup WNS 2.9 ps and H3 for TNS
                            11.3 ps (func, SS, zero budgets)
Final look-ahead            1,225 s, no overflow, area 6,544.0 um2
Losses                      func SS TNS -12.696 against -12.601 ns; slow
                            SS WNS -109.8 against -103.7 ps, TNS -15.535
                            against -14.687 ns
==========================  ==============================================

The slow mode's loss is spread evenly: 155 of its 173 failing endpoints
lost 5 to 6 ps, all at the interface's receive registers
(``u_ni.u_rx.expected``), and no path to them passes a moved macro. The
worst path, reported in both look-ahead databases, differs only in its
launch clock. The wire from ``clkbuf_0_clk_ni`` to ``clkbuf_2_1_0_clk_ni``
took 8.5 ps more (53.9 against 62.4 ps with the buffer), and the capture
side 2.4 ps more, because the global route after the tree gave the tree's
root net ``clknet_0_clk_ni`` another topology. The tree's buffers stand
where they stood, and the supply grid differs from the input's only over
the two SRAM columns (the M5 straps' top ends and the vias there), not in
the middle of the block where this net runs. The loss is therefore the
stock router's answer to a different congestion elsewhere, reached
through a clock net that no change touched. The rule of specification
7.7 blames changes on the data paths of the lost endpoints, so it cannot
name the cause of such a loss; run 10's first feedback round barred the
right column's four guides (H5 to H8), whose SRAMs lie on the func
mode's lost paths. The round was stopped after its third trial to free
the machine for run 11, which repeats the run with the fixed round.

Run 10's list as written before the final look-ahead (six guides) was
replayed and continued through the stock flow (``u82_relief10``: tree
stage 647 s, route 2,640 s at a peak of 24.9 GB on 9 threads, final
196 s). The detailed route kept two violations from pass 6 to the end,
both M4 spacing at exactly the two joints that the run left closed
(x = 18.75 um, y = 23.76 and 67.01 um, the left column's lowest joint and
the joint above the first moved SRAM). The baseline was rebuilt from the
same ``3_6_groute.odb`` beside it (``u82_baseline``) and signed off again
with the same sign-off version; it repeated its recorded figures to the
last digit. Sign-off (``--only timing,layout,logic``, 8 minutes each)
gave the figures of the following table (ns unless marked).

=========================  ===========  ===========  ===========
Figure                     Baseline     Run 10       Change
=========================  ===========  ===========  ===========
Router violations          8            2            -6
Setup WNS, func, SS        -0.1548      -0.1441      +0.0107
Setup TNS, func, SS        -6.814       -7.905       -1.091
Setup WNS, slow, SS        -0.0393      -0.0435      -0.0042
Setup TNS, slow, SS        -3.431       -4.164       -0.733
Hold WNS, both modes, FF   +0.0047      +0.0081      +0.0034
Clock checks               fail         pass
Cell area (um2)            6,543.9      6,544.0      +0.1
=========================  ===========  ===========  ===========

Placement, size, grid, structure, macros, equivalence, crossings,
electrical, parasitics, corners, RTL, constraints, exceptions, clocks and
SDC passed; power and IR drop stayed open. The func mode's worst slack
improved by 10.7 ps, but TNS lost 1.09 ns in the func mode and 0.73 ns
in the slow mode, and the slow mode's WNS lost 4.2 ps, so the timing bar
is missed as in run 6. The picture ``router_u82_relief10_route.png``
shows the final placement with the spots (orange) and the two markers.

16. Runs 11 and 12: the feedback round, the cut-back and the setup retry
========================================================================

Run 11 (tool at commit 00cf580, with the fixed round, the new clock
give-back and the full limit check) repeated run 10 with run 10's initial
look-ahead reused (its ``metrics.tcl``, with the input's fingerprint
taken from run 10's change-list header). Its trials kept the same six
guides and refused H1 and H3 for the same setup losses, and its final
look-ahead lost exactly as run 10's did. The following table gives the
look-aheads that followed (slow corner, ns).

===============================  ==========  ==========  ==========  ======
List checked                     func TNS    slow WNS    slow TNS    Result
===============================  ==========  ==========  ==========  ======
Initial (input)                  -12.601     -0.1037     -14.687
Six guides (H2, H4 to H8)        -12.696     -0.1098     -15.535     loses
Round 1 (H5 to H8 barred)        -12.752     -0.1105     -15.626     loses
First 3 of 6 (H2, H4, H5)        -12.601     -0.1061     -14.840     loses
First 1 of 6 (H2 alone)          -12.721     -0.1105     -15.662     loses
===============================  ==========  ==========  ==========  ======

Every list lost setup after the tree, the guide of one joint alone
included, and none changed overflow (none before or after). A single
macro moved by 0.048 um changes the stock tree stage's result by as much
as six guides do, through routes such as the clock root of section 15,
so the specification's cut-back can only end at the empty list.

Run 12 (tool at commit 7f22dfb) added the retry of section 7.6 for spots
refused by the setup budgets alone. The six guides kept after H1 and H3
had gained setup at placement (func-mode WNS -214.2 to -212.9 ps, TNS
-34.185 to -33.942 ns, from ``analyze`` on run 11's relieved database),
so both spots were tried again after H8. H3's guide was then kept, and
H1's was refused again for a WNS loss of 2.8 ps. Its list of seven
guides, as written before the final look-ahead, was continued through
the stock flow (``u82_relief12``).
Its tree stage took 681 s, the route 2,202 s at a peak of 27.0 GB on 10
threads, and the final stage 202 s. The detailed route kept one
violation from pass 7 to the end, M4 spacing at exactly the joint left
closed (x = 18.75 um, y = 23.76 um, H1). Sign-off gave the figures of
the following table against the rebuilt baseline (ns unless marked).

=========================  ===========  ===========  ===========
Figure                     Baseline     Run 12       Change
=========================  ===========  ===========  ===========
Router violations          8            1            -7
Setup WNS, func, SS        -0.1548      -0.1452      +0.0096
Setup TNS, func, SS        -6.814       -7.355       -0.541
Setup WNS, slow, SS        -0.0393      -0.0377      +0.0016
Setup TNS, slow, SS        -3.431       -3.504       -0.073
Hold WNS, both modes, FF   +0.0047      +0.0077      +0.0030
Clock slew over 60 ps      3 pins       1 pin        -2
Cell area (um2)            6,543.9      6,544.0      +0.1
=========================  ===========  ===========  ===========

Placement, size, grid, structure, macros, equivalence, crossings,
electrical, parasitics, corners, RTL, constraints, exceptions and SDC
passed; power and IR drop stayed open. Routing failed on the one
violation, slack on setup at SS, and clocks on one pin's slew (60.2 ps
against 60), which the baseline misses at three. Both worst slacks
improved, but setup TNS is still worse than the baseline's in both
modes, so the timing bar is missed. The picture
``router_u82_relief12_route.png`` shows the final placement with the
spots (orange) and the marker.

The tool's calibrated map predicted one track of overflow in H8's GCells
after relief (run 11's report, six guides; run 12 wrote no report before
it was stopped), while run 12's final look-ahead and the flow's own global
route after the tree (``5_1_grt``, 27.60% usage against the baseline's
27.61%) had none.

Run 11 ended after 9,865 s (peak 4.4 GB) with its list cut back to no
change and the status ``open``. Run 12's own final look-ahead and its
round lost as run 11's did, and its cut-back was stopped when this record
was written. The timing bar has now been missed by four runs of three
kinds (no look-ahead, run 6; the look-ahead with its round and cut-back,
runs 10 and 11; the setup retry, run 12), and it stays a listed miss with
run 12's figures as the best.
