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

==========  ======  =====  =====  ====  ====  ====  ====
Pass        0       1      2      3     4     5     6
==========  ======  =====  =====  ====  ====  ====  ====
Violations  15,001  2,180  1,696  50    6     6     0
==========  ======  =====  =====  ====  ====  ====  ====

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

The 82% continuation's detailed route fell to eight violations by its
sixth pass and held them, as the following table shows (passes 6 to 50
from its own reports every fifth pass).

==========  ======  =====  =====  ====  ===  ===  =====
Pass        0       1      2      3     4    5    6-50
==========  ======  =====  =====  ====  ===  ===  =====
Violations  15,748  2,591  2,140  126   19   9    8
==========  ======  =====  =====  ====  ===  ===  =====

All eight are metal spacing on M4, each between an SRAM and the
``rd_out[0]`` net of the SRAM stacked on it, at the four joints of each
macro column (x 18.75 and 93.96 um, y 23.76, 45.36, 66.96 and
88.56 um)::

    violation type: Metal Spacing
      srcs: inst:u_ni.u_rx.g_bank\[0\].u_sram.g_128x64.u_macro
            net:u_ni.u_rx.g_bank\[1\].u_sram.rdata\[0\]
      bbox = (18.7480, 23.7600) - (18.7720, 23.8080) on Layer M4

The cause is the floorplan, not the cell density. ``flow/macro_place.tcl``
stacks each column of five 21.6 um SRAMs with the room left in the core
height shared among the four joints and each macro snapped to the 0.27 um
rows. At 78% that gave joints of 0.816 um; at 82% the core is
108.54 um high, each joint's share is 0.135 um, and the row snap takes it
to zero, so the macros abut. ``rd_out[0]`` lies 0.048 um above its
macro's lower edge on M4, and the kit's M4 spacing table asks 0.072 um
between a wire and wide metal, which the neighbour's M4 obstruction is.
The global route at placement shows neither overflow nor a pin-access
GCell there, so these are violations that the congestion map does not
show.

82% is frozen as the utilization at which the stock flow leaves
detailed-route violations, with the RTL, constraints and flow settings
of commit 99cded3, which the 82% runs used and which have not changed
since.

6. Frozen baseline at 82%
=========================

The 82% continuation (``u82_baseline``, from the 82% variant's
``3_6_groute.odb``) ran its detailed route to the end of its schedule of
64 iterations (48 run, the rest skipped by the router, DRT-0200) with
the eight violations of section 5 (8,150 s on 7 threads, peak
14.7 GB) and its final stage in 304 s (2.4 GB). ``signoff run
signoff/noc_router.toml --only timing,layout,logic -D variant=u82 -D
final=u82_baseline`` in a fresh process gave the figures of the following
table (ns unless marked; TNS is the sum over the endpoints that miss).

=========================  ===========  ===========  ===========  ===========
Figure                     func, SS     func, FF     slow, SS     slow, FF
=========================  ===========  ===========  ===========  ===========
Setup WNS                  -0.1548      +0.4141      -0.0393      +1.0404
Setup TNS                  -6.814       0            -3.431       0
Hold WNS                   +0.0311      +0.0047      +0.0270      +0.0047
Hold TNS                   0            0            0            0
=========================  ===========  ===========  ===========  ===========

The other figures are given in the following table.

==============================  ==========================================
Figure                          u82_baseline
==============================  ==========================================
Router violations               8 (M4 metal spacing at the SRAM joints)
Cell area                       6,543.9 um2
Other classes                   clock slew 65.72 ps at 3 of 7,356 clock
                                pins (limit 60 ps, TT, both modes); every
                                other check of the three groups passed
                                (placement, size, structure, grid,
                                macros, equivalence, crossings,
                                electrical, parasitics, corners, RTL,
                                exceptions, constrained, SDC)
Sign-off time                   about 17 minutes
==============================  ==========================================

The worst func path at SS starts at the mesh input ``link_in_flit[260]``
and ends in input unit 3's buffer, as at 78%, but is 99 ps worse; the
slow mode's worst path is in the interface's receive side. The picture
``router_u82_baseline_violations.png`` shows the placement at the global
route, the eight violation markers (red) at the column joints, and the
tool's spots of that variant (orange), which section 7 of
``runs/router_relief.rst`` explains.

The thresholds derived from this baseline (``flow/thresholds.tcl``,
section 8.1 of the specification) are given in the following table.

====================  ==========  ==============================================
Threshold             Value       Note
====================  ==========  ==============================================
high_water,           none        no pair of 0.50 to 1.00 and 6 to 18 pins
pin_density                       marks any GCell holding one of the eight
                                  violations, which lie at macro pins on M4
channel_width_um      1.140       the floor of two GCells, since abutted
                                  macros leave no strip for the finder
guard_band_ns         0.2491      95th percentile of setup slack lost from
                                  placement to final at the 1,000 worst
                                  endpoints (619 lost slack)
====================  ==========  ==============================================

The growth g of the standard-cell area from the global route at
placement to the final database, which sets the tool's area cap
1%/(1+g) (specification 8.2), is 6,543.9 / 6,148.2 - 1 = 0.064, counted
without the SRAMs, end caps, taps and fillers, so the cap is 0.94%. The
growth after the global route stage, g_late, is zero: the cell area
counted the same way is 6,543.9 um2 in ``5_1_grt.odb``, ``5_2_route.odb``
and ``6_final.odb``, so the final look-ahead's area limit of
specification 8.2 is 3 - 2 g_late = 3.0%. The
pin-access pair stays at CI's provisional values. The
guard band is twelve times the provisional 0.02 ns, so a run with it
freezes far more cells than runs 2 and 3 did.
