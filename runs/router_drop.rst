==========================
Router netlist drop
==========================

1. Testbench
============

The drop's parameter set (``MESH_DEPTH`` 128, ``LOCAL_DEPTH`` 8) was run
through the router's testbench on commit 062c710 with this change, which
adds ``run.sh drop`` and ``make router_bench``. The testbench resets each
domain alone in mid-traffic as for the full set, and offers an access in
the first cycle after each reset. ``make router_bench`` gave the results
of ``doc/test_blocks.rst`` section 1.14: seven of eight runs pass, and
the drop with probes at the steady clocks fails::

    router_bench: drop, probes 1, clocks +ni_period_ns=2.6 +slow_period_ns=3.2
    BENCH FAIL: host got message 11451 again or after it was lost (time 44220000)
      also: host got message 11462 again or after it was lost (time 44274000)
      also: host got message 11565 again or after it was lost (time 44740000)
    router_bench: 1 of 8 runs failed

A copy of the testbench with prints (not committed) traced the three
messages. Their neighbour sent all three into port W's VC 3 between
36.67 and 37.01 us, after the core reset of 33.85 us. At 37.97 and
38.02 us the host received later messages of the same two sources (0
and 12), so the testbench counted the three lost within the reorder
window. They had not yet reached the interface when the interface reset
came at 43.54 us, and were delivered at 44.22 to 44.74 us, after the
reorder buffer had resynchronized on them. Both planted faults
(``drop_flit``, ``extra_credit``) fail on the drop as on the full set.

The runs were repeated with ``+verilator+seed+1`` to ``+verilator+seed+20``
as well (binaries of ``run.sh``, 168 runs of about 0.6 s each). Three
failed, two of them away from the committed seed:

======================  ==========  ======  ==================================================
Set and form            Clocks      Seed    First failure
======================  ==========  ======  ==================================================
drop, probes            steady      none    message 11451 delivered after it was counted lost
drop, probes            drifting    9       message 17051, sent with the first credit after a
                                            core reset, not delivered
full, ports only        drifting    12      message 11889 delivered after it was counted lost
======================  ==========  ======  ==================================================

So the same kind of failure reaches the full set, and the drop's deeper
buffers only make it likelier. Message 17051 (source 1, order 84) was the
first flit after the core reset of 65.81 us. Its head reached the
interface at 65.87 us, a later message of the same source was complete
first, and the reorder buffer skipped it within its window, as section
1.8 of the test-block specification allows, while the testbench demands
the first access after each reset. The committed runs keep the default
seed. Neither cause was fixed here, since both lie between the
specification's reset rules and the testbench's checks. Section 5
settles both.

2. Floorplans
=============

The drop was synthesized once (variant ``base``, 115 s, 404 MB): 47,968
cells, 8,237 flops and 12,906.3 um2 of Liberty area, of which 6,191.7 um2
is SRAM. The floorplan stage then ran at every utilization from 72% to
80% with the drop's plan and check, on commit 7bbc0ec with this change::

    python3 flow/stage.py --design noc_router_drop --variant dNN \
        --stages synth,floorplan --make-args "ROUTER_UTILIZATION=NN"

Each variant's synthesis was copied from ``base`` with its stamp, which
the stage script then found up to date. Each stage took about 200 s at
400 to 560 MB, most of it in the floorplan's own timing repair. The
figures are those of ``doc/test_blocks.rst`` section 1.16. Every SRAM
stood at its planned place, R0 or MY, and ``macro_place.tcl`` cut 12
strips along the core edges at every step. The rows before and after
each part of the stage, read from the stage's databases, are given in
the following table for 72% and 76%.

=================================  ===========  ===========
Rows, um2                          72%          76%
=================================  ===========  ===========
Core, 2_1_floorplan.odb            18,094.0     17,119.6
After the edge cuts, 2_2           17,049.8     16,075.4
After the halo rings, 2_3          9,222.1      8,247.7
=================================  ===========  ===========

