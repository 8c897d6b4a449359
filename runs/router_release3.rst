==============================================================================
Release run from an empty build folder
==============================================================================

1. What ran
===========

``make router_release ROUTER_FREEZE=73`` ran as one command from a clean
clone of commit e8e68fc whose ``build`` link pointed at an empty folder,
with ``flow/noc_router/relief_run.cfg`` as it stands there (200 minutes,
``lookahead_early`` 2, ``rounds`` 0, ``lookahead_parallel`` 1, detailed
step on). Beside it ran unit tests of one or two jobs at a time during the
baseline and the trials, and CI once on a clean clone for 11 minutes
during the final check. The
release's own log::

    release: commit e8e68fc, RELIEF_CFG='relief_run.cfg', RELIEF_ARGS='', NUM_CORES=8
    release: groute started 12:27:52
    release: groute passed 12:39:01
    release: noedit started 12:39:01
    release: baseline started 12:39:01
    release: baseline passed 13:56:05
    release: relief started 13:57:01
    release: thresholds FAILED, see build/release/u73/thresholds.log
    release: noedit passed 14:27:05
    release: relief passed 17:11:07
    release: verify passed 17:13:29
    release: signoff_relief started 17:13:29
    release: bars passed 17:22:26
    judge_bars: 14 of 14 bars met

The whole command took 4 h 54 min 33 s and ended with status 0. Its
largest process peaked at 25.0 GB (``time -v``), and the machine's
memory in use, sampled every 30 s, peaked at 32.5 GB at 16:09, during
the final check. The picture shows the relief run's placement with its
55 hot spots, all of the pin-access class
(``runs/router_u73_release3_spots.png``: SRAMs grey with their pin edges
yellow, standard cells blue, pins green, spots orange).

2. Baseline and no-edit run
===========================

The stage times and peak memory come from the stage stamps. The
baseline and the no-edit run went side by side from one global route,
and the no-edit run's detailed route waited for the baseline's on the
one route.

==================  ===========  ===========
Stage               Wall time    Peak
==================  ===========  ===========
synthesis           58 s         0.4 GB
floorplan           1 min 26 s   0.5 GB
placement           5 min 29 s   1.0 GB
global route        3 min 6 s    1.3 GB
baseline tree       11 min 39 s  1.6 GB
baseline route      34 min 29 s  2.2 GB
and repair
baseline detailed   28 min 12 s  15.0 GB
route
baseline final      2 min 39 s   2.3 GB
no-edit tree        11 min 45 s  1.6 GB
no-edit route and   34 min 25 s  2.2 GB
repair
no-edit detailed    30 min 34 s  14.9 GB
route
no-edit final       3 min 5 s    2.3 GB
==================  ===========  ===========

The stages ran faster than in ``runs/router_release2.rst``, where a
full-size relief run shared the machine. Sign-off in fresh processes
gave the baseline and the no-edit run the same figures in every item,
and both equal those of the earlier baselines: setup WNS -0.155225 ns
func SS and -0.061152 ns slow SS, hold WNS -0.008373 ns func FF and
-0.010388 ns slow FF, cell area 6,626.1 um2, 0 detailed-route
violations. The no-edit run's final database equals the baseline's byte
for byte, so the noise is zero.

The baseline's final database differs from the one of
``runs/router_release2.rst`` in 15 bytes, from byte 80,818,228 on. Each
lies in an RTL source path that the database holds for its cells (for
example ``.../tests/cases/noc_router/rtl/noc_input_unit.sv``), where the
two clones' folder names differ by one character. This is the difference
left untraced in that record.

The thresholds step failed as it must on a clean baseline (README known
issue 55).

3. Relief run
=============

The relief run started at the baseline's final stage, and its initial
look-ahead took every stage from the baseline by stamp (T_LA 4,928 s
counted, T_DS 2,029 s), so the fault of ``runs/router_release2.rst``
section 3 did not recur. The trials ran 55 times and left 83 candidates
or actions untried by the guard. They kept the five changes of
``runs/router_early.rst`` section 3, C31, C32 and C37 (paddings at H10,
H11 and H12), C48 (padding at H17) and C55 (pin swap at H29), and took
three more back for setup. The final check judged the list beside
``prefix2`` and ``prefix3``, at the detailed step. Every figure in the
following table (ns, from ``report.txt``) equals that of the earlier
run to the last digit, and every detailed route ended with 0 violations
and no overflow.

=================  ========  =========  =========  =========
Figure             initial   relief     prefix2    prefix3
=================  ========  =========  =========  =========
changes            0         5          2          3
func SS setup WNS  -0.1552   -0.1126    -0.1320    -0.1330
func SS setup TNS  -9.2777   -7.6002    -8.1610    -13.8635
slow SS setup WNS  -0.0612   -0.0611    -0.0614    -0.0932
slow SS setup TNS  -5.5983   -5.4011    -5.9809    -11.5388
func FF hold WNS   -0.0084   -0.0082    -0.0083    -0.0078
func FF hold TNS   -0.0162   -0.0159    -0.0164    -0.0131
slow FF hold WNS   -0.0104   -0.0104    -0.0106    -0.0099
slow FF hold TNS   -0.0202   -0.0202    -0.0243    -0.0203
cell area (um2)    6,626.1   6,623.1    6,622.2    6,621.5
look-ahead (s)     4,928     5,683      7,149      8,634
result                       holds      loses      loses
=================  ========  =========  =========  =========

