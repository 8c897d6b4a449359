=====================================
Router release run at 73%
=====================================

1. Runs
=======

The machine that held every earlier database was replaced before this
run, so every result below was rebuilt from committed files. The router
was frozen at 73%, the highest step of its window that the stock flow
completes (``doc/test_blocks.rst`` section 1.13, README known issue 1).

The release target ran from a clean clone of commit b4b164e::

    RELIEF_ARGS="-lookahead 0" NUM_CORES=14 make router_release ROUTER_FREEZE=73

It built the shared global route at placement (``u73``) and started the
baseline (``u73_baseline``), the forced no-edit run (``u73_noedit``) and
the relief run side by side. The relief run was started with the 240
minutes of ``relief_run.cfg`` and stopped by hand after 24 minutes and
6 trials: at about 70 s a trial it would have taken most of the 240
minutes, and its continuation would not have ended inside the session.
It was run again from a clean clone of commit 7f8b263, which adds
``relief_run_nola.cfg`` (the same settings with the specification's
default limit of 120 minutes)::

    RELIEF_CFG=relief_run_nola.cfg RELIEF_ARGS="-lookahead 0" NUM_CORES=14 \
        make -o router_relief_config VARIANT=u73 router_relief FLOW_ARGS="ROUTER_UTILIZATION=73"

followed by ``congrelief verify`` and the same sign-off as the release
script's (``signoff run signoff/noc_router.toml --only
timing,layout,logic -D variant=u73 -D final=u73_relief``). The release
script's own relief step therefore ended as failed, and the bars were
judged by hand with the script's own command (section 5). The tool's
code in both clones is the same; commit 7f8b263 changed only the
release script's log line, the new configuration and documents.

The look-ahead was left out because a look-ahead at full size runs the
tree and global route stages, which took 24 and 87 minutes here
(section 2), so the 240 minutes of ``relief_run.cfg`` leave no time for
trials (README known issue 51). Without it the run has no final check
and its map stays uncalibrated.

All runs shared 15 cores: three flows, the relief run and, for part of
the time, CI, at a load of 15 to 20, so stage times are loose.

2. Shared stages and the stock flow
===================================

The stage times, from the stamps' ``time -v`` records, are given in the
following table (h:mm:ss).

=====================  ==========  ==========  ==========  ==========
Stage                  u73         baseline    no-edit     relief
=====================  ==========  ==========  ==========  ==========
Synthesis              0:02:47
Floorplan              0:03:01
Placement              0:13:11
Global route (place)   0:06:04
Tree                               0:24:11     0:23:50     0:32:41
Global route + repair              1:27:06     1:26:03     1:28:42
Detailed route                     1:05:40        0:58:01        0:45:27
=====================  ==========  ==========  ==========  ==========

The global route at placement had no overflow (usage 23.31%, M2 42.15%,
M3 42.72%), as in ``runs/router_floorplan.rst`` section 8, and the tree
stage again inserted 2,109 hold buffers. The no-edit run's sign-off
figures equal those of the earlier ``u73_baseline`` of
``runs/router_floorplan.rst`` section 8 to the last digit printed (setup
WNS -0.15523 ns, hold -0.010388 ns, cell area 6,626.1 um2), so the
rebuild repeated the flow.

3. Relief run
=============

The relief run (tool at commit 7f8b263, ``relief_run_nola.cfg``, no
look-ahead) took 6,591 s of its 120 minutes at a peak of 6.3 GB and ended
with status ``open``. Its map found 42 hot spots, all of the pin-access
class, and no overflow anywhere, so no spot was charged to a macro
channel and no macro guide, gap, blockage or buffer was tried. The
report's last lines::

    run time 6590.69 s, 34 trials taking 1979.07 s (mean 58.208 s, longest 112.592 s), peak 6314 MB, 0 candidates or actions left untried by the time guard
    map uncalibrated: k 0.250 tracks per sink and direction, b 0.00 sites per sink, m 1.000, r 1.000 tracks per hold buffer
    status open

Its course is given in the following table.

==============================  ===============================================
Figure                          Relief run
==============================  ===============================================
Hot spots                       42 pin-access, 0 overflowing
Trials                          34: 33 padding, 1 pin swap
Kept                            17 padding changes (345 replay steps)
Taken back for setup            2 (H6, H26)
Spots relieved                  16 (no GCell left passing both thresholds)
Spots left open                 26: 19 with no candidate, since the guard band
                                froze their cells; 7 whose trials failed or
                                were taken back