The row check passed from 72% to 78%. At 79% and 80% the new floorplan
check stopped the stage on the pockets of ports W, E and S::

    d79  Error: pdn.tcl, 9 check_floorplan.tcl: right holds 0 pockets of at least 34.88 um,
         1 needed; bottom holds 0 pockets of at least 34.88 um, 1 needed; left holds 0
         pockets of at least 34.88 um, 1 needed

The first run at 76% placed the top row of banks on the row grid, 3.12 um
below the core's top edge. That is past the reach of the edge cut
(channel plus one site, 3.02 um), so the stage left four rows between the
banks and the edge, and the check found no shadow on the top edge at all
(one stretch of 131.00 um). The plan now stands those banks one channel
below the edge, and the rerun cut 12 strips instead of 11. The same
reach would not cut the strip above a full set's bank, whose height is
80 rows, so the full set's gaps stay at one channel there.

3. Ramp at placement
====================

The window's steps and the step above it were run through the global
route at placement on commit 84d32d3, side by side on six CPUs, from the
synthesis and floorplans of section 2::

    TMPDIR=/tmp NUM_CORES=6 taskset -c 9-14 \
        make router_drop_groute VARIANT=dNN FLOW_ARGS="ROUTER_UTILIZATION=NN"

At 78% the placer stopped in its first step::

    d78  [ERROR FLW-0024] Place density exceeds 1.0 (current PLACE_DENSITY_LB_ADDON =  0.10).

The other three placed and routed. Their figures are given in the
following table, from the stage logs, ``3_5_row_fill.rpt`` and
``3_6_groute_figures.txt`` (ideal clocks, global-route parasitics, func
mode). The utilization is the one that ORFS's ``report_design_area``
prints at the end of the floorplan stage and of the place stage. Pin
access is the stock ``pin_access`` step ahead of the global route.

=================================  ==============  ==============  ==============
Figure                             d75             d76             d77
=================================  ==============  ==============  ==============
Utilization, ORFS, floorplan       76%             77%             78%
Utilization, ORFS, placed          76%             78%             79%
Density lower bound / target       0.92 / 0.938    0.95 / 0.965    0.97 / 0.983
Target, timing-driven, last        0.978           0.985           0.991
Cells placed, um2                  6,877.6         6,889.1         6,872.8
Fill of free rows, estimate        86.7%           89.6%           91.8%
Placement violations               none            none            none
Instances                          52,477          52,595          52,394
Global-route overflow              0               0               0
Route usage                        22.66%          22.88%          23.26%
Usage M2 / M3 / M4                 40.8 / 42.5     41.3 / 42.6     40.6 / 41.7
                                   / 20.2%         / 19.9%         / 20.1%
Wirelength, um                     353,042         349,924         350,636
Pins in pin access (DRT-0078)      3,608           3,432           3,597
Pins left without access           0               0               0
Setup WNS, func SS, ps             -378.2          -351.7          -257.9
Setup TNS, func SS, ps             -128,450        -133,159        -120,190
Hold WNS, func FF, ps              -16.0           -16.0           -16.0
Place stage, s / MB                1,475 / 1,101   878 / 1,060     813 / 1,102
Global route at placement, s / MB  583 / 1,268     922 / 1,268     942 / 1,364
=================================  ==============  ==============  ==============

No SRAM pin was reported off the M4 tracks (DRT-0419) or without an
access point (DRT-0073), and ``macro_place.tcl`` found every signal pin
on a track. The tool's map then read each global route
(``make router_drop_relief_config``, then ``bin/congrelief analyze`` with
the full set's ``relief_run.cfg``, 2.5 to 2.8 minutes and 2.9 to 3.0 GB
each). Its figures are given in the following table.

===============================  ==========  ==========  ==========
Analysis                         d75         d76         d77
===============================  ==========  ==========  ==========
Pin-access hot spots             79          55          99
GCells in them                   88          57          110
Peak usage ratio on M2 and M3    1.000       1.000       1.000
Most pins in one GCell           20          21          20
Spots charged to a channel       0           0           0
Spots led by ``u_ni/u_rx``       27          18          30
===============================  ==========  ==========  ==========

