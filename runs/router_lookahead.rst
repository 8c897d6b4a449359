=====================================
Router relief run with the look-ahead
=====================================

1. Run
======

This is the first full-size relief run of the router with both
look-aheads, the final check and the cut-back on, on the 73% baseline of
``runs/router_release.rst``. It ran from a clean clone of commit c47e66d::

    NUM_CORES=14 make VARIANT=u73 router_relief FLOW_ARGS="ROUTER_UTILIZATION=73"

with ``flow/noc_router/relief_run.cfg`` at that commit: 280 minutes, no
feedback round (``rounds`` 0), two cut-back candidates side by side, 14
cores for each look-ahead, and the thresholds of the earlier runs
(guard band 0.249 ns). The machine was otherwise idle apart from CI, which
ran twice beside it.

2. Initial look-ahead taken from the baseline
=============================================

A look-ahead at full size takes one to two hours (README known issue 51),
so the initial one, which runs the stock tree and global route stages on
the input unchanged, was taken from the baseline ``u73_baseline``, which
ran exactly those stages on the same database. ``flow/lookahead.tcl``
passes ``--reuse`` to ``flow/stage.py``, which copies a stage whose stamp
equals the baseline's, and writes the baseline's recorded stage times into
``reused_seconds``, which the tool counts into T_LA::

    stage.py: noc_router/lookahead cts reused from u73_baseline (1451 s there)
    stage.py: noc_router/lookahead grt reused from u73_baseline (5227 s there)
    congrelief: look-ahead initial: the script took stages from an earlier run, whose 6678 s count in its time
    congrelief: look-ahead initial: overflow 0, area 6626.1 um2, 6833.689 s

The first attempt (commit 7c0e510) ran the tree again instead, because
its stamp differed from the baseline's in one line,
``MIN_CLK_ROUTING_LAYER=M4``. The tool's route script sets that variable
in its own environment, which every look-ahead inherits, and ORFS leaves
variables that come from the environment out of ``vars.sh``, so no
look-ahead's stamp could ever equal the baseline's or the continuation's.
The run was stopped after ten minutes, and commit c47e66d drops the flow's
and the platform's variables from the environment that ``stage.py`` gives
ORFS. With them set by hand, the dry run then gave the baseline's five
stamps exactly.

3. Trials
=========

The map was calibrated from the initial look-ahead (k = 1.151 tracks per
sink and direction, 2,120 hold buffers), so trials were refused for
overflow growth outside their spot where the look-ahead's route sits at
capacity (README known issue 40). The guard band froze 12,436 instances
and 12,111 nets. The trials ran from the first spot in rank order until
the time guard, whose reserve at T_LA = 6,834 s was about 245 minutes,
stopped them after 2,019 s. Their course is given in the following table.

==============================  ============================================
Figure                          Relief run
==============================  ============================================
Trials                          24 (22 padding, 2 pin swap) at H1 to H12
Kept at their trial             5 paddings (C1, C12, C19, C20, C24)
Taken back for setup            3 (C1, C19, C20), their spots over the
                                setup budget
List                            C12 (H3) and C24 (H12), paddings
Refused                         12 for no gain in the spot, 5 for overflow
                                growth of one or two tracks outside it, 2
                                for a GCell left passing the pin-access
                                thresholds
==============================  ============================================

4. Final check
==============

The list was replayed onto a fresh copy and judged by the final
look-ahead, whose tree stage took 1,009 s and global route stage 4,514 s
(4,039 s of it in the stock repair), 5,633 s in all. Its figures against
the initial look-ahead's are given in the following table (ns, slow
corner for setup and fast for hold, at the global route stage).

=========================  ====================  ====================
Figure                     Initial (baseline)    Final (C12, C24)
=========================  ====================  ====================
Overflow                   0                     0
Cell area, um2             6,626.1               6,623.2
Setup WNS / TNS, func      -0.1307 / -8.466      -0.1049 / -6.626
Setup WNS / TNS, slow      -0.0829 / -9.779      -0.0806 / -8.657
Hold WNS / TNS, func       0.0197 / 0            0.0197 / 0
Hold WNS / TNS, slow       -0.1937 / -204.273    -0.1940 / -204.246
=========================  ====================  ====================

The list gained setup in both modes, 25.8 ps of WNS and 1.84 ns of TNS
in the mission mode, and lost 0.3 ps of hold WNS in the slow mode. With
the zero budgets of the no-edit run that loss is a loss, and the log
says::

    congrelief: final look-ahead loses: slow_fast hold_wns_ns -0.1940 against -0.1937

The slow mode's hold at the look-ahead, -194 ps with 204 ns of TNS, lies
far from sign-off's figure for the same baseline after routing, -10.4 ps
and 0.02 ns (``runs/router_release.rst`` section 4), and its worst paths
start at the host ports. The path from ``host_tx_last`` into
``u_ni.u_tx.sending``, which is clocked by ``clk_ni`` in both modes,
misses hold by 125.8 ps in the slow mode and meets it by 19.7 ps in the
mission mode. Three causes were tested on the initial look-ahead's
database and ruled out:

- a session with the fast Liberty alone gave the same -0.1937 ns, so it
  is not the mixing of corners that the sign-off notes describe;
- a session with the slow mode alone gave the same figure, with and
  without ``::clock_tree_built`` set;
- reading both modes with ``::clock_tree_built`` set, as sign-off and the
  flow's tree stage do, left the slow mode unchanged and moved the
  mission mode's hold to -0.180 ns, so that change was not kept.

The port budgets of both modes come from sign-off's ``at_mean_arrival``,
which is the likeliest place left to look. The cause is not traced
(README known issue 58).

