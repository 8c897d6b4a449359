==============================================================================
Early candidates beside the final look-ahead
==============================================================================

1. Cause and change
===================

With the detailed step, one look-ahead of the 73% router takes about 88
to 103 minutes, and the final check judged the relief list first and
built cut-back candidates only after it had lost. In
``runs/router_detail.rst`` section 6 the run therefore judged one list in
its 220 minutes and adopted the empty list unbuilt, although a list of
the same changes had met every bar (design review R29, README known
issues 51 and 59).

Commit 273abaf adds ``lookahead_early`` (specification 7.7 and 8.3). With
it above 0, the relief list's replay and look-ahead run in a job of their
own beside the prefixes the cut-back's bisection would take first, and
the cut-back starts with them judged. The time guard reserves one group
and one detailed step for each early prefix, since the flow runs one
detailed route at a time, instead of a final look-ahead and a group one
after the other. ``tests/unit/lookahead_early.test`` (44 tests) was
written from the specification by an engineer who did not write the change;
39 of its tests fail on the code before it, and each of 21 planted faults
fails at least one. Its start rule of the early group was then found too
strict by reasoning (design review R30) and changed in commit 8386cc9, and
a second engineer rewrote and added the time tests from the new text (47
tests; four fail on the earlier rule).

2. Reduced router
=================

The reduced router was relieved with two early candidates
(``make router_small_relief RELIEF_CFG=relief_early.cfg``, tool at commit
a940249: ``relief_detail.cfg`` with ``rounds`` 0 and ``lookahead_early``
2), on the same baseline and configuration as ``runs/router_detail.rst``
section 3 otherwise. The initial look-ahead took all four stages from the
baseline (T_LA 912 s, of which 693 s for the detailed step). The 17
trials kept the same eight changes as that run, and the relief list was
judged beside ``prefix3`` and ``prefix5``, round(8/3) and round(16/3).
The table gives the figures at the detailed step (WNS in ns); every
detailed route ended with 0 violations.

=======  =======  =====  =============  =============  ============  ============  ======
List     Changes  Early  func SS setup  slow SS setup  func FF hold  slow FF hold  Result
=======  =======  =====  =============  =============  ============  ============  ======
initial  0               0.0653         0.0805         0.0047        0.0030
relief   8               0.0616         0.0964         0.0053        0.0036        loses
prefix3  3        yes    0.0555         0.0993         0.0042        0.0026        loses
prefix5  5        yes    0.0607         0.0895         0.0049        0.0032        loses
prefix2  2        no     0.0563         0.0787         0.0050        0.0033        loses
=======  =======  =====  =============  =============  ============  ============  ======

No kept change was on a lost path, so batch 1 had no candidate, and the
bisection, with ``prefix3`` the shortest prefix known to lose, judged
``prefix2``. The guard then stopped the cut-back with ``prefix1``
unjudged, and the empty list was adopted unbuilt::

    congrelief: final check: the relief list's look-ahead runs beside 2 early candidates
    congrelief: cut-back: prefix3 loses (func_slow setup_wns_ns 0.0555 against 0.0653;
      func_fast hold_wns_ns 0.0042 against 0.0047; slow_fast hold_wns_ns 0.0026 against 0.0030)
    congrelief: cut-back: prefix5 loses (func_slow setup_wns_ns 0.0607 against 0.0653)
    congrelief: final look-ahead loses: func_slow setup_wns_ns 0.0616 against 0.0653
    congrelief: cut-back: prefix2 loses (func_slow setup_wns_ns 0.0563 against 0.0653;
      slow_slow setup_wns_ns 0.0787 against 0.0805)
    congrelief: cut-back stopped with 1 candidates unjudged: the time left is spent
    congrelief: adopted the empty list unbuilt

The run took 2,997 s against its 60 minutes, and judged four lists where
the run without early candidates judged three in 2,894 s. The three lists
of the early group took 814 s, 1,758 s and 1,300 s for their look-aheads:
their trees and routes ran at once, and their detailed steps of about
600 s each took turns on the one detailed route, as 8.3 expects.

The run without early candidates adopted ``prefix4``, which met all 14
bars at sign-off. The early group's lengths, 3 and 5, fall on either side
of it, and both lost. Prefixes of the same eight changes gain or lose
6 ps of mission-mode setup WNS with no order, so which list holds is found
only by judging it; early candidates judge more lists in the same time,
but do not choose better ones.

3. Full-size run
================

``make router_relief VARIANT=u73 FLOW_ARGS="ROUTER_UTILIZATION=73"`` ran
from a clean clone of commit 22982b2 (``relief_run.cfg``: 200 minutes,
``lookahead_early`` 2, ``rounds`` 0, ``lookahead_parallel`` 1) on the 73%
baseline, beside the release run of ``runs/router_release2.rst`` for its
first hour. The picture shows the relieved placement with the 55 spots,
all of the pin-access class (``runs/router_u73_early_spots.png``).