The 73% full router had 42 such spots and none overflowed, as here. The
setup at the slow corner misses by 258 to 378 ps before the tree, against
214 to 362 ps on the full set at 75% to 82%
(``runs/router_floorplan.rst`` section 3). The placement of 76% is shown
below, drawn with ``runs/picture.tcl`` and ``runs/picture.py`` from its
``3_place.odb`` (``runs/router_drop_d76_place.png``): the SRAMs in grey
with their pin edges in yellow, the cells in blue and the pins in green.
Each port's pins stand on its own stretch, port N's between its two
banks at the top, port S's between the south-west bank and its stack,
and the host's in the 10 um gap between port S's stack and the
interface's.

.. image:: router_drop_d76_place.png

4. Not run
==========

No step went on to the clock tree or a detailed route. Each step of the
window, 75% to 77%, needs the tree stage, the global route stage with its
repair (3,463 to 3,922 s on the full set) and then a detailed route,
which on the full set took 1,786 s at 16.4 GB and, in the hand-moved
probe, 19.3 GB (``runs/router_floorplan.rst`` sections 7 and 8). The
drop has 10% more instances at placement (52,595 against 47,713 at
76%), so each of its detailed routes is expected at 17 to 27 GB, the
router's budget for a route, one at a time. The step below the window (74%) was
floorplanned only, and the testbench was not run on a netlist of the
drop.

5. Testbench failures settled
=============================

The failures of section 1, and those that a longer sweep found, were
traced with a print copy of the testbench (not committed) and settled on
commits f72a087 (design, specification 1.8 and testbench), d0d45b3 and
836014a (testbench). Seeds were swept with the binaries of ``run.sh``,
four at a time. On the commit before them (be17798), seeds 1 to 100 in
all twelve forms (three sets, with and without probes, drifting and
steady clocks) failed 24 of 1,200 runs, in the four kinds of the
following table.

==============================================  =====  ==============  ==========
First failure                                   Runs   Cause           Commit
==============================================  =====  ==============  ==========
message delivered after it was counted lost     13     open in 1.8     f72a087
message lost below k - ``WINDOW`` + 1           9      1.8 wrong       f72a087
first access after a core reset not delivered   1      testbench       f72a087
host message never arrived                      1      testbench       d0d45b3
==============================================  =====  ==============  ==========

*Delivered after it was counted lost.* The reorder buffer resynchronized
a source on the first head after a reset, whatever its number. The print
copy showed the committed run's source 0 after its core reset at
33.85 us::

    37.959 us  start src 0 seq 41, skip 2, expected 39    (39 and 40 skipped)
    43.096 us  head  src 0 seq 39, expected 43, stale     (dropped)
    43.541 us  interface reset
    44.152 us  head  src 0 seq 40, not synchronized, expected 43
    44.220 us  host gets seq 40 (message 11451)

Section 1.8 did not say whether the expected number, which a reset of
one domain keeps, still makes such a head stale. A block owner expects a
source's order to hold across resets, so 1.8 now says that a head below
the expected number e stays stale and never resynchronizes its source,
and ``ni_rx.sv`` compares every head with e. The testbench needed no
change for it. The change is in the RTL of every set, so the synthesis
stamps of the full set, the reduced set and the drop change with it. A
generic Yosys synthesis of ``ni_rx`` alone with the full set's
parameters gave 7,094 cells before and 7,078 after.

*Lost below k - WINDOW + 1.* The testbench's sources keep at most
``WINDOW`` messages outstanding and count a message lost in a reset as
no longer outstanding, so the first head after the reset can lie
``WINDOW`` or more above e. In the drop at the steady clocks, seed 25,
source 3 had e = 59, message 62 in the interface when it was reset, and
59 to 61 still in the router. Its
next message, 63, arrived first after the reset, and 59 to 61 were stale
when they came. No buffer of ``WINDOW`` slots can take 59 and 63
together, so 1.8's range could not hold. It now runs from e to
k + ``WINDOW`` - 1, and the testbench allows a loss from the first
message that the host had not received at the reset.

