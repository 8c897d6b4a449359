=====================================
Router baseline at full size
=====================================

1. Runs
=======

Three utilizations of the full router were taken through the stock flow
with the sources and settings of commit 74e5bc2 (RTL, constraints and
``flow/noc_router.mk`` as frozen; the tool's own code does not enter the
flow). Each variant ran synthesis to the global route at placement
(``make router VARIANT=uNN FLOW_ARGS="ROUTER_UTILIZATION=NN"``), and its
baseline continued from that ``3_6_groute.odb`` through the clock tree,
global and detailed route and the final stage. The machine had 15 cores
with one or two flows at a time and up to a third of the time stolen by
the host, so stage times are loose.

The starting figures at placement, from ``3_6_groute_figures.txt``
(ideal clocks, global-route parasitics, slow corner unless marked), are
given in the following table.

=========================  ===========  ===========  ===========  =======
Figure                     75%          78%          82%          Unit
=========================  ===========  ===========  ===========  =======
Instances                  46,013       45,709       45,604
Global-route overflow      0            0            0            tracks
Route usage                22.2         23.0         23.7         %
Setup WNS, func            -233.8       -275.5       -214.2       ps
Setup TNS, func            -37,737      -44,269      -34,185      ps
Hold WNS, fast             -11.5        -16.7        -18.2        ps
Place stage, wall          773          743          1151         s
Global route, wall         601          621          831          s
Peak memory, place         1039         1037         1032         MB
=========================  ===========  ===========  ===========  =======

No utilization overflows at placement. The router's wiring fills M2 and
M3 to about half of their tracks after the tree (78%: M2 51.2%, M3 49.8%,
M4 23.1%), so its routing trouble is pin access in the densest GCells,
not track shortage.

The clock-tree stage, with the repair in ``flow/post_cts.tcl``, ended as
the following table shows.

=========================  ===========  ===========  ===========  =======
Figure                     75%          78%          82%          Unit
=========================  ===========  ===========  ===========  =======
Setup WNS before repair    -160.4       -221.5       -154.9       ps
Setup WNS after repair     -1.6         -2.7         -6.8         ps
Hold buffers (log)         2,258        2,343        517
Stage wall time            1162         1596         2400         s
Peak memory                1600         1584         1556         MB
=========================  ===========  ===========  ===========  =======

2. Repair after global route
============================

With global-route parasitics, the global-route stage found 253 failing
endpoints at 75%, worst -109 ps, all in the interface's reorder state
(``u_ni.u_rx.expected``). The stock repair there spent 90 minutes on
1,200 moves and stood at -52 ps when the session ended it. At 78%, with
``TNS_END_PERCENT`` set to 5 for that stage, it still took about 12 s a
move. A profile of that process put nearly all of it in the timer's path
search (``Tag::matchCmp``, ``TagGroup::hasTag``, ``VertexPathIterator``)::

    11.20%  sta::Tag::matchCmp
     8.06%  sta::TagGroup::hasTag
     7.47%  sta::VertexPathIterator::findNext

That repair is therefore skipped, in every run alike
(``flow/pre_global_route.tcl`` sets ``SKIP_INCREMENTAL_REPAIR``). This
leaves the baseline weaker than the stock flow with every repair step on,
and it is a listed miss. The closing notes for this kit report setup
20 to 45 ps better after detailed routing than at global route, so the
final figures below are the ones to judge.

3. Detailed route at 78%
========================

The 78% baseline (``u78_baseline``) routed clean. The detailed router's
passes went as the following table shows.

=========  ======  =====  =====  ====  ====  ====  ====
Pass       0       1      2      3     4     5     6
=========  ======  =====  =====  ====  ====  ====  ====
Violations 15,001  2,180  1,696  50    6     6     0
=========  ======  =====  =====  ====  ====  ====  ====

The global route after the tree had no overflow (M2 51.2%, M3 49.8%).
The global-route stage took 18 minutes (peak 2.0 GB), the detailed route
1 hour 51 minutes (peak 16.3 GB, 486,564 vias), and the final stage
503 s (peak 2.4 GB).

Because the stock flow leaves no detailed-route violation at 78%, that
utilization is not the one to freeze. The 82% variant's continuation
was stopped once in its global-route stage to free the machine and was
started again from its tree (``u82_baseline``); its result decides the
next step.

4. Sign-off of the 78% run
==========================

``signoff run signoff/noc_router.toml --only timing,layout,logic
-D variant=u78 -D final=u78_baseline`` took 23 minutes (peak 6.3 GB). Its
figures are given in the following table (times in ns).

=========================  ===========  ===========
Figure                     func         slow
=========================  ===========  ===========
Setup WNS, SS              -0.056       -0.045
Setup TNS, SS              -3.73        -3.04
Failing endpoints, SS      195 of 8080  155 of 8080
Setup WNS, FF              0.460        0.997
Hold WNS, FF               0.007        0.007
Hold WNS, SS               0.030        0.030
=========================  ===========  ===========

Cell area was 6,555.5 um2 (macros 3,611.5 um2) in a core of
12,392.4 um2, 82.3% utilized after the tree and repairs, with no router
violation. Placement, size, grid, structure, macros, equivalence, RTL
proof, parasitics, electrical, corners, routing, exceptions,
constraints, clocks and SDC passed; frozen and antenna had nothing to
judge. Setup at the slow corner failed in both modes, with the worst
paths in the reorder state and at the mesh inputs, which is the cost of
the skipped repair after global route (section 2).

The crossings check failed on three items. Synthesis merges the top bit
of each Gray credit count with the binary count's, so the synchronizer
samples that bit from ``src_bin``, and the reset entry named a flag that
the RTL no longer has. With both corrected in the limits file,
``--only crossings`` passed, 9 of 9 items. Power and IR drop could not
run, because the bench sets the top's parameters at its instance and so
does not build on the final netlist; both are rows of
``signoff/pending``.

5. Detailed route at 82%
========================

The 82% continuation's detailed route stood at eight violations from its
sixth pass to its 48th (of 64) when this record was written, as the
following table shows. A route that still holds them at its end makes
82% the utilization to freeze.

=========  ======  =====  =====  ====  ===  ===  =====
Pass       0       1      2      3     4    5    6-48
=========  ======  =====  =====  ====  ===  ===  =====
Violations 15,748  2,591  2,140  126   19   9    8
=========  ======  =====  =====  ====  ===  ===  =====

Its tree stage ended at -6.8 ps after repair (2,400 s, peak 1.6 GB). Its
final database, sign-off, the thresholds to be derived from its
violations (``make router_thresholds VARIANT=u82``) and its picture with
the violation markers are not recorded yet.

