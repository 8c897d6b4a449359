==============================================
Router relief run with the corrected look-ahead
==============================================

1. Runs
=======

The machine had been replaced again, so the build folder was empty and
every database below was built in one session from committed files. The
baseline came from a clean clone of commit d5278fa, whose flow files are
those of the relief run's commit, so the stage stamps agree::

    NUM_CORES=14 make router_relief_config VARIANT=u73 FLOW_ARGS="ROUTER_UTILIZATION=73"
    NUM_CORES=14 make router_continue FROM=.../u73/3_6_groute.odb CONTINUE=u73_baseline \
        FLOW_ARGS="ROUTER_UTILIZATION=73"

The relief run started from a clean clone of commit fdc56a9 once the
baseline's global route was stamped, with the tool's look-ahead measured
as commit 1d8026e changed it (section 3) and ``time_min`` 200::

    NUM_CORES=14 make -o router_relief_config VARIANT=u73 router_relief \
        FLOW_ARGS="ROUTER_UTILIZATION=73"

The forced no-edit run (``make router_noedit``, six threads) ran beside
it. Each final database was signed off in a fresh process
(``signoff run signoff/noc_router.toml --only timing,layout,logic``) and
the bars were judged with ``flow/judge_bars.py``. These steps are those
of ``make router_release``, run one by one, because the release target
would have run the no-edit run's stages while the baseline still held
them.

The stage times (h:mm:ss) are given in the following table. The machine
carried one to three flows at a time.

=====================  ==========  ==========  ==========
Stage                  u73         baseline    no-edit
=====================  ==========  ==========  ==========
Synthesis              0:01:07
Floorplan              0:01:32
Placement              0:06:12
Global route (place)   0:02:20
Tree                               0:12:03     0:14:29
Global route + repair              0:39:39     0:45:25
Detailed route                     0:25:35     0:40:20
=====================  ==========  ==========  ==========

2. Baseline and no-edit run
===========================

The baseline's sign-off figures equal those of ``runs/router_release.rst``
to the last digit (setup WNS -0.155225 ns func SS and -0.061152 ns slow
SS, hold -0.008373 ns func FF and -0.010388 ns slow FF, cell area
6,626.07 um2, no routing violation), and sign-off failed on slack alone,
as before. The no-edit run's ``6_final.odb`` is the baseline's byte for
byte, so the noise is zero again.

3. Initial look-ahead with the corrected measurement
====================================================

The initial look-ahead took its tree and global route from the baseline
(3,102 s there) and measured them in 130 s. Each mode's constraints were
read alone on the tree with ``::clock_tree_built`` set, so the ports
count from their reference registers and both modes have propagated
clocks (``runs/router_lookahead.rst`` section 8). The same database read
as follows under the two measurements.

=========================  ====================  ====================
Figure                     Before (c47e66d)      Now (1d8026e)
=========================  ====================  ====================
Setup WNS / TNS, func SS   -0.1307 / -8.466      -0.1438 / -13.599
Setup WNS / TNS, slow SS   -0.0829 / -9.779      -0.0829 / -9.779
Hold WNS / TNS, func FF    0.0197 / 0            0.0062 / 0
Hold WNS / TNS, slow FF    -0.1937 / -204.273    0.0049 / 0
=========================  ====================  ====================

The slow mode's hold now meets at the global route, as it nearly does at
sign-off after routing (-10.4 ps), and the mission mode reads 13 ps worse
in setup WNS, since its clocks are no longer ideal.

4. Trials
=========

The map held 55 spots, all of the pin-access class, and no GCell
overflowed, so no spot was charged to a macro channel and no macro guide,
gap, blockage or buffer edit was proposed. The guard band of 0.153 ns
froze 8,978 instances (12,436 with 0.249 ns in the earlier run). In
2,653 s the run made 72 trials of 68 changes (40 paddings, 28 pin swaps), kept 8 and
took 3 of them back for setup, leaving five::

    congrelief: C31 padding at H10: kept 43.0 s
    congrelief: C32 padding at H11: kept 36.2 s
    congrelief: C37 padding at H12: kept 40.8 s
    congrelief: C48 padding at H17: kept 46.4 s
    congrelief: C55 pin_swap at H29: kept 52.2 s