Full routes to re-synchronize   21, 2,786 s of the run
Cell area                       6,187.4 um2 before and after (placement)
Setup WNS / TNS, func, SS       -0.2554 / -41.401 ns before, -0.2549 / -41.175
                                after (the tool's own timing at placement)
==============================  ===============================================

A spot counts as relieved under the specification's rule, when none of
its GCells passes both the high-water ratio and the pin density. Of the
16, none has its peak ratio below 0.7 as well, and H35's peak ratio rose
from 0.80 to 0.87 as later padding beside it landed while its pins fell
from 17 to 14 (README known issue 54). The report gives for the open
spots, for example::

    H2  pin_access  box 49.590 94.620 50.160 95.190 um 1 GCells  layers M2,M3
      overflow 0 -> 0  peak ratio 1.000 -> 1.000  pins 19 -> 19
      result open: no change kept, 2 failed their checks (), while the guard band (guard_band_ns 0.249) froze 7 cells and 2 nets that its candidates would have moved or rewired

    H3  pin_access  box 34.770 104.880 35.910 105.450 um 2 GCells  layers M2,M3
      overflow 0 -> 0  peak ratio 1.000 -> 1.000  pins 18 -> 18
      result open: no change was tried, since the guard band (guard_band_ns 0.249) froze 28 cells that its candidates would have moved or rewired

The empty parentheses were a fault of the report's text: the two trials
were refused by the map's checks, which no budget names. Commit 71b20be
names them ("by the map, the limits or the legalizer"). The guard band
of 0.249 ns was set from the 82% baseline; at 73% the block's setup WNS
at placement is -0.255 ns, so the band holds most cells of the critical
region, and 19 spots got no candidate at all (README known issue 55).
The spots lie over the logic between the banks, as the picture below
shows (``runs/router_u73_relief_spots.png``, placement of the tool's
result, spots in orange, SRAM pin edges in yellow).

.. image:: router_u73_relief_spots.png

``congrelief verify`` on the list passed in 4.5 minutes::

    congrelief: replay comparison: pass (0 differences)
    congrelief: equivalence: pass (proved by dprove)

Since only padding was kept, the netlist did not change, and the proof
holds no pin swap or buffer edit.

4. Sign-off
===========

Each final database was signed off in a fresh process (``--only
timing,layout,logic``). All three passed every group but slack, and
detailed routing ended clean in all three. The figures are given in the
following table (ns unless marked).

==============================  ====================  ==========  ====================
Figure                          Baseline              No-edit     Relief
==============================  ====================  ==========  ====================
Router violations               0                     0           0
Setup WNS / TNS, func, SS       -0.1552 / -9.278      same        -0.1428 / -11.810
Setup WNS / TNS, slow, SS       -0.0612 / -5.598      same        -0.0753 / -8.222
Hold WNS / TNS, func, FF        -0.0084 / -0.0162     same        -0.0084 / -0.0167
Hold WNS / TNS, slow, FF        -0.0104 / -0.0202     same        -0.0101 / -0.0228
Cell area, um2                  6,626.1               6,626.1     6,623.2
Placed cells                    48,152                48,152      48,139
Wire length, um                 289,558               289,558     289,271
==============================  ====================  ==========  ====================

The no-edit run equals the baseline in every figure, so the noise is
zero. The grt stage's repair ended at -86.7 ps on the relief run
against -74.3 ps on the baseline. ``make router_thresholds`` stopped,
as it must, since the baseline has no detailed-route violation to set
the pin-access pair from::

    thresholds: .../u73_baseline/5_route_drc.rpt holds no detailed-route violations, so high_water and pin_density cannot be set from this run

5. Bars
=======

``flow/judge_bars.py`` (the release script's command, run by hand on the
three sign-off folders and the relief run's global-route log) gave::

    detailed-route violations  pass  0 (baseline 0)
    global-route overflow      pass  0
    setup WNS func SS          pass  -0.1427 ns against -0.1552 ns, noise 0.0000 ns
    setup WNS slow SS          FAIL  -0.0753 ns against -0.0612 ns, noise 0.0000 ns
    setup TNS func SS          FAIL  -11.8100 ns against -9.2780 ns, noise 0.0000 ns
    setup TNS slow SS          FAIL  -8.2220 ns against -5.5980 ns, noise 0.0000 ns
    hold WNS func FF           FAIL  -0.0084 ns against -0.0084 ns, noise 0.0000 ns
    hold WNS slow FF           pass  -0.0101 ns against -0.0104 ns, noise 0.0000 ns
    hold TNS func FF           FAIL  -0.0167 ns against -0.0162 ns, noise 0.0000 ns
    hold TNS slow FF           FAIL  -0.0228 ns against -0.0202 ns, noise 0.0000 ns
    legal placement            pass  pass
    cell area                  pass  6623.2 um2, -0.04% (at most +3.0%)
    logic equivalence          pass  pass
    no other class grown       pass  none
    judge_bars: 8 of 14 bars met, failed: setup WNS slow SS, setup TNS func SS, setup TNS slow SS, hold WNS func FF, hold TNS func FF, hold TNS slow FF

So the relief run misses the timing bars: against zero noise, setup TNS
got worse in both modes and setup WNS in the slow mode, and hold TNS by
0.5 and 2.6 ps, while func setup WNS improved by 12.5 ps. Without the
look-ahead the tool judged timing at placement, where its changes cost
at most 0.5 ps of TNS; the tree and the stock repairs after it then gave
a different result (README known issue 4). No violation was to fix.

6. Not run or not checked
=========================

- The look-ahead, the final check, the feedback rounds and the cut-back
  did not run at full size, so run 11's finding (any change moves the
  clock root's route) was not tested on this baseline.
- The relief run used the thresholds of ``relief_run.cfg``, set from the
  82% baseline, since the new ones are derived from this run's baseline
  only after its sign-off (section 4).
- No bench was run on the final netlists, and sign-off ran only
  ``timing,layout,logic``.