The relief list held and was adopted::

    outcome held
    the outputs hold the list of this run's 5 kept changes

Three spots are relieved (H10, H12 and H17), and H29 is reduced::

    H10  pin_access  box 32.490 94.620 33.060 95.190 um 1 GCells  layers M2,M3
      overflow 0 -> 0  peak ratio 1.000 -> 0.867  pins 19 -> 14
      module u_router/u_vc_alloc/g_out[4].u_arb                0.417 ...
      changes tried C31 kept C31
      result relieved
    H29  pin_access  box 57.000 110.010 57.570 110.580 um 1 GCells  layers M2,M3
      overflow 0 -> 0  peak ratio 0.867 -> 0.800  pins 16 -> 16
      changes tried C55 kept C55
      result reduced: 1 of 1 changes kept, and the run's time guard stopped further trials, ...

The relief run took 11,587 s (193 minutes) against the specification's
120 (README known issue 51), at a peak of 8.2 GB for the tool. The relief
list's look-ahead ended at about 16:17 and held, and the two prefixes'
detailed steps then held the one route until 17:10 for their report
lines only (README known issue 64). Commit 90bed83, made during this run
and not used by it, stops such prefixes. Verify passed::

    congrelief: replay comparison: pass (0 differences)
    congrelief: equivalence: pass (proved by dprove)

4. Sign-off and bars
====================

Sign-off ran in a fresh process for each of the three databases
(``signoff run --only timing,layout,logic``), and ``flow/judge_bars.py``
judged the relief run against the baseline and the no-edit run::

    detailed-route violations  pass  0 (baseline 0)
    global-route overflow      pass  0
    setup WNS func SS          pass  -0.1126 ns against -0.1552 ns, noise 0.0000 ns
    setup WNS slow SS          pass  -0.0611 ns against -0.0612 ns, noise 0.0000 ns
    setup TNS func SS          pass  -7.6000 ns against -9.2780 ns, noise 0.0000 ns
    setup TNS slow SS          pass  -5.4010 ns against -5.5980 ns, noise 0.0000 ns
    hold WNS func FF           pass  -0.0082 ns against -0.0084 ns, noise 0.0000 ns
    hold WNS slow FF           pass  -0.0104 ns against -0.0104 ns, noise 0.0000 ns
    hold TNS func FF           pass  -0.0159 ns against -0.0162 ns, noise 0.0000 ns
    hold TNS slow FF           pass  -0.0202 ns against -0.0202 ns, noise 0.0000 ns
    legal placement            pass  pass
    cell area                  pass  6623.1 um2, -0.04% (at most +3.0%)
    logic equivalence          pass  pass
    no other class grown       pass  none
    judge_bars: 14 of 14 bars met

Sign-off's own verdict is a fail on slack for all three databases, as
for every build of the block, whose clock is set near its limit; the
bars compare with the baseline, not with zero. The sign-off figures of
the relief run equal those of ``runs/router_early.rst`` section 3, so
the release repeats that run from nothing.

5. Not run or not checked
=========================

- Sign-off passed 18 of its groups on each database and failed slack,
  power (21.88 mW against the baseline's 21.879) and IR drop among them.
  It reported as not run the groups that need inputs this target does not
  give (lock, design, bench, coverage, mutants, gatesim, drc, lvs,
  rebuilt, levels, goals, faults, record), and the frozen and antenna
  groups as not applicable.
- The freeze rule is not met (README known issue 1); the block is frozen
  at 73%, where the stock route ends clean.
- The run is over the specification's time limit (README known issue 51).
- CI ran once beside the prefixes' detailed steps (16:33 to 16:45), and
  unit tests beside the baseline and the trials, which may have slowed
  them. The lists' figures equal those of the earlier run to the last
  digit, so no figure shows an effect.

6. After the release
====================

The sign-off of this run left out the decks (DRC and LVS of the streamed
layout), as section 5 lists. After the release they ran on the baseline's
and the relieved block's final databases (``signoff run`` with ``--only
decks``), and both passed. DRC passed 3 of 3 items with 0 judged
violations. It found 22,998 markers in 16 rules, which stock ASAP7 blocks
break too and which are not judged, on 36 of 144 windows. LVS passed 7 of
7 items, with ``fakeram7_128x64`` taken as a black box with its LEF pins.
ASAP7 has no LVS deck, so metal and vias were traced to cell pins without
device extraction. The relieved run's figures are in
``runs/router_decks.rst``.

The release target run again from a clean checkout of this commit, on a
machine about a quarter slower, tried nothing and handed back the
baseline (``runs/router_release_rerun.rst``, README known issue 65), so
the list of section 3 depends on the machine's speed.