*First access.* In the drop at the drifting clocks, seed 9, source 1's
message 84 was the first flit after the core reset, and 85 followed on
another VC. The router's local output sent 85's head first, the buffer
resynchronized on 85, and 84 was dropped as stale (not skipped, as
section 1 had it), which 1.8 allows. The testbench
demanded its delivery, and section 1.14's list said so too. The list
now excepts a loss that 1.8 allows, and the testbench follows it.

*Never arrived.* In the drop without probes at the steady clocks, seed
99, the testbench asserted ``rst_core_n`` (0.3 ns after a slow-clock
edge) on a ``clk_ni`` edge, at which the interface took the first beat of
host message 16664. The design dropped the message as 1.8 says, but the
testbench had settled the host's message at the reset, before it saw
the beat. It now cuts the message for a beat taken on that edge, and
fails a host transfer on any later edge of the core reset, which section
1.14's list asks for and which only the probes had checked.

The changes of f72a087 and the edge rule of d0d45b3 were then swept on
seeds 101 to 300, and four more runs failed. Each failed on be17798 as
well, and each cause lay in the testbench:

* full set without probes, steady clocks, seed 225: a chunk of a host
  message to the node itself was complete in the host queue when a core
  reset cut the next chunk. 1.8 keeps it, but the testbench counted
  every chunk of the cut message lost. It now holds a chunk taken whole
  as it holds earlier messages (d0d45b3).
* drop with probes, steady clocks, seed 228: port W's neighbour began a
  back-pressure spell during the first drain and held 33 flits of VC 0
  through it, so the credit check after the drain failed. No spell now
  starts during a drain, which 1.14 calls full (836014a).
* reduced set without probes, seeds 207 (drifting) and 248 (steady): a
  spell held a first access back for more than the 3,000 cycles to the
  next reset. The next reset now waits for it, at most 6,000 router
  cycles (836014a). A print copy found no wait in 200 checks of the drop
  and the reduced set at seeds 1 to 20.

The results before and after are given in the following table. Every
figure after is from 836014a, and ``make router_bench_seeds`` repeats the
second row.

==================================  ======  ======  ======================  =====
Runs                                Forms   Runs    Failed on be17798       After
==================================  ======  ======  ======================  =====
``make router_bench``               8       8       1                       0
seeds 1 to 20, full set and drop    8       160     2                       0
seeds 1 to 100                      12      1,200   24                      0
seeds 101 to 300                    12      2,400   not run, 4 known        0
seeds 301 to 1,000, full and drop   8       5,600   not run                 0
==================================  ======  ======  ======================  =====

Each change was seen to catch a fault. The testbench of 836014a failed
18 of the 1,200 runs of seeds 1 to 100 on be17798's RTL, all of them a
message delivered after it was counted lost, among them the drop with
probes at the steady clocks, seed 9. Its eight runs of ``make
router_bench`` all passed on that RTL, since the changed stimulus no
longer meets the case at the default seed. A recovery range twice
``WINDOW`` long in ``ni_rx.sv`` failed 40 of 40 runs of seeds 1 to 20 on
the drop and on the full set. An interface reset that leaves out
``rst_core_n`` failed the reduced set without probes on the new check of
the host port. ``drop_flit`` and ``extra_credit`` still fail on the full
set and on the drop, and CI's three short runs pass (reduced set with and
without probes, 11 s and 10 s, the drop with probes, 15 s).

The testbench was not run on a netlist of any set, and no flow was run
from synthesis with the changed ``ni_rx.sv``, whose stamps no longer
match the builds kept so far.

6. Tree stage started and stopped
=================================

The ramp steps 75%, 76% and 77% ran again through the global route at
placement on commit be17798, side by side with three cores each and at
low priority beside the router's relief run, and each then started its
tree stage (``flow/stage.py --stages seed,cts,grt``). All three global
routes at placement ended within 38 minutes. The tree stage's timing
repair was still running after about 45 minutes, at 75% near iteration
240 with setup WNS -113 ps and TNS -14.0 ns. The interface RTL had
changed in the meantime (section 5), which makes these databases stale,
so the three runs were stopped to give their cores to the relief run,
and their figures are not used. No tree stage, global route after the
tree or detailed route of the drop has ended, and none of its steps has
a measured route peak.

