==============================================================================
Relief run with the trial loop's own time, stopped in its final check
==============================================================================

1. What ran
===========

``make router_relief VARIANT=u73 FLOW_ARGS="ROUTER_UTILIZATION=73"`` ran
at commit 41de3dd, the first with ``trial_min`` (specification 8.3), in
the working build, whose 73% baseline and no-edit run are those of
``runs/router_noedit.rst``. ``relief_run.cfg`` set ``time_min`` 200,
``trial_min`` 30 and two early candidates. Beside it ran unit tests,
sign-off of three databases, the drop's and the scratchpad's placements
and one clean-clone CI run, so the machine's load stood between 17 and
32 for most of the run. It started at 21:17. It was stopped by hand at
00:54, 217 minutes in, while its final check waited for the relief list's
detailed step, so that the work could land. It wrote no report, and no
sign-off or bar was judged.

2. Trials
=========

The initial look-ahead took every stage from the baseline, whose
recorded times gave T_LA 3,303 s and a detailed step of 2,011 s, against
4,928 s and 2,029 s in ``runs/router_release3.rst``, where the baseline
had run beside other work. From the log::

    look-ahead initial: overflow 0, area 6626.1 um2, 3303.092 s
    look-ahead initial: detailed step, 0 violations, 2011.392 s
    relief::run {}                             1824.5 s
    final check: the relief list's look-ahead runs beside 2 early candidates
    cut-back batch 2: prefix1 keeps 1 of 3 changes of relief
    cut-back batch 2: prefix2 keeps 2 of 3 changes of relief

The trial loop made 42 trials in 1,824 s and ended just after its 30
minutes of ``trial_min``. The log does not say what ended it, and the
report that would count ``time_stopped`` was not written. With these
figures the reserve of specification 8.3 (T_out, one group of builds,
replays and T_LA, and two detailed steps) comes to about 150 minutes,
about what was left at that point, so the guard most likely fired as soon
as ``trial_min`` allowed, and ``trial_min`` lengthened the run by little
if at all on this machine.
The trials kept five changes and took two back for the setup budget
(C22 at H3 and C30 at H5), and the relief list holds paddings C31, C32
and C37, three of the five changes of release 1.0.

3. Final check
==============

The relief list and its prefixes ``prefix1`` (C31) and ``prefix2`` (C31,
C32) were built and their trees and global routes run side by side. Each
global route with its repair took 80 to 87 minutes under the load,
against 65 minutes for the baseline's. The relief list's look-ahead ended
its global route with no overflow and 6,621.5 um2 of cells, against
6,626.1 um2 at the initial one.

The detailed steps then took the machine's one route lock in the order
in which they asked for it. ``prefix1`` took it first, and its detailed
route took 58 min 40 s at a peak of 17.7 GB (33 minutes unloaded in
``runs/router_release3.rst``). ``prefix2`` took it next, and the relief
list waited behind both. The early stop of specification 7.7 (known issue
64) ends prefixes that still run when the relief list's check holds, but
here the relief list's detailed step came last, so nothing was left to
stop and the stop saved no time. The run had passed its 200 minutes when
it was stopped, and at the pace of ``prefix1``'s route it would have
ended well over 300 minutes in.

4. Outcome and what follows
===========================

The run shows that the trial loop keeps its time and that the reserve
still ends the trials where it leaves room, on this machine. It does not
show the case of the slower machine, which only the unit tests
(``trial_min.test``) cover. It found that the early group defeats its
own purpose whenever a prefix reaches the route lock before the relief
list, which the specification does not order. The route budget that
replaced the lock (``doc/test_blocks.rst`` section 1.17) lets two routes
of about 17.7 GB run at once, which would have run the relief list's
detailed step beside ``prefix1``'s. The relief list's step should still
be given the first place among a final check's routes, and that is
listed as open. The picture shows the relieved database's placement
without hot spots, since the run wrote no report
(``runs/router_u73_trial_min_place.png``: SRAMs grey with their pin
edges yellow, standard cells blue).

.. image:: router_u73_trial_min_place.png
