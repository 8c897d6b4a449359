==============================================================================
Router at 73%: final check on the detailed route
==============================================================================

1. Cause and change
===================

In ``runs/router_lookahead2.rst`` the final check refused a five-change
list for 2.3 ps of slow-mode setup WNS and 0.1 ps of hold at FF lost at
the look-ahead's global route, and the same list met all 14 bars at
sign-off (README known issue 59). The check compared global-route timing
with budgets of zero, since the no-edit run repeats the baseline exactly,
so the estimate's own error decided it.

The look-ahead now has a detailed step (specification 7.7, commits
cc693ab and 8080b3a). A list that holds at the global route in every
figure but timing is carried on by the flow's script through the stock
detailed route and final stage, and its setup and hold are timed on the
extracted database, each corner in a session of its own that reads that
corner's Liberty alone and then the parasitics, as sign-off does. The
initial look-ahead takes the step too, from the baseline's stages where
the stamps match. The continuation takes the adopted list's detailed
route and final stage from its look-ahead by stamp, so a list that holds
costs no second route.

2. The step on the baseline
===========================

The step's timing was run on the 73% baseline's final database and
parasitics and set beside that database's sign-off
(``signoff run --only timing,layout,logic``). Its first form read each
mode's constraints before the parasitics, so the ports' reference pins
were picked from arrivals without wire delay, and hold at FF read 6.4 ps
better than sign-off. With the parasitics read first but both corners'
Liberty in one session, hold at FF read 3.0 ps worse (README known issue
60). With one corner to a session the two agree to the reported digit,
as the following table shows.

===========  =============================  =============================
Scene        Setup WNS / TNS (ns)           Hold WNS / TNS (ns)
===========  =============================  =============================
func SS      -0.1552 / -9.2777              0.0386
  sign-off   -0.15523 / -9.278              0.03855
func FF      0.4513                         -0.0084 / -0.0162
  sign-off   0.45127                        -0.008373 / -0.01616
slow SS      -0.0612 / -5.5983              0.0340
  sign-off   -0.061152 / -5.598             0.033961
slow FF      1.0003                         -0.0104 / -0.0202
  sign-off   1.0003                         -0.010388 / -0.02019
===========  =============================  =============================

The two timing children took 203 s together at full size.

3. Reduced router
=================

The reduced router was relieved with the detailed step on
(``make router_small_relief RELIEF_CFG=relief_detail.cfg``, whose
configuration sets ``detail`` 1, ``time_min`` 60 and
``lookahead_parallel`` 1; tool at commit e31cc1f, the configuration
committed afterwards with the same content) after its stock baseline had
run to final (``make router_small_continue``). The initial look-ahead took all four stages
from the baseline. Its global-route timing reads mission-mode setup WNS
as 6.4 ps where the detailed step reads 65.3 ps, which is the size of
error that zero budgets meet.

The 17 trials kept eight changes. The relief list lost at the detailed
step by 3.7 ps of mission-mode setup WNS, on endpoints that no kept
change touched, so no round ran and the cut-back bisected the list, as
the following table shows (WNS in ns at the detailed step).

============  =======  ============  ============  ============  ======
List          Changes  func SS setup func FF hold  slow FF hold  Result
============  =======  ============  ============  ============  ======
initial       0        0.0653        0.0047        0.0030
relief        8        0.0616        0.0053        0.0036        loses
prefix4       4        0.0664        0.0056        0.0039        holds
prefix6       6        0.0586        0.0042        0.0025        loses
============  =======  ============  ============  ============  ======

The time guard then stopped the bisection with one candidate unjudged,
and ``prefix4`` was adopted with three spots closed. Every look-ahead's
detailed route ended with 0 violations. The continuation took all four
stages of ``prefix4``'s look-ahead by stamp::

    stage.py: noc_router_small/base_relief cts taken from the look-ahead
    stage.py: noc_router_small/base_relief grt taken from the look-ahead
    stage.py: noc_router_small/base_relief droute taken from the look-ahead
    stage.py: noc_router_small/base_relief final taken from the look-ahead

The run took 2,894 s against its 60 minutes.

The adopted list was then verified (replay identical, equivalence
proved), the forced no-edit run was made, and the baseline, the no-edit
run and the relieved block were signed off in fresh processes
(``signoff run --only timing,layout,logic``). ``judge_bars.py`` met 14 of
14 bars, with setup and hold better than the baseline's and the same
figures as the detailed step gave::

    setup WNS func SS          pass  +0.0664 ns against +0.0653 ns, noise 0.0000 ns
    setup WNS slow SS          pass  +0.0877 ns against +0.0805 ns, noise 0.0000 ns
    hold WNS func FF           pass  +0.0056 ns against +0.0047 ns, noise 0.0000 ns
    hold WNS slow FF           pass  +0.0039 ns against +0.0030 ns, noise 0.0000 ns
    cell area                  pass  1629.5 um2, +0.00% (at most +3.0%)
    judge_bars: 14 of 14 bars met

