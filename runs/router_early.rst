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
written from the specification by a helper who did not write the change;
39 of its tests fail on the code before it, and each of 21 planted faults
fails at least one. Its start rule of the early group was then found too
strict by reasoning (design review R30) and changed in commit 8386cc9, and
a second helper rewrote and added the time tests from the new text (47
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

3. Not run or not checked
=========================

- The feature has not run at full size. ``flow/noc_router/relief_run.cfg``
  now sets ``lookahead_early`` 2, from which the guard reserves about 164
  minutes of the 220 and leaves about 53 for trials; the release run of
  this stop was started at commit a71dede, before the change.
- The relief list held in no run with early candidates, so the path in
  which it holds beside them ran only in the unit tests.
- The reduced run's adopted list is the empty one, so it was not signed
  off again; its blocks are the baseline's.