A typical spot of the report reads::

    H10  pin_access  box 32.490 94.620 33.060 95.190 um 1 GCells  layers M2,M3
      overflow 0 -> 0  peak ratio 1.000 -> 1.000  pins 19 -> 19
      changes tried C31 kept
      result open: C31 was dropped by the final check, which built list prefix0 without it; 0 of 1 changes kept

and the spots that no candidate reached say so, for example
``result open: no change was tried, since the guard band (guard_band_ns
0.153) froze 28 cells that its candidates would have moved or rewired``.
The picture shows the input's placement with the 55 spots in orange and
the SRAM pin edges in yellow (``runs/router_u73_lookahead2_spots.png``).

.. image:: router_u73_lookahead2_spots.png

5. Final check and cut-back
===========================

The final look-ahead of the five changes took 2,619 s. It gained 39 ps of
mission-mode setup WNS and 0.93 ns of TNS, and lost on four counts::

    congrelief: final look-ahead loses: H49 open again on the look-ahead's route: 1 GCells past both
        pin-access thresholds; func_fast hold_wns_ns 0.0061 against 0.0062; slow_slow setup_wns_ns
        -0.0852 against -0.0829; slow_fast hold_wns_ns 0.0048 against 0.0049

Only the reopened spot was blamed (on C31). The worst slow-mode setup
endpoints moved from ``u_ni.u_rx.expected[69]`` to ``expected[110]``, in
the interface's receive logic, which no kept change touched, so the loss
comes from the tree and the repairs after it (README known issue 4). The
cut-back judged the list without C31 (``cut1``) and the empty list
(``prefix0``) side by side. ``cut1`` lost 3.3 ps of slow-mode setup WNS and
0.82 ns of TNS, again on endpoints no change touched, and the empty list
was adopted::

    congrelief: cut-back: cut1 loses (slow_slow setup_wns_ns -0.0862 against -0.0829;
        slow_slow setup_tns_ns -10.6019 against -9.7794), 2 spots closed
    congrelief: cut-back adopts prefix0 of 1 lists that hold

=========================  ===============  ===============  ===============
Figure at the look-ahead   Initial          Five changes     cut1
=========================  ===============  ===============  ===============
Setup WNS / TNS, func SS   -0.1438/-13.599  -0.1046/-12.672  -0.1001/-13.312
Setup WNS / TNS, slow SS   -0.0829/-9.779   -0.0852/-9.666   -0.0862/-10.602
Hold WNS, func FF          0.0062           0.0061           0.0063
Hold WNS, slow FF          0.0049           0.0048           0.0050
Cell area, um2             6,626.1          6,623.1          6,623.3
=========================  ===============  ===============  ===============

6. Continuation, sign-off and bars
==================================

The empty list's continuation took its tree and global route from the
adopted look-ahead and its detailed route and final stage from the
baseline, so its ``6_final.odb`` is the baseline's byte for byte.
``congrelief verify`` passed (replay comparison 0 differences,
equivalence proved by dprove), and sign-off failed on slack alone, as the
baseline's does. ``flow/judge_bars.py`` first stopped undecided, because
a stage taken from the look-ahead brought its results but not its logs,
and the continuation had no ``5_1_grt.log``::

    judge_bars: undecided: no global-route log: [Errno 2] No such file or directory: '.../u73_relief/5_1_grt.log'

Commit 949b473 makes a taken stage bring its logs and reports, as a
reused stage does. For this run the bars were judged with the adopted
look-ahead's own ``5_1_grt.log``, the log of the route the continuation
took::

    setup WNS func SS          pass  -0.1552 ns against -0.1552 ns, noise 0.0000 ns
    setup TNS slow SS          pass  -5.5980 ns against -5.5980 ns, noise 0.0000 ns
    hold WNS slow FF           pass  -0.0104 ns against -0.0104 ns, noise 0.0000 ns
    judge_bars: 14 of 14 bars met

As in ``runs/router_lookahead.rst``, the bars are met only because the
block handed back is the baseline. None of the 55 spots was relieved.

7. Time
=======

The run took 8,863 s (148 minutes) of its 200, against the
specification's default of 120, at a peak of 9.2 GB. Its look-aheads
count 3,233 s (taken from the baseline), 2,619 s, and 2,938 s and 3,227 s
for the two candidates judged side by side (the empty one again from the
baseline).

