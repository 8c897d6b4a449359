==============================================================================
Release target rerun on a slower machine
==============================================================================

1. What ran
===========

``make router_release ROUTER_FREEZE=73`` ran again from a clean checkout
of commit e8e68fc, release 1.0, with an empty build folder. The machine
ran the baseline's stages about a quarter slower than the one of
``runs/router_release3.rst``. The configuration was that of the release,
``flow/noc_router/relief_run.cfg`` with ``time_min`` 200 and two early
candidates. The whole target took 2 h 36 min.

2. Result
=========

The relief run tried nothing. Its initial look-ahead took the baseline's
stages by stamp and counted their recorded times, 6,289 s against the
4,928 s of the release record. With that T_LA the time guard reserved the
final check and left no time for trials. The figures are given in the
following table, beside those of the release.

==========================  ===============  ===============
Figure                      Release 1.0      This rerun
==========================  ===============  ===============
T_LA counted                4,928 s          6,289 s
Trials                      55               0
Left untried by the guard   83               165
Changes adopted             5                0 (empty list)
Spots relieved              3 of 55          0 of 55
Bars met                    14 of 14         14 of 14
Whole target                4 h 55 min       2 h 36 min
==========================  ===============  ===============

The report listed all 55 spots open, each with the reason::

    no change was tried, and the run's time guard stopped further trials

The empty list was adopted, and ``flow/judge_bars.py`` met 14 of 14 bars
because the block it judged was the baseline itself.

3. Cause and fix
================

The guard of specification 8.3 takes its reserve from measured times, so
on a slower machine the reserve of the final check can take the whole run.
The five-change list and the setup gains of release 1.0 therefore depend
on the machine's speed (README known issue 65). The fix is in progress.
Specification 8.3 gives the trial loop ``trial_min`` of its own (20
minutes by default), so that a run with open spots always tries changes,
and section 1.15 of the test-block specification has the release target
fail a relief run that reports open spots and no trial. Neither is yet in
the tool or in ``flow/release.sh``.

4. Not run or not checked
=========================

The stage times, peak memory and sign-off figures of this rerun are not
given here, since its logs are not in this repository. The release
record's 83 untried are candidates or actions, as its report counts them.
