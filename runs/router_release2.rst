==============================================================================
Release run from an empty build folder, stopped at the relief run
==============================================================================

1. What ran
===========

``make router_release ROUTER_FREEZE=73`` ran from a clean clone of commit
a71dede whose ``build`` link pointed at an empty folder, with
``relief_run.cfg`` as it stood there (220 minutes, no early candidates).
The picture shows the baseline's final placement
(``runs/router_u73_release2_baseline.png``: SRAMs grey with their pin
edges yellow, standard cells blue, pins green), the same as in
``runs/router_detail.rst``. The release's own log::

    release: commit a71dede, RELIEF_CFG='relief_run.cfg', RELIEF_ARGS='', NUM_CORES=8
    release: groute started 06:47:21
    release: groute passed 07:00:48
    release: baseline started 07:00:48
    release: noedit started 07:00:48
    release: relief started 08:02:49
    Terminated
    release: relief FAILED, see build/release/u73/relief.log
    release: baseline passed 08:36:01
    release: signoff_baseline SIGNOFF FAIL noc_router-u73 (not signed off): 18 passed; failed: slack; ...
    release: thresholds FAILED, see build/release/u73/thresholds.log
    release: noedit passed 09:08:39
    release: signoff_noedit SIGNOFF FAIL noc_router-u73 (not signed off): 18 passed; failed: slack; ...
    release: a run failed

The relief run was stopped by hand at 08:16, for the fault of section 3,
so the release did not finish, its bars were not judged, and release 1.0
is not declared on it.

2. Baseline and no-edit run from an empty build folder
======================================================

Stage times and peak memory, from the stage stamps (the detailed routes
took turns on the one route; the no-edit run's waited for the
baseline's):

==================  ===========  ===========
Stage               Wall time    Peak
==================  ===========  ===========
synthesis           1 min 28 s   0.4 GB
floorplan           2 min 8 s    0.5 GB
placement           6 min 29 s   1.1 GB
global route        3 min 9 s    1.3 GB
baseline tree       15 min 2 s   1.6 GB
baseline route      46 min 36 s  2.3 GB
and repair
baseline detailed   30 min 7 s   15.5 GB
route
no-edit tree        15 min 25 s  1.6 GB
no-edit route and   46 min 33 s  2.3 GB
repair
no-edit detailed    32 min 59 s  15.3 GB
route
==================  ===========  ===========

The whole target took 2 h 29 min, at a peak of 15.5 GB for its largest
process; the machine's memory in use, sampled every 30 s, peaked at
30.3 GB at 09:04, with the full-size run of ``runs/router_early.rst``
beside it. Sign-off took 7.6 minutes for each of the two databases.

Sign-off (``signoff run --only timing,layout,logic`` in fresh processes)
gives the baseline and the no-edit run the same figures in every item,
and both equal those of the earlier baseline and no-edit run of
``runs/router_detail.rst`` (build folder kept since
``runs/router_lookahead2.rst``) in every item: setup WNS -0.155225 ns
func SS and -0.061152 ns slow SS, hold WNS -0.008373 ns func FF and
-0.010388 ns slow FF, cell area 6,626.07 um2, 0 detailed-route
violations. The no-edit run's final database equals the baseline's byte
for byte, so the noise is zero again. The baseline's final database is
not the earlier build's byte for byte (they first differ at byte
80,818,225), though every sign-off figure agrees; the difference was not
traced. Sign-off's verdict is a fail on slack, as for every baseline of
the block, whose clock is set near its limit; the bars compare with the
baseline, not with zero.

The thresholds step fails as it must on a clean baseline (README known
issue 55), and gives the guard band 0.1533 ns and the channel width
1.14 um again.

3. The fault that stopped it
============================

``flow/release.sh`` started the relief run when the baseline's global
route stage was stamped. Its initial look-ahead took the tree and route
from the baseline (3,831 s counted, of which 3,698 s reused), but its
detailed step found no finished detailed route to take, since the
baseline's was running, and queued its own behind the baseline's and the
no-edit run's on the one route. The step's time counts into T_LA, which
at about two hours would have left the guard of specification 8.3 no
time for trials, so the relief run would have handed back the baseline
unjudged. Earlier release runs had the baseline's stages already built,
so they did not show it. The script now waits for the baseline's final
stage (commit eb95ef7, README known issue 63); it has not yet run as one
command.

4. Not run or not checked
=========================

- The relief run, its verify and sign-off, and the bars.
- The release from an empty build folder with the fixed script: the
  baseline part alone takes about 1 h 50 min before the relief run can
  start, and the relief run 200 minutes and more, so it needs a session
  of its own from its first step.