8. Not run or not checked
=========================

- The release target itself was not run (section 1).
- No feedback round ran (``rounds`` 0).
- ``cut1`` was judged at the look-ahead only. The five-change list was
  taken through the stock flow outside the tool (section 9).
- The report gives the relief list's map at placement as "removes -186
  tracks of overflow", 186 tracks above the input's, where the
  look-ahead's route of the same list has no overflow. The cause is not
  traced (README known issue 6).
- No bench was run on the final netlist, which is the baseline's.

9. Check run of the five-change list
====================================

To see whether sign-off agrees with the final check, the five-change
list that the check refused was continued outside the tool from the
final look-ahead's replay, taking its tree and global route from that
look-ahead (variant ``u73_relief5``, ``flow/stage.py`` at commit 949b473,
whose taken stages now bring their logs)::

    python3 flow/stage.py --design noc_router --variant u73_relief5 \
        --from-odb .../u73_relief5/3_8_replayed.odb --from-lookahead .../u73/relief/lookahead/final \
        --reuse .../build/noc_router:u73_baseline --make-args "ROUTER_UTILIZATION=73" \
        --stages seed,cts,grt,droute,final

Its detailed route took 1,672 s and ended with no violation. Sign-off in
a fresh process failed on slack alone, as the baseline's does, and
``flow/judge_bars.py`` against the baseline and the no-edit run met every
bar, with setup better in both modes and hold no worse::

    setup WNS func SS          pass  -0.1126 ns against -0.1552 ns, noise 0.0000 ns
    setup WNS slow SS          pass  -0.0611 ns against -0.0612 ns, noise 0.0000 ns
    setup TNS func SS          pass  -7.6000 ns against -9.2780 ns, noise 0.0000 ns
    setup TNS slow SS          pass  -5.4010 ns against -5.5980 ns, noise 0.0000 ns
    hold WNS func FF           pass  -0.0082 ns against -0.0084 ns, noise 0.0000 ns
    hold WNS slow FF           pass  -0.0104 ns against -0.0104 ns, noise 0.0000 ns
    cell area                  pass  6623.1 um2, -0.04% (at most +3.0%)
    judge_bars: 14 of 14 bars met

=========================  ====================  ====================
Sign-off figure            Baseline              Five changes
=========================  ====================  ====================
Setup WNS / TNS, func SS   -0.1552 / -9.278      -0.1126 / -7.600
Setup WNS / TNS, slow SS   -0.0612 / -5.598      -0.0611 / -5.401
Hold WNS / TNS, func FF    -0.0084 / -0.0162     -0.0082 / -0.0159
Hold WNS / TNS, slow FF    -0.0104 / -0.0202     -0.0104 / -0.0202
Cell area, um2             6,626.1               6,623.1
Routing violations         0                     0
=========================  ====================  ====================

The list's changes against the baseline are compared at the look-ahead
and at sign-off in the following table (ps; positive is better).

=========================  ====================  ====================
Change of the list         Look-ahead (global    Sign-off
                           route)
=========================  ====================  ====================
Setup WNS, func SS         +39.2                 +42.6
Setup TNS, func SS         +927                  +1,678
Setup WNS, slow SS         -2.3                  +0.1
Setup TNS, slow SS         +113                  +197
Hold WNS, func FF          -0.1                  +0.2
Hold WNS, slow FF          -0.1                  +0.0
=========================  ====================  ====================

So the final check refused a list that meets the bars. Its losses of
2.3 ps of slow-mode setup WNS and 0.1 ps of hold at the global route did
not survive the detailed route and extraction, where the list gained in
both modes. With budgets of zero from the no-edit run, the look-ahead's
own error against sign-off, a few picoseconds, decides the check (README
known issue 59). The picture shows the list's final placement, fill
included, with the 55 spots of the map
(``runs/router_u73_lookahead2_list5_final.png``).

.. image:: router_u73_lookahead2_list5_final.png

``congrelief verify`` on the list passed (replay comparison against the
look-ahead's replay 0 differences, equivalence of the pin swap proved by
dprove). The block that the tool handed back is still the baseline. This check run
is not the tool's result, and the spots that the five changes closed at
placement (4 of 55) were not measured on the routed block.