4. The refused five-change list at the detailed step
====================================================

The five-change list that the final check of
``runs/router_lookahead2.rst`` refused was continued outside the tool in
that record (variant ``u73_relief5``). Its final database and
parasitics were timed here by the detailed step's own procedure
(``measure_detail``, commit 258ff44) and set beside the initial
look-ahead's detailed figures of section 2, as the following table shows.

===========  ==============================  ==============================
Scene        Five-change list                Initial look-ahead (baseline)
===========  ==============================  ==============================
func SS      setup -0.1126 / -7.6002         setup -0.1552 / -9.2777
func FF      hold -0.0082 / -0.0159          hold -0.0084 / -0.0162
slow SS      setup -0.0611 / -5.4011         setup -0.0612 / -5.5983
slow FF      hold -0.0104 / -0.0202          hold -0.0104 / -0.0202
===========  ==============================  ==============================

No figure is worse, so the list has no timing loss at the detailed step,
and its detailed route had 0 violations. Its route step in that record
found spot H49 open again, which before commit 258ff44 was a route loss
of its own and would still have refused the list. With the detailed step
a spot open again is now reported open instead (specification 7.7), so
the list would be held. This is a judgment made outside a run, from the
stored results; no relief run has adopted the list.

5. Release run as one command
=============================

``make router_release ROUTER_FREEZE=73`` ran from a clean clone of
commit e31cc1f with ``relief_run.cfg`` at 210 minutes. Its first start,
at commit 8080b3a, stopped on the initial look-ahead's detailed step,
because the script ended that step with a ``return`` outside a proc,
which ``openroad`` refuses (design review R26); the flow tests had run the
script in ``tclsh``. The steps of the second start are given below::

    release: groute passed 03:00:42
    release: baseline passed 03:00:46
    release: signoff_baseline SIGNOFF FAIL noc_router-u73 ... failed: slack
    release: thresholds FAILED, see build/release/u73/thresholds.log
    release: relief passed 03:30:36
    release: verify passed 03:31:48
    release: signoff_relief SIGNOFF FAIL noc_router-u73 ... failed: slack
    release: noedit passed 04:49:39
    release: signoff_noedit SIGNOFF FAIL noc_router-u73 ... failed: slack
    release: bars FAILED, see build/release/u73/bars.log
    judge_bars: undecided: no global-route log: ... u73_relief/5_1_grt.log

The baseline's stages were up to date by their stamps, and the forced
no-edit run repeated the tree, route and final stages in 109 minutes with
sign-off figures equal to the baseline's, so the noise is zero again. The
thresholds step fails as it must on a clean baseline (README known issue
55), and its guard band is 0.153 ns again.

The relief run loaded in 10 minutes and took its initial look-ahead, both
steps, from the baseline (T_LA 5,295 s counted). Its time guard then left
12 minutes for trials: 29 trials on five spots, one padding kept and taken
back for setup, so the list was empty, its final look-ahead equalled the
initial one, and the outcome was ``held`` with no spot relieved. The run
took 1,775 s.

The bars stopped undecided, a fault of the flow found here (README known
issue 61). The continuation of an empty list has the baseline's stamps,
and the ``u73_relief`` folder left by ``runs/router_lookahead2.rst``,
written before commit 949b473 made taken stages bring their logs, was
judged up to date by its results alone, without ``5_1_grt.log``. Judged
by hand with the baseline's own global-route log, which is the same
stage, 14 of 14 bars are met::

    global-route overflow      pass  0
    setup WNS func SS          pass  -0.1552 ns against -0.1552 ns, noise 0.0000 ns
    hold TNS slow FF           pass  -0.0202 ns against -0.0202 ns, noise 0.0000 ns
    judge_bars: 14 of 14 bars met

They are met only because the block is the baseline.

6. Full-size relief run with the detailed step
==============================================

The relief was run again from a clean clone of commit ce1631c, with
``relief_run.cfg`` at 220 minutes (``make router_relief VARIANT=u73``),
beside the release run's no-edit flow for its first hour. The picture
shows the placement of the relief list with the 55 spots, all of the
pin-access class (``runs/router_u73_detail_spots.png``).