7. Placement on the repaired RTL
================================

The router RTL and the drop's SDC changed again (commits ea3a000 to
a4e2ae5: a cut message's destination, the mesh VC's stream rate, the
reorder buffer's give-up rule, resets seen through each domain's own
clock, and the typical-only derate on ``fakeram_256x64``). The drop was
synthesized on commit 5db9b98 (variant ``base``, 163 s, 49,189 cells,
``doc/test_blocks.rst`` section 1.10), and the three steps ran through the
global route at placement side by side with three cores each, beside the
router's layout and testbench builds. They gave the figures of the
following table.

=====  ===========  ===========  ==================  ========  =========
Step   Fill, est.   Fill, est.   Placer's target     Overflow  Placement
       floorplan    placement    density (timing)              and route
=====  ===========  ===========  ==================  ========  =========
75%    86.0%        88.3%        0.911 (0.963)       0         37 min
76%    88.4%        90.4%        0.938 (0.992)       0         37 min
77%    90.7%        92.9%        0.956 (1.012)       0         38 min
=====  ===========  ===========  ==================  ========  =========

Every step placed without a violation and none overflowed, as on the
earlier RTL. No tree stage or later stage ran, since its route would have
no measured peak on this machine and would run alone, ahead of the
router's two routes, so the ramp is still not frozen.

8. Placement on the stored count
================================

The mesh buffer's stored count changed in commit ceafda5 (the arriving
flit selects between two sums, ``runs/router_repairs.rst`` section 5), so
the drop was synthesized again: 50,900 cells and 13,225 um2, against
50,516 and 13,211 um2 on 5c2c344 (``doc/test_blocks.rst`` section 1.10).
The three steps ran through the global route at placement side by side,
three cores each at the lowest priority, beside the router's layout::

    TMPDIR=/tmp NUM_CORES=3 nice -n 19 make router_drop_groute VARIANT=dNN FLOW_ARGS="ROUTER_UTILIZATION=NN"

The figures are given in the following table, from ``2_4_row_fill.rpt``,
``3_5_row_fill.rpt``, ``3_6_groute_figures.txt`` (ideal clocks,
global-route parasitics, func mode) and the stamps.

=================================  ==============  ==============  ==============
Figure                             d75             d76             d77
=================================  ==============  ==============  ==============
Fill, estimate, floorplan          86.0%           88.2%           90.5%
Fill, estimate, placement          85.6%           87.6%           90.0%
Instances                          54,149          53,969          54,042
Global-route overflow              0               0               0
Route usage                        22.89%          23.19%          23.61%
Setup WNS, func SS, ps             -68.5           -60.9           -82.1
Setup TNS, func SS, ps             -6,181          -1,156          -2,843
Hold WNS, func FF, ps              -7.1            -6.5            -6.2
Place stage, s / MB                968 / 1,119     908 / 1,114     876 / 1,117
Global route at placement, s / MB  1,232 / 1,287   1,261 / 1,288   1,287 / 1,374
=================================  ==============  ==============  ==============

The setup slack at placement is 0.18 to 0.32 ns better than on 5db9b98
(section 7), where the reorder buffer's window check still ran in front of
source selection. Every step placed and routed without overflow.

Each step then ran its tree stage and the route stage's global route
(``flow/stage.py --stages seed,cts,grt``, three cores each at the lowest
priority). The tree stages ended at +0.433 ps (d75), -0.039 ps (d76)
and -6.758 ps (d77) after 1,246 s, 1,392 s and 3,567 s at 1.5 to 1.6
GB. The route stage's repair then began
far below the router's (-145.3 ps on ceafda5), on the mesh buffers'
write slots and stored counts, and why was not read::

    d75        0* | ... | -481.950 |   -10499.2 |   -52534.5 |    847 | u_router.g_mesh_in\[0\].u_input.g_sram.u_buffer.wr_slot\[12\]...
    d76        0* | ... | -816.973 |  -100245.2 |   -92924.5 |    876 | u_router.g_mesh_in\[1\].u_input.g_sram.u_buffer.stored\[30\]...

