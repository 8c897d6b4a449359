==============================================
Router at 73% on the repaired RTL
==============================================

1. Run
======

The router's RTL was repaired in commits ea3a000 to 5db9b98: a cut host
message keeps its destination, a mesh VC streams one flit per cycle, the
reorder buffer gives up a number below a waiting head after a reset, and
each reset reaches running logic only through its own clock. The baseline
and no-edit parts of ``make router_release ROUTER_FREEZE=73`` then ran on
commit 5db9b98 by the same commands as ``flow/release.sh``, with
``NUM_CORES=6``, beside the scratchpad's ramp, the drop's placements and
a CI run (load 9 to 21 on 15 cores). The relief run was left out, since
its look-ahead waits for the baseline's final stage.

2. Results
==========

Synthesis gave 44,737 cells (``doc/test_blocks.rst`` section 1.10), and the
global route at placement ended in 28 minutes with no overflow. The
floorplan stage estimated a final fill of 85.1% and placement 87.0%
(``runs/router_u73_repairs_place.png``, SRAMs grey with their pin edges).
The tree stage's timing repair started from a far worse setup slack than
release 1.0's block, on 835 endpoints, as its log shows::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
         0*   |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1183.363 |  -200625.4 |  -245664.0 |    835 | u_ni.u_rx.expected\[4\]...
       355*   |       1 |      71 |       39 |      8 |    42 |    +0.1% |  -955.947 |  -123518.7 |  -207882.3 |    835 | u_ni.u_rx.expected\[112\]...