The initial look-ahead took both steps from the baseline (T_LA 5,295 s
counted, 491 s spent). The time guard left 24 minutes for trials: 42
trials on 13 spots, of which three paddings were kept (C31 at H10, C32
at H11 and C37 at H12, the first three that ``runs/router_lookahead2.rst``
kept) and three taken back for setup; 127 candidates were left untried by
the guard. The list had no route loss. Its global route had no overflow,
and its cell area was 6,621.5 um2 against 6,626.1. It therefore took the
detailed step, which ended with 0 violations and lost on setup in both
modes, as the following table shows (ns).

===================  =============  ================  =====================
Figure               Initial        Three-change      Global route, three
                     (detailed)     list (detailed)   changes against initial
===================  =============  ================  =====================
func SS setup WNS    -0.1552        -0.1330           -0.1124 / -0.1438
func SS setup TNS    -9.2777        -13.8635          -13.8312 / -13.5990
slow SS setup WNS    -0.0612        -0.0932           -0.0887 / -0.0829
slow SS setup TNS    -5.5983        -11.5388          -10.9562 / -9.7794
slow FF hold TNS     -0.0202        -0.0203           0.0000 / 0.0000
===================  =============  ================  =====================

No kept change was on the worst path of a lost scene, so none was
blamed, and no round ran (``rounds`` 0). With 64 minutes left, less than
one cut-back group, the empty list was adopted unbuilt::

    congrelief: final look-ahead loses: func_slow setup_tns_ns -13.8635 against -9.2777;
      slow_slow setup_wns_ns -0.0932 against -0.0612; slow_slow setup_tns_ns -11.5388
      against -5.5983; slow_fast hold_tns_ns -0.0203 against -0.0202
    congrelief: cut-back stopped with 1 candidates unjudged: the time left is spent
    congrelief: adopted the empty list unbuilt

The run took 8,743 s (146 minutes) of its 220, at a peak of 17.7 GB for
the whole make target (the detailed route) and 7.1 GB for the tool. The
final look-ahead took 3,923 s for its tree and route and 2,269 s for its
detailed step, on a machine shared with the release run and CI.

The three-change list's look-ahead database, routed in detail and
extracted by the flow, was then signed off in a fresh process (variant
``u73_relief3``, a copy of that look-ahead's final stage) and judged
against the baseline. Sign-off fails the same four bars with the same
figures as the detailed step, so the check's refusal stands::

    setup WNS func SS          pass  -0.1330 ns against -0.1552 ns, noise 0.0000 ns
    setup WNS slow SS          FAIL  -0.0932 ns against -0.0612 ns, noise 0.0000 ns
    setup TNS func SS          FAIL  -13.8600 ns against -9.2780 ns, noise 0.0000 ns
    setup TNS slow SS          FAIL  -11.5400 ns against -5.5980 ns, noise 0.0000 ns
    hold TNS slow FF           FAIL  -0.0203 ns against -0.0202 ns, noise 0.0000 ns
    cell area                  pass  6621.5 um2, -0.07% (at most +3.0%)
    judge_bars: 10 of 14 bars met, failed: setup WNS slow SS, setup TNS func SS,
      setup TNS slow SS, hold TNS slow FF

The three changes are three of the five that met every bar in
``runs/router_lookahead2.rst``, where mission-mode setup TNS was 1.7 ns
better than the baseline's. The stock repair and route after the tree
land far apart for lists that differ by two paddings, and the check can
only find a list that holds by judging more of them, which the time
limit does not allow at full size (README known issues 4 and 51).

The run's continuation took the empty list's stages and found the stale
``u73_relief`` folder again, so its bars stopped undecided as in the
release run. With ``flow/stage.py`` at commit 9725ca3 the same
continuation took the tree and route again with their logs::

    stage.py: noc_router/u73_relief cts has no 4_1_cts.log, so it is done again
    stage.py: noc_router/u73_relief cts taken from the look-ahead
    stage.py: noc_router/u73_relief grt has no 5_1_grt.log, so it is done again
    stage.py: noc_router/u73_relief grt taken from the look-ahead

and ``judge_bars.py`` then met 14 of 14 bars, the block being the
baseline.

7. Not run or not checked
=========================

- No feedback round ran (``rounds`` 0), and at full size no cut-back
  candidate was judged with the detailed step.
- The route step of the look-ahead still times both corners in one
  session (README known issue 60); it now decides only lists with a route
  loss.
- The five-change list of section 4 was judged from stored results, not
  in a run.
- No bench was run on a final netlist.