d77 began at -955.441 ps on 972 endpoints. The three repairs were
stopped at 19:51 so that the router's detailed route had the machine,
d75 at -46.9 ps after 170 iterations, d76 at -305.3 ps after 330 and d77
at -399.2 ps after 130. No route stage of the drop has ended, and its
tree stages are kept in the stamps.

No detailed route of the drop ran, since a route without a measured peak
runs alone and would have held the router's.

9. SRAM clocks ahead of the registers
=====================================

The tree stage of d76 (section 8) closed its setup repair at -0.039 ps,
but the global route of its database timed at -826.6 ps before the
route stage's repair. The damage was
done by the detailed placement that ``flow/post_cts.tcl`` runs after the
repair. The repair had added 3,456 hold buffers (``BUFx2``, counted in
``4_cts.odb``, since RSZ-0032 printed 582), and legalizing them moved
cells by up to 39.5 um and raised the HPWL by 19%. Between the
databases before and after the repair, 989 cells moved more than 5 um,
345 of them nearest bank E 1, 309 nearest bank N 0 and 157 nearest bank
S 0. Port E's stored count stands just below bank E 1, at (130 to 133,
82 to 85) um. Its half adders (``HAxp5``, which the repair may not size)
stayed in place, while the five inverters between them moved 22 to 29
um, so its path through ``stored_added[30]`` grew from 953 ps at
placement (ideal clocks) to 2,518 ps.

The hold buffers stood at the SRAM inputs. Before the repair, every
``wd_in`` pin of the mesh banks and most of their ``addr_in`` pins were
short of hold at the fast corner, by up to 94.4 ps. Every SRAM input
has a 50 ps hold time, and with the 10 ps uncertainty and the 10 ps
margin a path from a link input or a flop (about 70 ps) falls short
however the clocks stand. ``post_cts.tcl`` made it worse, because it hung
each SRAM clock pin on the nearest leaf net. The pin's 25 fF and the
wire to it, up to 26.2 um, made the SRAM and that leaf's registers late,
so the mesh banks were clocked 10 to 63 ps behind the registers' mean at
the fast corner (bank E 0 the latest). Their outputs take 218 ps from
the clock and their read paths had 870 to 1,090 ps of setup slack, while
their inputs had 43 to 312 ps.

Each SRAM clock pin now gets a clock buffer of its own at the pin, driven
from the net two levels above its nearest leaf buffer, so that the SRAM
is clocked about one buffer stage ahead of the registers. The repair
keeps its stock settings and the same margins. The SRAM clock arrivals
against the registers' mean, taken with the sign-off script's measure
before the repair, are given in the following table.

===========================  ======================  ======================
SRAM clock minus mean, ps    Fast corner             Slow corner
===========================  ======================  ======================
Mesh banks, on a leaf net    +10 to +63              +16 to +74
Mesh banks, own buffer       -23 to +8               -41 to -5
Interface banks, leaf net    -16 to 0                -13 to 0
Interface banks, own buffer  -51 to -48              -71 to -70
===========================  ======================  ======================

The tree stage of d76 ran again on this change from the same
``3_6_groute.odb`` (``flow/stage.py --stages seed,cts``, 1,480 s, 1,572
MB), and a probe loaded each ``4_cts.odb``, ran the stock pin access and
global route and timed it with global-route parasitics, as the route
stage does before its repair. The figures before (the run of section 8)
and after are given in the following table. The trial that repeated the
old join from the same seed gave the figures of the first column to the
last digit.