5. Cut-back
===========

No change was blamed for the hold loss, since no kept change touched the
worst path to a losing endpoint, so batch 1 was empty and the bisection
of batch 2 judged the one length between 0 and 2, ``prefix1`` (C12
alone). Its build replayed the prefix, and its look-ahead took 5,187 s.
It lost on setup TNS in the slow mode, by 41 ps::

    congrelief: cut-back: prefix1 loses (slow_slow setup_tns_ns -9.8204 against -9.7794), 1 spots closed
    congrelief: cut-back stopped with 1 candidates unjudged: the time left is spent
    congrelief: adopted the empty list unbuilt

=========================  ====================  ====================
Figure                     Initial (baseline)    prefix1 (C12)
=========================  ====================  ====================
Setup WNS / TNS, func      -0.1307 / -8.466      -0.1287 / -8.003
Setup WNS / TNS, slow      -0.0829 / -9.779      -0.0829 / -9.820
Hold WNS / TNS, func       0.0197 / 0            0.0197 / 0
Hold WNS / TNS, slow       -0.1937 / -204.273    -0.1937 / -204.206
Cell area, um2             6,626.1               6,624.8
=========================  ====================  ====================

With 40 minutes left to the run's end, against the 130 that a candidate
needs (T_group and T_out), the empty list (batch 3) was adopted unbuilt,
as specification 7.7 gives. The outputs therefore hold a change list of
its header alone and a copy of the input, the relief run's own list is
kept as ``relief_changes.tcl``, the report's status is ``open``, and every
one of the 55 spots of the calibrated map is left open with the reason::

    result open: left open by the final check, which adopted the empty list unbuilt because the time left allowed no further build, so its figures are the input's and no unfixable test was made

The report's last lines::

    run time 13615.362 s, 24 trials taking 708.05 s (mean 29.502 s, longest 76.364 s), peak 5592 MB, 130 candidates or actions left untried by the time guard
    status open

The run took 13,615 s (227 minutes) of its 280, against the
specification's default of 120 minutes, at a peak of 5.6 GB for the
tool; the three look-aheads of this run count 6,834 s (taken from the
baseline), 5,633 s and 5,187 s. The picture below shows the input's
placement with the 55 spots in orange and the SRAM pin edges in yellow
(``runs/router_u73_lookahead_spots.png``).

.. image:: router_u73_lookahead_spots.png

6. Continuation and sign-off
============================

The make target replayed the header-only list, which gave a database
equal in content to the input, so every stage of the continuation
``u73_relief`` had the baseline's stamp and was copied from it::

    stage.py: noc_router/u73_relief droute reused from u73_baseline (3941 s there)
    stage.py: noc_router/u73_relief final reused from u73_baseline (295 s there)

Its ``6_final.odb`` is therefore the baseline's byte for byte.
``congrelief verify`` passed (replay comparison 0 differences,
equivalence proved by dprove), and sign-off ran in a fresh process
(``--only timing,layout,logic``, ``build/signoff/lookahead_relief``),
failing on slack alone, as the baseline does. ``flow/judge_bars.py``
against the release baseline and no-edit run gave::

    setup WNS func SS          pass  -0.1552 ns against -0.1552 ns, noise 0.0000 ns
    setup TNS slow SS          pass  -5.5980 ns against -5.5980 ns, noise 0.0000 ns
    hold TNS slow FF           pass  -0.0202 ns against -0.0202 ns, noise 0.0000 ns
    judge_bars: 14 of 14 bars met

Every bar is met, because the block that the tool handed back is the
baseline. None of the 55 spots was relieved, and the baseline has no
detailed-route violation or overflow to fix. The run shows that the final
check holds the bars when every list it can judge in the time loses,
and that at this time limit it can judge only two lists.

7. Not run or not checked
=========================

- No feedback round ran (``rounds`` 0), and batch 3 was not built.
- The guard band of 0.153 ns derived at 73% was set only after this run.
- The cause of the slow mode's hold at the look-ahead is not traced
  (section 4), and the final check lost on it by 0.3 ps.
- The relief list (C12, C24), which gained 25.8 ps of mission-mode setup
  WNS at the look-ahead, was not taken through detailed routing and
  sign-off, since the final check did not adopt it.
- No bench was run on the final netlist, which is the baseline's.

8. Cause of the slow-mode hold figure
=====================================

The figure was traced afterwards on the reduced router's baseline at its
global route (``make router_small``), where the look-ahead's measurement
read the slow mode's hold at FF as -112 ps. Two faults of the measuring
session, which holds both modes, gave it:

- The constraints compute each port's ``-reference_pin`` from the built
  tree while they are read, and only with ``::clock_tree_built`` set.
  The session did not set it, and with both modes loaded no clock arrival
  is found at that point even when it is set, so every port counted from
  the ideal clock edge while its registers saw the tree's insertion delay
  (107 ps at the reduced router's ``u_ni.u_tx`` registers).
- The clocks were propagated by a second file read into each mode. Its
  ``all_clocks`` gave the slow mode's clocks in both reads, so the
  mission mode was timed with ideal clocks. Its setup and hold figures in
  the tables above are therefore ideal-clock figures.

Since commit 1d8026e each mode is read alone on the look-ahead's database
with ``::clock_tree_built`` set and written back, and the measurement
reads the written files (specification 7.7). On the reduced router this
gave the same figures as a one-mode session does:

=====================  ====================  ====================
Hold WNS at FF (ns)    Before the fix        Resolved
=====================  ====================  ====================
func                   0.0196 (ideal)        0.0117
slow                   -0.1121               0.0117
=====================  ====================  ====================