The initial look-ahead took all its stages from the baseline (T_LA
5,101 s counted, of which T_DS 1,882 s), so the guard reserved about 158
minutes. The trials took 39 minutes: 59 trials, with 57 candidates or
actions left untried by the guard, kept five changes and took three back
for setup. The list, C31, C32 and C37 (paddings at H10, H11 and H12),
C48 (padding at H17) and C55 (pin swap at H29), is the five-change list
that ``runs/router_lookahead2.rst`` kept and that the final check of that
run refused on global-route timing. The final check judged it beside
``prefix2`` and ``prefix3`` from 09:07; the three trees and routes ran at
once (2,744 to 2,878 s for the route stage each), and the detailed steps
took turns. The table gives the figures at the detailed step (ns); every
detailed route ended with 0 violations and no overflow.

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
look-ahead (s)     5,101     5,577      6,698      8,135
result                       holds      loses      loses
=================  ========  =========  =========  =========

The relief list held, so it was adopted with the outcome ``held``::

    congrelief: look-ahead final: overflow 0, area 6623.1 um2, 5577.275 s
    congrelief: cut-back: prefix2 loses (func_fast hold_tns_ns -0.0164 against -0.0162;
      slow_slow setup_wns_ns -0.0614 against -0.0612; ...)
    congrelief: cut-back: prefix3 loses (func_slow setup_tns_ns -13.8635 against -9.2777;
      slow_slow setup_wns_ns -0.0932 against -0.0612; ...)
      outcome held
      the outputs hold the list of this run's 5 kept changes

``prefix3`` gave the same figures to the last digit as the three-change
list of ``runs/router_detail.rst`` section 6, and the relief list those
that sign-off gave the five-change list in ``runs/router_lookahead2.rst``
section 9, so the flow repeats itself on the same list. Three spots are
relieved (H10, H12 and H17), and H49, which no change touched, is
reported open as the detailed step allows::

    H10  pin_access  box 32.490 94.620 33.060 95.190 um 1 GCells  layers M2,M3
      overflow 0 -> 0  peak ratio 1.000 -> 0.867  pins 19 -> 14
      changes tried C31 kept C31
      result relieved
    H49  pin_access  box 46.740 94.620 47.310 95.190 um 1 GCells  layers M3
      result open: found open by the final check, which adopted its list since the
      detailed route and overflow meet the budgets: H49 open again on the look-ahead's
      route: 1 GCells past both pin-access thresholds

No spot was charged to a macro channel, and no macro guide, gap,
blockage or buffer edit was proposed: every one of the 55 spots had no
overflow in the map at placement, and the tool classes such a spot as
pin access (specification 7.3), as its first report line says, for
example ``H10  pin_access ... overflow 0 -> 0``. Rewiring was tried where
the spots call for it, by pin swaps at pin-access spots, and kept where
it gained::

    H29  pin_access  box 57.000 110.010 57.570 110.580 um 1 GCells  layers M2,M3
      overflow 0 -> 0  peak ratio 0.867 -> 0.800  pins 16 -> 16
      changes tried C55 C56 kept C55
      result reduced: 1 of 2 changes kept, 1 failed its checks (1 by the map, the
      limits or the legalizer), and the trial caps of padding stopped further trials, ...

The report line of a relieved spot ended in an empty reason after a
colon (``result relieved:``), which the text report now leaves out.

The relief run took 11,115 s (185 minutes) of its 200, with a peak of
8.3 GB for the tool and 25.2 GB for the largest process of the make
target. The continuation took the tree, route, detailed route and final
stages from the relief list's look-ahead by stamp. Verify passed (replay
comparison 0 differences, equivalence proved). Sign-off in a fresh
process (``signoff run --only timing,layout,logic``, variant
``u73_relief``) judged against the baseline and no-edit run met every
bar::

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

This is the first list of changes that the tool itself adopted at 73%.
Setup is better than the baseline's in both modes, hold is the same or
better, and the sign-off figures equal the detailed step's.

The relief list's detailed step ended first, at 10:43, and held; the two
prefixes' steps then took the one route until 11:23, which only their
report lines used (README known issue 64). The report gives the relief
list's map at placement as "removes -186 tracks of overflow", as in
``runs/router_lookahead2.rst`` (README known issue 6).

4. Not run or not checked
=========================

- The relief list held in the full-size run, so no batch after the early
  group ran there, and in the reduced run none of the early lists held.
- No feedback round ran (``rounds`` 0, which early candidates need).
- The reduced run's adopted list is the empty one, so it was not signed
  off again; its blocks are the baseline's.
- The 200 minutes are above the specification's 120 (README known issue
  51).
- No bench was run on the relieved block's final netlist; equivalence
  was proved by verify.