Every worst endpoint is an expected number of the reorder buffer, in the
``clk_ni`` domain (2,600 ps). At placement the worst path runs from the
read side of ``u_fifo_to_ni`` through the head's window arithmetic (two
chains of full adders), the source's block, the readiness of every source,
the source arbiter and the start of a delivery to ``grant_seq + 1``, and
arrives at 3,576 ps against a required 2,566 ps (slack -1,010 ps, and
-1,141 ps from the FIFO's read pointer).

3. Cause and fix
================

The give-up rule after a reset (commit 991723b) blocks a source only when
its head is stored in the same cycle (``take``) instead of whenever a head
from it is at the front of the FIFO, so that a waiting head no longer
stops a complete message of its own source. ``take`` depends on the head's
window check against the expected number, which put that check in front
of source selection and the expected numbers' update. The testbench
and the directed tests do not time paths, and the repairs were timed after
synthesis only for the mesh buffer's pop (known issue 78), so the path was
first seen here. Both runs were stopped by hand in their tree stage, after
30 minutes, and no figure of them judges a bar.

The interface was then restructured (commit 90d0919). Each flit moves
from the FIFO into a one-flit front register, whose window check is
worked out a cycle ahead, a head is stored only when that check and the
current one agree, and each source's next number is worked out ahead of
the arbiter. The stock synthesis timed with OpenSTA at SS without
parasitics gives the worst ``clk_ni`` paths of the following table.

=========================  ==========================  ===========  ==========
RTL                        Worst ``clk_ni`` path        Arrival      Slack
=========================  ==========================  ===========  ==========
d1729c4, before repairs    FIFO read pointer to an     3,255.4 ps   -724.0 ps
                           expected number
5db9b98                    the same                    4,297.5 ps   -1,761.7 ps
5c2c344, front register    ``host_tx_valid`` (input    1,867.9 ps   +668.0 ps
                           delay 1,040 ps) to a
                           transmit credit
=========================  ==========================  ===========  ==========

4. Second run, on the front register
====================================

The same two runs started again on commit 5c2c344 at 13:09, beside a CI
run. Synthesis gave 45,909 cells, and the global route at placement ended
in 31 minutes with no overflow. The tree stage's setup repair then began
at -41.968 ps on 14 endpoints, none in the interface, and ended at
-8.961 ps on one::

       0*   |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -41.968 |    -1250.8 |     -242.0 |     14 | u_router.g_mesh_out\[3\].u_output.credit\[13\]...
    final   |       0 |       9 |        7 |      0 |     5 |    +0.0% |   -8.961 |      -24.2 |       -9.0 |      1 | u_router.g_mesh_out\[3\].u_output.credit\[13\]...

Its hold repair followed on 1,337 endpoints, and the tree stage took 11
minutes. The route stage's global route ended with no overflow, and its
setup repair began at -424.9 ps on 694 endpoints and stood at -185.0 ps
(TNS -19.5 ns) after 270 iterations::

       0*   |       0 |       0 |        0 |      0 |     0 |    +0.0% | -424.901 |   -53486.1 |   -56200.5 |    694 | u_router.g_mesh_in\[1\].u_input.g_sram.u_buffer.stored\[6\]...
     270*   |      13 |     131 |       53 |      2 |    61 |    +0.1% | -185.041 |   -19458.1 |   -11722.4 |    694 | u_router.g_mesh_in\[1\].u_input.g_sram.u_buffer.stored\[6\]...

The worst path at the tree stage's database, with placement parasitics,
runs from a link input (640 ps of input budget) through the flit's VC
decode and the bank choice into ``in_direct`` and then through the stored
count's adder to ``stored[6]`` of a mesh buffer (slack -333.1 ps). Both
runs were stopped at 14:24 so that the session ended with no run in
flight, and the baseline was taken up again from its stamps in the next
session. Its repair then ran 5,923 s and ended 111 ps short of release
1.0's -74.3 ps, with the same worst endpoint::

     final    |      19 |     324 |      195 |      5 |   235 |    +0.2% | -185.041 |   -11366.2 |    -1664.6 |     45 | u_router.g_mesh_in\[1\].u_input.g_sram.u_buffer.stored\[6\]...

5. Stored count
===============

The mesh buffer's RTL was synthesized alone at each version with the
stock ORFS synthesis and timed with OpenSTA at SS, 1,600 ps, ideal clocks
and no wires. The worst path into a stored count is given in the
following table.

==================================  ===========  ========  ====================
RTL                                 Arrival      Slack     Worst ``clk_core``
==================================  ===========  ========  ====================
e8e68fc, release 1.0                1,412.7 ps   +123.0    (not read)
5c2c344, streaming read             1,557.8 ps   -22.1     -85.6 ps (a credit)
ceafda5, select between two sums    1,191.8 ps   +343.9    +4.5 ps (a credit)
==================================  ===========  ========  ====================

The streaming read of item 5 made the bank choice later, because the read
VC now depends on the pop request as well as the round robin, and
``in_direct`` then ran through a six-stage ripple of half adders to the
count's top bit. In ceafda5 the count takes ``stored + skid - fetch`` and
that sum plus one, both from registers, and ``in_direct`` only selects
between them. A plain mux gave +20.9 ps and an and-or select +5.6 ps,
since synthesis folded either back into an adder with ``in_direct`` as
its carry, so both sums carry ``keep``. The full set grows by 493 cells
and 54.6 um2. Yosys's ``equiv_make``, ``equiv_simple -seq 2`` and
``equiv_induct`` proved the module equal to its previous version at the
full set's depth (1,268 equivalence cells) and the drop's (1,285), with
the SRAM as a black box, and a copy whose increment was two left 28
unproven. The directed tests (full and drop) and ``make
router_bench_seeds`` passed on ceafda5.

6. Third run, on the stored count
=================================

``make router_release ROUTER_FREEZE=73`` ran on ceafda5 from 17:01,
beside the drop's placements and the scratchpad's global routes at low
priority (load 14 to 26 on 15 cores). Its relief step was stopped while it
waited for the baseline, and the no-edit run was stopped in its tree
stage, since neither could end inside the session. The earlier
baseline's detailed route on 5c2c344 was stopped after 75 minutes, at its
third iteration with 3,234 violations, to free the machine, so no
figure of that run goes beyond its route stage's global route.

Synthesis gave 46,402 cells, and the global route at placement ended with
no overflow (usage 23.89%, estimated final fill 84.5%, setup WNS -150.9
ps at placement). The stage times and peaks come from the stamps, and
the repairs' course is given in the following table beside the two
earlier runs.

======================  ================  ================  ================
Figure                  e8e68fc,          5c2c344           ceafda5
                        release 1.0
======================  ================  ================  ================
Tree repair, start      (not read)        -41.968 ps, 14    -166.339 ps, 30
Tree repair, end        (not read)        -8.961 ps, 1      -14.548 ps, 2
Route stage, start      (not read)        -424.9 ps, 694    -145.3 ps, 423
Route stage, end        -74.3 ps          -185.0 ps, 45     -37.5 ps, 16
Route stage repair      about 34 min      5,923 s           3,873 s
======================  ================  ================  ================

On ceafda5 the tree stage took 29 min 39 s at 1.5 GB and the route stage
1 h 22 min at 2.1 GB. Its repair ended on a mesh output's credit count::

     final    |       8 |     123 |      121 |      1 |   135 |    +0.1% |  -37.518 |    -2255.5 |     -261.0 |     16 | u_router.g_mesh_out\[0\].u_output.credit\[6\]...

Its detailed route began at 19:24 and ran alone, since no route of this
design has a measured peak on the machine. Its first two iterations left
18,693 and 3,426 violations, at a peak of 15.3 GB, and it was stopped at
20:16, in its third iteration, so that the session ended with no run in
flight. The stamps keep the tree and route stages for a later start.

The placement is shown below with the 80 pin-access hot spots that
``bin/congrelief analyze`` finds with ``flow/noc_router/relief_run.cfg``
on its global route (none overflows), drawn with ``runs/picture.tcl`` and
``runs/picture.py`` (``runs/router_u73_stored_count_spots.png``, SRAMs
grey with their pin edges yellow, cells blue, spots orange). Release
1.0's placement had 55.

.. image:: router_u73_stored_count_spots.png

7. Third run, detailed route and sign-off
=========================================

The release target was started again on f794b46 (the RTL of ceafda5)
with ``NUM_CORES=12``, ``RELIEF_CFG=relief_run_nola.cfg`` and
``RELIEF_ARGS="-lookahead 0"``, so that the relief step began at once
beside the other two runs instead of waiting for the baseline's final
stage. It resumed the baseline from its tree and route stamps. The
detailed route ran alone, since the design had no measured peak, and
took 6,244 s. Its passes are given in the following table.

==========  ==========  ===========  ==========
Pass        Violations  Time         Peak
==========  ==========  ===========  ==========
0           18,693      23 min 52 s  15.8 GB
1           3,426       25 min 34 s  17.3 GB
2           2,822       21 min 16 s  17.4 GB
3           55          11 min 21 s  17.4 GB
4 and 5     12, 12      about 2 min  17.4 GB
6           0           10 min 52 s  23.8 GB
==========  ==========  ===========  ==========

The peak of 23.8 GB came in the last pass, on the stubborn tiles, so two
routes of this design no longer fit the route budget of 40 GB together.
The final stage took 510 s at 2.3 GB.

Sign-off ran in a fresh process with ``--only
timing,layout,logic,decks``. Nineteen checks passed, among them DRC
(none), routing, LVS, equivalence, parasitics, electrical, power and IR
drop (0.67%). Setup in the func mode and the crossings failed. The
baseline's figures are given in the following table beside release
1.0's baseline (``runs/router_release3.rst``).

=============================  ================  =====================
Figure                         Release 1.0       ceafda5, baseline
=============================  ================  =====================
Setup WNS, func SS             -155.2 ps         -97.4 ps
Setup TNS, func SS             -9.278 ns         -3.485 ns (156 of
                                                 8,174 endpoints)
Setup WNS, slow SS             -61.2 ps          +242.3 ps
Hold WNS, FF                   -8.4 ps           +6.5 ps
Detailed-route violations      0                 0
Cell area                      6,626.1 um2       6,930.1 um2
=============================  ================  =====================

The worst setup path runs between two bits of a mesh output's credit
count (``g_mesh_out[0].u_output.credit[5]`` to ``credit[6]``), the
endpoint on which the route stage's repair had ended. The crossing check
failed on three items, because the limits still described the reset
controller from before the reset repairs. The second flop of three
synchronizers is cleared from ``link_up`` or ``link_rst_n``, and three
stages of the new reset controller are not plain chains. Commit 1a3e251
names the clears under ``gated_by`` and lists the three stages with
their reasons, which sign-off prints as not verified (README known issue
87). ``signoff run --only crossings`` on the same layout then passed 12
of 12 items.

The no-edit run matched the baseline to the last digit through its route
stage (-37.518 ps on 16 endpoints) and in its detailed route's first
pass (18,693 violations). The relief step ran 7,139 s with 44 trials
and kept 11 paddings (C11, C15, C25, C29 to C31 and C39 to C42, C44),
with no pin swap or buffer edit, and the spots' setup WNS in the func
mode went from -150.9 to -147.0 ps. Both runs were stopped at 00:36, in
the no-edit run's detailed route and the relief run's route stage, when
the tree stage's SRAM clock hookup was mended (section 8), since that
change makes this layout stale. No bars were judged on it.

8. Fourth run, on the SRAM clock buffers
========================================

The drop's route stage started at -826.6 ps because the hold buffers at
its SRAM inputs, once legalized, pushed logic beside the SRAM pin edges
up to 40 um away (``runs/router_drop.rst`` section 9). The router shows
the same pattern on a smaller scale (2,540 hold buffers, +13% HPWL over
the legalization), and its tree stage with each SRAM on a buffer of its
own, one stage ahead of the registers, started its route stage at
-112.2 ps instead of -145.3 ps in a probe. The release target was
therefore started a fourth time on 6c49198, with the same settings.

The tree stage took 1,383 s at 1.5 GB and the route stage 3,954 s at 2.0
GB, beside the relief step, the scratchpad's detailed route, the drop's
tree stages and a CI run (load 30 to 55 on 15 cores). The tree stage and
the route stage's start matched the probe, and the two repairs are given
in the following table beside the third run.

=============================  ===================  ===================
Figure                         Third run (leaf      Fourth run (own
                               net)                 buffer)
=============================  ===================  ===================
Hold buffers, tree stage       2,540                1,101
HPWL over the legalization     +13%                 +6%
Tree repair, end               -14.548 ps, 2        -13.378 ps, 1
Route stage, start             -145.3 ps, 423       -112.2 ps, 396
Route stage, end               -37.518 ps, 16       -39.746 ps, 11
Route stage, end TNS           -2,255.5 ps          -2,341.5 ps
=============================  ===================  ===================

The route stage's repair ends on the same mesh output credit count as
before, so the earlier clock at the SRAMs removed most of the hold
buffers and their displacement but did not move the router's worst path.
The no-edit run matched the baseline to the last digit through its route
stage. Both detailed routes waited behind the scratchpad's, which had no
measured peak. The baseline's began at 02:29 and was stopped at 02:41,
at the end of the session, with the no-edit run's, still waiting, and
the relief run's tree stage. The relief step itself ended with its
replay, after 7,195 s and 56 trials, keeping 17 paddings and one pin
swap. The stamps keep the tree
and route stages of both runs and the relief step with its replay for
a later start.

9. Fourth run, detailed routes, sign-off and bars
=================================================

The release target resumed the fourth run on 64f3c93 (the router's RTL,
SDC and flow of 6c49198) with the same settings, from its stamps into the
detailed routes, beside the scratchpad's and the drop's runs (load 15 to
40 on 15 cores). The baseline's route ran alone, and its router gave a
peak of 16.8 GB, so the no-edit and relief routes then ran together
under the 40 GB budget. The three runs are given in the following table.

=============================  ============  ============  ============
Figure                         Baseline      No-edit       Relief
=============================  ============  ============  ============
Tree stage                     1,380 s       1,363 s       1,730 s
Route stage                    3,952 s       3,989 s       5,485 s
Detailed route                 4,784 s       5,518 s       5,841 s
Passes to 0 violations         8             8             10
First pass violations          16,744        16,744        17,010
Process peak                   17.2 GB       17.3 GB       17.1 GB
=============================  ============  ============  ============

The relief step had ended before this start with 56 trials on 80
pin-access spots: 15 relieved, 4 reduced and 61 open, with 17 paddings
and one pin swap kept. Its own scenes, on the global route at placement,
gave a func-mode setup WNS of -147.0 ps against -150.9 ps. The replay's
check (``congrelief verify``) passed.

Sign-off ran on each final database in a fresh process with ``--only
timing,layout,logic,decks``. Each passed 20 checks, DRC (3 of 3), LVS,
routing, equivalence, crossings (12 of 12), electrical, power and IR drop
among them, and failed setup in the func mode. The no-edit run equalled
the baseline in every figure, so the noise is zero. The bars
(``flow/judge_bars.py``) are given in the following table.

=============================  ===========  ===========  ======
Bar                            Baseline     Relief       Met
=============================  ===========  ===========  ======
Detailed-route violations      0            0            yes
Global-route overflow          0            0            yes
Setup WNS, func SS             -67.6 ps     -81.3 ps     no
Setup TNS, func SS             -0.3044 ns   -0.3615 ns   no
Setup WNS, slow SS             +292.9 ps    +279.0 ps    no
Setup TNS, slow SS             0            0            yes
Hold WNS, func FF              +5.8 ps      +4.9 ps      no
Hold WNS, slow FF              +5.8 ps      +4.9 ps      no
Hold TNS, func and slow FF     0            0            yes
Legal placement                pass         pass         yes
Cell area                      6,827.3 um2  6,828.2 um2  yes
                                            (+0.01%)
Logic equivalence              pass         pass         yes
No other class grown           none         none         yes
=============================  ===========  ===========  ======

Nine of 14 bars were met. The baseline's worst path runs from
``g_mesh_out[3].u_output.credit[15]`` to ``g_mesh_out[0].u_output.credit[6]``,
15 of 8,174 endpoints miss in the func mode at SS, and release 1.0's
baseline was at -155.2 ps. The relief run took its list without the
look-ahead (``-lookahead 0``), so its trials were judged on placement
estimates only, which showed a gain that the routed block did not keep.
Release 1.0 met its bars with the look-ahead, at 193 minutes against
the specification's 120 (README known issue 51).

The relieved placement is shown below with the 80 hot spots in orange
(``runs/router_u73_relief4.png``, SRAMs grey with their pin edges yellow,
cells blue).

.. image:: router_u73_relief4.png

10. Relief run with the look-ahead
==================================

The release target ran the fourth layout's relief step again on 41779b1,
now with the look-ahead (``RELIEF_CFG=relief_run.cfg``), beside the
scratchpad's runs and the drop's route stages (load 7 to 46 on 15
cores). The baseline and the no-edit run were taken from their stamps.
The initial look-ahead was taken from the baseline's stages, whose 5,337
s count in the run's time. The trial loop made 55 trials in 1,812 s and
kept one padding (C28), which closed its spot. The final look-ahead then
ran the tree, route, detailed route and final stages of the relieved
placement, 7,201 s to the route stage and 5,148 s for the detailed step,
which ended with 0 violations. Its scenes lost setup in the func mode at
the slow corner: WNS -100.8 ps against the baseline's -67.6 ps, and TNS
-0.4948 ns against -0.3044 ns. The cut-back dropped C28, and with the
time spent it adopted the empty list unbuilt, so the run handed back the
baseline with all 78 spots open. It took 15,113 s (252 minutes) against
its 200-minute budget and the specification's 120 (known issue 51).

The relief run's stages were then reused from the baseline's, the replay
check passed, and sign-off in a fresh process gave the baseline's figures
in every check. The bars (``flow/judge_bars.py``) were all met, 14 of 14,
because the relief layout is the baseline's: setup WNS in the func mode
-67.6 ps against -67.6 ps, TNS -0.3044 ns against -0.3044 ns, hold WNS
+5.8 ps against +5.8 ps and cell area +0.00%. No relief was delivered on
the repaired RTL, so release 1.0 (commit e8e68fc) stays the router's last
release whose relief run changed the layout and met its bars.

The placement, which is the baseline's, is shown below with the 78 hot
spots in orange (``runs/router_u73_lookahead.png``, SRAMs grey with their
pin edges yellow, cells blue).

.. image:: router_u73_lookahead.png