============================================  ============  ============
Drop, d76                                     Leaf net      Own buffer
============================================  ============  ============
Hold before repair, WNS, ps                   -94.4         -47.3
Hold before repair, TNS, ps                   -35,127       -17,245
Setup before repair, WNS, ps (endpoints)      -63.1 (44)    -49.4 (65)
Hold buffers in ``4_cts.odb``                 3,456         1,483
Area added by the hold repair                 1.8%          0.8%
Setup at the end of the repair, WNS, ps       -0.039        +0.449
Post-repair legalization, total, um           45,253        10,741
Post-repair legalization, max, um             39.5          23.7
HPWL over it                                  +19%          +4%
``4_cts.odb``, setup WNS, ps                  -613.2        -63.7
``4_cts.odb``, setup TNS, ps                  -60,272       -784
``4_cts.odb``, hold WNS, ps                   +10.06        +7.29
``4_cts.odb``, ``stored_added[30]`` path, ps  2,517.8       1,602.8
Global route, usage                           28.80%        25.43%
Global route, setup WNS, ps                   -826.6        -114.6
Global route, setup TNS, ps                   -101,776      -13,246
Global route, hold WNS, ps                    -3.3          +4.4
Global route, ``stored_added[30]`` path, ps   2,732.5       1,657.5
============================================  ============  ============

The stored count now passes at the global route with 219.7 ps to spare,
and nothing of port E's mesh buffer is among the worst paths. The worst
path is port N's write slot (``g_mesh_in[0]...wr_slot[19]``, -114.6 ps).
The route stage's repair was not run on the new database, so where it
ends is not known. The stored count's structure was not changed: its
ripple of ``HAxp5`` cells has 582 ps of slack at placement and 220 ps at
the global route once its cells stay where placement put them.

A third level was tried from the same seed (a probe of the same steps,
not kept). It clocked the mesh banks 20 to 65 ps ahead at the fast corner
and 49 to 103 ps at the slow one, and bought little hold (TNS -15,148 ps
against -17,245 ps) for much setup (-69.0 ps and -4,369 ps before the
repair, against -49.4 ps and -727 ps), since the same lead counts about
1.7 times over at the slow corner. Its setup repair was still at -7.6 ps on
247 endpoints after 240 iterations, where the second level's had ended
at +0.449 ps after 108, and it was stopped there, so its hold buffers and
legalization were not measured.

The router shares ``post_cts.tcl``, so its tree stage at 73% ran again
from the ``3_6_groute.odb`` of its third layout, with the same probe. Its
figures are given in the following table, before from that layout's run.
The probe's global-route figures before match the start of that run's
route-stage repair (-145.268 ps).

============================================  ============  ============
Router, u73                                   Leaf net      Own buffer
============================================  ============  ============
Setup before repair, WNS, ps (endpoints)      -166.3 (30)   -179.5 (33)
Hold buffers in ``4_cts.odb``                 2,540         1,101
Area added by the hold repair                 1.8%          0.8%
Setup at the end of the repair, WNS, ps       -14.548       -13.378
Post-repair legalization, total, um           31,201        12,753
Post-repair legalization, max, um             27.8          23.8
HPWL over it                                  +13%          +6%
``4_cts.odb``, setup WNS, ps                  -109.3        -51.8
``4_cts.odb``, setup TNS, ps                  -8,514        -3,865
``4_cts.odb``, hold WNS, ps                   +9.33         +8.99
Global route, usage                           28.35%        26.52%
Global route, setup WNS, ps                   -145.3        -112.2
Global route, setup TNS, ps                   -21,211       -14,502
Global route, hold WNS, ps                    +0.08         +1.27
============================================  ============  ============

Not run: the route stage's repair, the detailed route and sign-off on
either block, and the steps d75 and d77 of the drop. The hold figures
above are the flow's own at the fast corner with placement or global-
route parasitics, not sign-off's. The scratchpad does not use
``pre_cts.tcl`` and is not affected.

10. Tree stages of the ramp on the SRAM clock buffers
=====================================================

The tree stages of 75%, 76% and 77% ran again in the kept build folder on
6c49198, from the global routes of section 8 (``flow/stage.py --stages
seed,cts,grt`` at low priority, beside the router's runs and a CI run,
load 30 to 55 on 15 cores). Their figures are given in the following
table.

=========  =============  ============  ============  ==========
Step       Setup at end   Hold buffers  HPWL over     Time
           of repair      (RSZ-0032)    legalization
=========  =============  ============  ============  ==========
d75        +0.223 ps      790           +2%           3,540 s
d76        +0.449 ps      1,483         +4%           3,705 s
d77        -1.646 ps      1,173         +7%           6,280 s
=========  =============  ============  ============  ==========

d76 gives the same repair end, hold buffers and HPWL change as the tree
stage of section 9. The route stages' repairs began at -104.9 ps (d75,
465 endpoints) and -114.6 ps (d76, 494 endpoints), against -482 and -817
ps on the leaf-net hookup (section 8), and d76's stood at -46.2 ps after
60 iterations. The route stages were stopped at the end of the session,
so none has ended on the new tree stages.

The route stages were started again on 64f3c93 from the stamped tree
stages, at low priority beside the router's detailed routes and the
scratchpad's runs, with three threads each. About 5 h 20 min in, their
repairs stood at iteration 160 (d75, -47.5 ps), 200 (d76, -30.5 ps) and
690 (d77, -35.2 ps), on 465, 494 and 690 endpoints, and they were
stopped at the end of the session. None has ended.

11. Route stage of 76%
======================

The route stages of 75%, 76% and 77% were started again on 41779b1, whose
drop flow is that of 64f3c93, from the stamped tree stages, this time at normal priority with
three or four threads each. Pin access, which had taken 7,995 to 8,946 s
at low priority beside loads of 30 to 55, took 870 to 1,419 s, and the
global route 16 to 19 s against 262 to 299 s, so the earlier route stages
had been starved rather than slow. Their figures are given in the
following table.

=========  ===============  ============================  ==================
Step       Repair began     Last row of the repair        Result
=========  ===============  ============================  ==================
d75        -104.9 ps, 465   iteration 140, -47.5 ps       stopped after 2 h
           endpoints
d76        -114.6 ps, 494   iteration 911, -26.2 ps,      ended, 13,501 s
           endpoints        TNS -0.137 ns, 16 endpoints
d77        -372.9 ps, 690   iteration 630, -35.2 ps       stopped after 2 h
           endpoints
=========  ===============  ============================  ==================

d75 and d77 were stopped to give the machine to the router's relief run
and the scratchpad. d76's repair took 12,097 s, inserted 88 buffers,
resized 96 cells, swapped pins on 89 and inserted 17 hold buffers, and
ended with setup at -26.2 ps on 16 endpoints by the global-route
estimate, against -67.6 ps at sign-off for the router's baseline at 73%.
The stage left no antenna violation and is stamped, so d76's detailed
route can start from it. No detailed route of the drop has run, since
its peak memory is not measured and ``flow/stage.py`` runs it alone.

The repair's rate was read on probes of d75's and the router's tree-stage
databases, global-routed without pin access, at two threads. Every
failing path is inside ``clk_core``. At the start of the repair d75 had
505 failing endpoints, 220 of them the crossbar's output registers, which
pass on the router: the switch allocator's select reaches its buffer tree
after 16 cells on the drop and 11 on the router, about 290 ps later, which
is in the drop's netlist rather than its placement. Another 177 are SRAM
write data inputs fed from the mesh buffer's ``fetch_valid`` through 21
cells. The repair stuck on the credit and switch allocation logic, at
-47.5 ps on d75 from iteration 110 to 190 while the end TNS fell. Each
endpoint attempt cost about one full timing update, 37 s an iteration on
d75 even unstarved against 3.8 s on the router, because clock
reconvergence pessimism removal keeps clock data for each register
(69,604 tags and 33,380 clock infos on d75, against 2,892 and 20 without
it). A first setup pass with that removal off, followed by the stock
repair, brought d75 to -23.2 ps on 20 endpoints in 898 s of first pass
in a probe, but on the router its stock pass then stood at -37.1 ps when
the probe's time limit stopped it, against the stock stage's -39.746 ps,
so it is not shown to be no worse and was not adopted (known issue 92).
