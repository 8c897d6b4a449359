=====================
Design review
=====================

1. Review of the plan
=====================

Before any design work the plan was worked through on concrete inputs, each
chosen to make its method give a wrong or illegal result, and its budgets
were recomputed. Every fault that could be shown with a failing case was
fixed in the plan, and no requirement was eased. A fault is rated high when
it lets a bar fail or a wrong result pass, and medium when it misleads the
block owner or loses run time without a wrong result.

The faults found and their fixes are listed in the following table. Unit
tests are in ``tests/unit/`` and run records in ``runs/``. A record marked
(to come) is not written yet.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A macro moved at placement sits on rows, end caps, taps and
       followpins laid for its old place, and its supply pins get no vias.
       The legalizer and timer see nothing wrong, so the move is kept and
       sign-off fails placement and the grid. A turn of 90 degrees puts the
       pins on an edge that faces away from the logic.
     - high
     - A macro guide rebuilds rows, end caps, taps and the supply grid
       around both footprints with the floorplan stage's own scripts. Only
       R0, R180, MX and MY are allowed, with the pin edge facing the logic.
       The move is kept only if placement, the tap rule, the grid check and
       the macro's supply connections pass, and is otherwise reported as a
       recommendation.
     - ``macro.test``, which moves a fakeram7 and an RM_IHPSG13 macro and
       checks placement, rows with end caps and taps, ``check_power_grid``
       and the macro's supply pins, and refuses a 90-degree turn. Sign-off
       placement, macro and grid checks in ``runs/router_relief.rst`` (section
       14).
   * - R2
     - The legalizer treats a partial blockage with a density limit as
       fully blocked and ignores a soft one. The legalization of the clock
       tree stage then either empties the region, leaving a ring of
       overflow, or fills the padded gaps with tree and hold buffers.
     - high
     - Density targets are met by moving cells, and the blockage is kept
       soft as a marker only. Room is reserved only by hard blockages over
       empty sites, counted against the room that the tree and hold repair
       need.
     - ``relief.test``, in which padded and blockage output stays put
       under the stock legalization, partial blockages are soft and gap
       blockages hard over empty sites. Look-ahead overflow in
       ``runs/router_relief.rst`` (sections 12 to 16).
   * - R3
     - Before the tree, paths into the SRAMs show hold near zero at the fast
       corner because clocks are ideal. A guard on the slack of any scene
       then freezes the channel buses and the crossbar, which are the cells
       relief must touch. A hold budget on pre-tree figures says nothing
       about the routed result.
     - high
     - The freeze guard uses setup slack at the slow corner, in both modes,
       only. Hold before the tree is judged by the loss of minimum data-path
       delay on the touched paths, and real hold is seen in the look-ahead.
     - ``timing.test``, in which a bus driver into a fakeram7 with negative
       ideal-clock hold is not frozen, while drivers of paths that fail
       setup in either mode are. Look-ahead hold in
       ``runs/router_relief.rst`` (sections 12 to 16).
   * - R4
     - The placement-time map holds every clock as one unbuffered net of
       thousands of sinks and traces it as a spread net. It lacks the tree,
       the hold buffers at the SRAM inputs and the later repair buffers. A
       channel cleared at placement fills again, and a pre-tree final check
       reports zero while the bar fails.
     - high
     - Clock nets are left out of the map and tracing and are replaced by a
       tree allowance and room for hold buffers. A look-ahead on a scratch
       copy (stock clock tree stage, then stock global route) calibrates
       both at the start and serves as the final check, which fails the run
       if it overflows.
     - ``runs/router_relief.rst`` (sections 12 to 16), with predicted overflow,
       look-ahead overflow and the stock post-tree global route side by
       side
   * - R5
     - Synthesis flattens the netlist and keeps names only on registers. A
       purely combinational crossbar then owns no named cell, a vote of
       neighbours charges its cells to the input ports or the allocator,
       and the count of cells named directly hides the error.
     - medium
     - Tracing reads the RTL's module connectivity when the run is given
       it, and charges an unnamed cell to the innermost module on every RTL
       path between its fan-in and fan-out registers. Without it, the cell
       is reported as inferred logic under the registers' common parent.
     - The tracing score (``congrelief::score_tracing``) of the reduced
       router against its hierarchical synthesis (``make
       router_small_hier``), see R20. No unit test yet, and no run record
       holds the score yet.
   * - R6
     - A pin-access spot has no overflow before or after any change, so a
       rule that keeps a change only when overflow falls rejects every
       candidate. The spot is neither relieved nor listed, and pin swaps
       never land.
     - high
     - Each class has its own measure of gain. A pin-access spot gains when
       its peak usage ratio on the two lowest routing layers, or its pins
       per GCell, falls, and is closed when both are below threshold.
       Ranking uses overflow plus the excess over the high-water ratio.
     - ``pinaccess.test``, in which a spot without overflow keeps a
       padding trial by the pin-access measure
   * - R7
     - A rejected trial leaves its padding in the legalizer and advances
       the counters that name new buffers and nets. A later kept trial
       includes the stale padding, and the replay gives another placement
       and other names, so later commands miss their objects.
     - medium
     - Undo restores the database, the routes, the legalizer's padding and
       the name counters. The change list sets and clears padding where
       the tool did, and names every new object explicitly.
     - ``relief.test``, with rejected padding and buffer trials ahead of a
       kept change. The replay must match every instance's name, master,
       location and orientation.
   * - R8
     - A rerun of deterministic steps with no edits gives one identical
       sample, so the noise allowance is zero. A budget for each change
       then rejects everything, and a budget applied per change adds up
       over many changes. Costs taken with ideal clocks and global-route
       parasitics miss the routed figures by tens of picoseconds.
     - high
     - The noise is measured by a forced no-edit run, and a zero result is
       written into the specification as zero. Setup budgets are cumulative
       over the kept changes. The look-ahead compares timing and area with
       the baseline at the same stage.
     - The forced no-edit run on the 82% router, in
       ``runs/router_noedit.rst``. Look-ahead comparison in
       ``runs/router_relief.rst`` (sections 12 to 16).
   * - R9
     - A 60-minute budget cannot hold the trial loop. Each trial times the
       whole block in four scenes and legalizes it all, and a macro move
       displaces about a fifth of the cells. About 180 trials at 1 to 2.5
       minutes take 3 to 7.5 hours.
     - high
     - Trials are timed in the worst setup scene, with all four scenes once
       for each hot spot. Candidates are capped for each class, macro moves
       are screened by track arithmetic (two for each channel at most), and
       the budget is 2 hours with the look-aheads. The serial time of one
       trial is measured on the reduced router and scaled.
     - Run time and trial count in the report's ``runtime`` of every
       full-size run, recorded in ``runs/router_relief.rst`` (run 2: 24
       trials in 42 minutes, without the look-ahead)
   * - R10
     - Three full flows at once (two in detailed routing at about 15.5 GB
       each, the tool at 16 GB) reach 47 GB of the 48 GB machine. The
       first release needs about ten full flows, more than one session
       holds.
     - high
     - At most two full flows run at once, with the tool stage ahead of
       them. The baseline runs once and its figures are kept, and the full
       flow resumes by stage.
     - Peak memory in ``runs/router_baseline.rst`` (16.3 GB in the
       detailed route at 78%) and ``runs/router_relief.rst`` (3.8 GB for
       the tool)
   * - R11
     - A tool share of 1% of cell area with 2% in reserve ignores that later
       repair grows the tool's own cells too, and that the difference in
       downstream growth between the relieved and baseline runs can move by
       whole points when timing is lost.
     - medium
     - The tool's own cap is 1%/(1+g), with g the baseline's growth from
       placement to the final database. The look-ahead holds area after
       the tree to the baseline's at the same stage.
     - Cell area at placement, after the tree and final, in
       ``runs/router_baseline.rst`` and ``runs/router_relief.rst`` (both to
       come)
   * - R12
     - The 20-minute CI leaves no room for planted faults, because a
       constraints fault rebuilt from synthesis costs another 8 minutes. At
       a comfortable utilization the reduced router has no overflow, so
       relief and the tool faults run on nothing.
     - medium
     - Each planted fault has its own line in the CI budget. The
       constraints fault is caught on the reduced database already built,
       by the load check or the early sign-off check. The reduced router
       has its own frozen utilization at which its global route overflows.
     - The time of each step that ``tests/ci.sh`` prints, and of each
       planted fault that ``tests/faults/run.sh`` prints.
       ``runs/router_small_floorplan.rst`` found no utilization or macro
       arrangement at which the reduced router overflows, so that part of
       the fix is not met, and the end-to-end step
       (``tests/e2e/run_small.sh``) relieves pin-access spots only.

2. Later reading of the plan
============================

A second reading of the fixed plan, on the same terms, found the cases
listed in the following table. Each was fixed, and the specification
sections named carry the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R13
     - A hard blockage that reserves a gap stays in the database through
       the rest of the flow. Filler insertion cannot use its sites, so rows
       are left with sites that hold neither a cell nor a filler, and the
       well and implant continuity that fillers provide is broken there.
     - high
     - Gap blockages are named ``congrelief_gap_<n>``. The flow hook
       ``PRE_FILLCELL_TCL`` (``flow/remove_gaps.tcl``) deletes them after
       detailed routing's antenna repair, which is the last legalization,
       and before filler insertion. A project check on the final database
       fails on any row site that holds neither a cell nor a filler
       (specification 7.5).
     - The fill check ``flow/check_fill.tcl`` (``make
       router_small_fill_check``) on the final database. On the full
       router it found every site of the 78% relief continuation filled
       (``runs/router_relief.rst``, section 4). No unit test yet of the
       hook.
   * - R14
     - The test for an unfixable spot counted demand that a change could
       still remove: the clock allowance of sinks that may move, dont-touch
       nets that can take a detour, and the pins of a macro that a guide may
       move. A relievable spot is then listed as unfixable and passes the
       overflow bar.
     - high
     - Only demand that no permitted change can remove counts as fixed.
       The arithmetic is given term by term in the report (specification
       7.7).
     - ``unfixable.test``, in which a register cluster whose tree
       allowance may move is not listed, and the clock-pin spot of a
       dont-touch fakeram7 is listed with its arithmetic. No unit test yet
       of a dont-touch net that can detour or a macro that a guide may
       move.
   * - R15
     - A kept change can raise overflow in another spot, or reopen a
       pin-access spot already closed, because the acceptance rule only
       forbids GCells newly over capacity.
     - high
     - A change is rejected if it raises overflow in any GCell outside its
       own spot, or takes any GCell over both pin-access thresholds. The
       final look-ahead checks every closed spot again, pin access
       included (specification 7.6 and 7.7).
     - ``accept.test``, in which a trial that raises overflow in another
       spot is undone, and ``accept_pins.test``, in which a trial that
       takes a GCell outside its spot to the pin threshold is undone. No
       unit test yet of the final look-ahead's recheck of closed spots,
       which ``runs/router_relief.rst`` (sections 12 to 16) will show.
   * - R16
     - When the final look-ahead loses, the tool can only cut the change
       list back or fail, so one bad change late in the list throws away
       every good change after it.
     - medium
     - The look-ahead's overflow and timing losses are fed back into relief
       for a bounded number of rounds. Only the changes responsible are
       removed or replaced, and the rounds have their own time budget.
       After the rounds the list is cut back by building and ranking lists
       that drop the changes responsible, each alone or together, before
       prefixes and the empty list (specification 7.7 and 8).
     - No unit test yet. Rounds and removed changes in
       ``runs/router_relief.rst`` (sections 12 to 16).
   * - R17
     - In a test block, a port accepts a transfer while the other clock
       domain behind it is in reset. The transfer is lost, or sits in a FIFO
       whose other side restarts empty, and credits go out of step.
     - high
     - The reset of each domain alone is specified for each block. The
       ports into the domain close, both sides of every FIFO that crosses
       into it are cleared, and the credits and outstanding entries are
       cleared with them. Each reset is tested alone in mid-traffic, with an
       access in the first cycle after it ends.
     - The router testbench ``tests/cases/noc_router/tb/tb_noc_router.sv``,
       run by ``tests/cases/noc_router/tb/run.sh`` (reduced parameters in
       CI). It resets the interface alone (``ni_reset_pulse``) and the core
       alone (``core_reset_pulse``), each in mid-traffic, fails on a port
       active in reset, and checks the access in the first cycle after
       each reset (``check_first_access``). The scratchpad testbench
       ``tests/cases/scratchpad/tb/tb_spm_top.sv``, run by
       ``tests/cases/scratchpad/tb/run.sh`` (short in CI, long for a
       release), resets each domain alone in mid-traffic on all four ports,
       fails on a port open in reset, and checks the first access after
       each reset and the arbiter order that follows it.
   * - R18
     - Tracing by connectivity cannot tell apart two combinational modules
       in series, such as a crossbar followed by a decoder, because every
       RTL path passes through both. One of them is charged with the other's
       cells.
     - medium
     - A tie is reported as inferred with all its candidates, and tracing
       is scored on the scratchpad as well in its release (specification
       7.4).
     - The tracing score of the reduced router, in which a tie is right
       only when its candidates include the true module (2,695 of 2,695
       right). No unit test yet. The scratchpad's score comes with its
       release.

3. Cases found in the work
==========================

More cases came up while the tool was built and run. Each changed
the plan, and the specification sections named carry the fix. They are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R19
     - A spot surrounded by full GCells cannot be spread at all under the
       rule that no GCell outside the spot gains overflow, because every
       cell moved out of it lands next to it. The spot stays open although
       the block has room one GCell further out.
     - high
     - The rule applies outside the spot's region, which is the spot, the
       GCells it encloses and a ring one GCell wide. A ring GCell may gain
       overflow only when it belongs to no other spot and the region's
       total overflow falls by more than the ring gains (specification
       7.6).
     - ``relief.test``, which relieves a congested cluster, and
       ``accept.test``, in which a gain in another spot is still refused
   * - R20
     - The stock synthesis of the router names no module in its cells, so
       nearly all tracing goes through connectivity. There a buffer that
       synthesis put on an RTL wire has no RTL logic of its own, and logic
       that synthesis merged from repeated RTL reaches each sink through
       another copy, so no instance reaches every sink and such cells tie
       or are inferred.
     - medium
     - For a cell with one signal input, an instance's wires count as its
       logic. An instance qualifies when each sink is reached by some
       logic of that instance (specification 7.4).
     - The tracing score of the reduced router: 99.82% of the cells that
       are not ties right, and 2,695 of 2,695 ties right. No unit test
       yet.
   * - R21
     - Two macros stacked with no gap, whose pins lie closer to the edge
       than the kit's wide-metal spacing (``rd_out[0]`` of a
       fakeram7_128x64 is 0.048 um from its edge, and ASAP7's M4 asks
       0.072 um next to the neighbour's obstruction), leave detailed-route
       violations that no global route shows. The congestion map finds no
       spot there, and no cell action can clear them. The router at 82%
       ends its stock route with eight such violations.
     - high
     - Macro pin edges are found from the placement and the technology
       (specification 7.3) and relieved by a macro guide that opens the
       joint by the missing clearance, moving the macros beyond it into
       free room; a joint without room is listed as unfixable with its
       clearance arithmetic (7.5, 7.7).
     - ``macro_edge.test``, and ``runs/router_relief.rst`` section 7,
       where analysis of the 82% router finds all eight joints
   * - R22
     - The flow routes globally with one SDC (the func mode), while the
       tool reads both modes. The global router takes the clock nets of
       the timer's command mode, the mode read last, so the tool routed
       the slow clock before its multiplexer as a clock where the flow had
       routed it as a signal, and the restore of the re-placed router at
       73% stopped with ``GUIDES`` on 63 neighbouring nets. The tool's own
       list of clock nets held only the command mode's.
     - high
     - Every global route of the tool takes as command mode the first mode
       whose clock nets the flow's route marked in the database, and the
       clock-net list asks each mode in turn (specification 7.1).
     - ``restore_spec.test`` (written from 7.1 by an engineer who did not
       write the code; ``restore_spec-9``, a timing-driven route, is a
       listed miss) and ``gap_load.test`` 7 to 13; the 73% analyze and
       relieve pass the restore.

   * - R23
     - The look-ahead timed both modes in one session. The constraints
       compute each port's ``-reference_pin`` from the built tree while
       they are read, which needs ``::clock_tree_built`` and a session with
       one mode, so every port counted from the ideal clock edge, and the
       file that propagated the clocks reached the slow mode's clocks
       only. The final check of the first full-size run with the look-ahead
       lost on a slow-mode hold figure of -194 ps that sign-off read as
       -10.4 ps, and the mission mode had been timed with ideal clocks.
     - high
     - Each mode is read alone on the look-ahead's database with the tree
       built, written back with ``write_sdc`` and read from there, and a
       clock left ideal stops the run (specification 7.7).
     - ``lookahead_sdc.test`` (written from 7.7 by an engineer who did not
       write the code; six of its seven cases fail on the code before the
       fix), and ``runs/router_lookahead.rst`` section 8 on the reduced
       router

   * - R24
     - A continuation's tree and global route taken from the final
       look-ahead brought their results only, so the continuation had no
       ``5_1_grt.log`` and the bars on global-route overflow stopped
       undecided after the second full-size run with the look-ahead.
     - medium
     - A taken stage brings its logs and reports by the stage's prefixes,
       as a stage reused from a finished run does (``flow/stage.py``).
     - ``tests/flow/test_lookahead_logs.py`` (written from the rule by a
       engineer who did not write the code; six of its nine tests fail on
       the script before the fix), and the check run of the five-change
       list in ``runs/router_lookahead2.rst``

   * - R25
     - The final check compared global-route timing with budgets from the
       no-edit run, which are zero because the flow repeats itself
       exactly, so the look-ahead's error of a few picoseconds against
       sign-off decided it. In the second full-size run with the
       look-ahead it refused a five-change list that, taken through the
       stock flow, met all 14 bars with setup better in both modes.
     - high
     - With ``detail`` set, a list that holds at the global route in
       every figure but timing is routed in detail and extracted by the
       flow, and its setup and hold are timed there, each corner in a
       session of its own with its Liberty alone, against the initial
       look-ahead's detailed figures (specification 7.7).
     - ``lookahead_detail.test`` (26 cases) and
       ``tests/flow/test_lookahead_detail.py`` (15 tests), each written
       from 7.7 by an engineer who did not write the code and seen failing
       on broken copies; on the 73% baseline's final database the step
       gave sign-off's figures in all eight scene checks
       (``runs/router_detail.rst``)

   * - R26
     - The detailed step ended the look-ahead script with a ``return`` at
       its top level, which ``tclsh`` allows and ``openroad`` refuses. The
       flow tests ran the script in ``tclsh`` and passed, and the first
       release start stopped with ``LOOKAHEAD`` on the initial
       look-ahead.
     - medium
     - The step ends with ``exit 0``, and the flow tests start the script
       in ``openroad``, as the tool does.
     - ``tests/flow/run.sh``: 9 of its 115 tests fail on the script with
       the ``return``

   * - R27
     - With the detailed step, the final check still refused a list for a
       closed spot found open again at the global route, although the
       step counts the overflow and detailed-route violations that such a
       spot stands for. The five-change list of the second full-size run
       with the look-ahead has no timing loss at the detailed step and
       would still have been refused for spot H49.
     - high
     - With ``detail`` set, a spot open again is no loss. The list the
       outputs hold, adopted, kept after a lost check or held, reports
       each such spot ``open`` with the loss's figures in its reason, and
       its count of closed spots follows (specification 7.7).
     - ``lookahead_reopened.test`` (13 cases, written from 7.7 by a
       engineer who did not write the code and seen failing on broken
       copies; its case overflow-3 found the lost path unmarked, fixed in
       commit d7b67e9), and ``runs/router_detail.rst`` section 4

   * - R28
     - A stage was up to date on its stamp and result alone, so a
       continuation folder written before taken stages brought their logs
       stayed without ``5_1_grt.log``, and the release run's bars stopped
       undecided.
     - medium
     - A stage whose ORFS log is missing from a variant that keeps logs is
       done again (``flow/stage.py``), and the stand-in flow writes the
       stage logs as ORFS does.
     - ``tests/flow/test_stage_logs.py`` (written by an engineer who did not
       write the change; four of its six tests fail on the script before
       it), and the continuation of ``runs/router_detail.rst`` section 6
   * - R29
     - The final check judged the relief list first and built cut-back
       candidates only after it lost, so at full size, where one
       look-ahead with the detailed step takes about 88 to 103 minutes,
       the run judged one list and adopted the empty one unbuilt for
       want of time (``runs/router_detail.rst`` section 6), although a
       list of the same changes had met every bar.
     - medium
     - ``lookahead_early`` (specification 7.7 and 8.3): the relief list is
       judged side by side with the prefixes the bisection would take
       first, and the guard reserves one group and one detailed step for
       each early prefix instead of two look-aheads one after the other.
     - ``tests/unit/lookahead_early.test`` (44 tests, written by an engineer
       who did not write the change; 39 fail on the code before it, and
       each of 21 planted faults fails at least one), and the reduced
       router's run in ``runs/router_early.rst``
   * - R30
     - The early group started only while T_group + e x T_DS + T_out was
       left, but the guard stops the trials at that reserve less T_out,
       the last trial ends past it and the outputs are written before the
       final check, so every run that spent its trial time would have
       judged the relief list alone. Found by reasoning before the first
       full-size run; the reduced run started the group only because its
       trials ran out first.
     - high
     - The group starts while its look-aheads fit, T_LA + e x T_DS
       (specification 8.3), and may run past the end by its builds and
       replays. The same shortfall in the start rule of later cut-back
       candidates stays (README known issue 62).
     - Tests early_time-4 to 10 of ``tests/unit/lookahead_early.test``,
       rewritten and added by a second engineer from the new text (47 tests
       in all; four of them fail on the rule before the fix, and one is
       the full-size arithmetic of a run stopped by the guard), and the
       full-size run of ``runs/router_early.rst``
   * - R31
     - The early group waited for all its lists, so when the relief list
       held, its prefixes' look-aheads still ran to their end, about an
       hour of detailed steps on the one route in the full-size run of
       ``runs/router_early.rst`` section 3.
     - medium
     - When the relief list holds, the prefixes still running are stopped
       and left unjudged (specification 7.7). Every process under each job
       is stopped with SIGSTOP before any is killed, so that none escapes
       the tree, which frees the detailed-route lock.
     - ``tests/unit/lookahead_early_stop.test`` (12 tests, written by a
       engineer who did not write the change; 6 fail on the code before it
       and 2 on a fix that ends the job process alone). Not yet run at
       full size.

4. Review of the floorplan and repair rule
==========================================

The floorplan and the repair rule of the plan were changed after the first
full-size runs, and the changed plan was reviewed again on the same terms.
The cases it found are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - ORFS sizes the core from cell and macro area alone, so the halo
       rings and channels around the SRAMs come out of the rows. Kept at
       2 um around ten SRAMs, they take about 1,640 um2, and at the old
       82% the final cells (about 6,540 um2) no longer fit the rows left.
       A ramp in 3% steps can jump from a clean run to one that does not
       place, and a check that counts only the macros and channels passes
       until hours into the run.
     - high
     - The rows halo (``MACRO_ROWS_HALO_X`` and ``_Y``) and the channel
       width are fixed and never shrink. The test-block specification
       derives the rows left as a function of the utilization and the
       window in which the estimated final cells fit 95% of them (73% to
       76%, where the stock placer stops at 77%). The utilization is
       raised in 1% steps within it. ``flow/check_rows.tcl`` fails any
       variant whose estimated final cell area exceeds 95% of the free
       rows, in the floorplan stage and again after placement.
     - The derivation in ``doc/test_blocks.rst`` (section 1.13). The
       check failing at 78% and passing at 72% to 77% with the edge
       strips cut, the placements of 75% to 77% side by side, and the
       clock-tree stage at 73% to 76%, in ``runs/router_floorplan.rst``.
   * - S2
     - With the repair after global route on in the baseline, both
       look-aheads and every continuation, a baseline and a relieved run
       need about 11 hours, past the 8-hour session, and the plan still
       gave 2 hours a flow.
     - high
     - The look-ahead runs its tree and global route through the flow's
       own stage script, and a continuation takes them from the look-ahead
       of the adopted list when the stage stamps agree, so it starts at
       the detailed route (``flow/stage.py --from-lookahead``). Each piece
       resumes by stage from ``build/``. The repair's time is taken down
       at its cause.
     - ``tests/flow/test_lookahead.py`` (taken when the stamps agree, run
       when a seed, setting or file differs). Run 12's continuation and
       its final look-ahead gave identical tree and route databases
       (``README.md``, full-size runs). Stage times and peak memory in
       each full-size record.
   * - S3
     - A setting such as ``TNS_END_PERCENT`` of 5, offered for run time,
       leaves about 95% of the failing endpoints unrepaired while the
       step still runs, so a weakened baseline passes the bar. Negative
       margins, ``SKIP_*`` repair flags, dropping the slow mode and a
       longer period do the same.
     - high
     - A speed fix is taken only if it is true of the design, stands in
       the sign-off constraints too, and gives setup and hold in both
       modes no worse on the saved global-routed database than without
       it. The weakening settings are never used.
     - The with-and-without comparison in ``runs/router_grt_repair.rst``.
   * - S4
     - Two ramp steps started together reach detailed route within minutes
       of each other, and at 15 to 27 GB each can pass 48 GB and end the
       session.
     - medium
     - ``flow/stage.py`` holds a machine-wide lock through the detailed
       route stage, and a second one waits for it.
     - ``tests/flow/test_route_lock.py``, and the peak memory of each
       route in the run records.
   * - S5
     - Four mesh ports of 142 pins each take all four edges, so a host port
       on an edge of its own cannot be placed, and the interface's SRAMs
       are again left to the placement script.
     - medium
     - The host port shares the south edge with port S, each on its own
       half. The west and east ports' banks stand in columns beside their
       pins, the north and south ports' banks are stacked at the east end
       of their stretch of edge so that their pockets are no narrower than
       the west and east ones, and the interface's receive banks flank the
       host pins (``flow/floorplan_plan.tcl``, ``flow/io_constraints.tcl``,
       ``doc/test_blocks.rst`` section 1.11).
     - The pin regions in the placement logs and the floorplan picture
       ``runs/router_floorplan_place.png``, in
       ``runs/router_floorplan.rst``.
   * - S6
     - SRAMs placed exactly at planned places on the row grid (0.27 um)
       leave their M4 pins off the M4 tracks (0.048 um pitch), by up to
       30 nm. The first detailed route at 73% stopped in its first pass
       with DRT-0255 (no path to a pin) along the pin edges of the south
       and east columns. Found by the run, not by the review.
     - high
     - ``place_macro`` is left to move each SRAM onto the tracks (less
       than one pitch up), and ``flow/macro_place.tcl`` stops if a signal
       pin on M4 is off the tracks or a gap falls below the channel width
       less one pitch.
     - ``runs/router_floorplan.rst`` section 7 (the stopped route, its
       picture, and the same database with the SRAMs moved onto the
       tracks routing past the stop). The check was seen failing on the
       stopped run's database. The reduced router in CI runs the same
       script.

5. Review of the second release
===============================

The plan for the second release (the scratchpad on IHP SG13G2, the
router's netlist drop and the release runs of both) was reviewed on the
same terms before either block was floorplanned. The cases it found are
listed in the following table. A row whose last column says "open" has
its check or run still to come.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The drop's ``fakeram_256x64`` banks are 42.00 um tall. With the
       full set's arrangement the west and east columns need about
       135 um for three banks, their halos and channels in a core of
       129 to 134 um, so their banks overlap at every step that fills the
       rows.
     - high
     - The drop has its own arrangement, derived before its ramp
       (``doc/test_blocks.rst`` section 1.16, ``flow/floorplan_plan_drop.tcl``),
       and ``flow/check_floorplan.tcl`` fails a floorplan with two
       overlapping macros or a pocket of rows narrower than the derived
       34.88 um.
     - ``tests/unit/floorplan_pockets.test`` fails the check on the full
       set's arrangement with the drop's banks (4.47 um of overlap at
       76%) and on the drop's arrangement at 80%, and passes it at 76%.
       The drop's placement picture and ramp through the global route at
       75% to 77% are in ``runs/router_drop.rst``.
   * - T2
     - On a block whose stock route leaves violations each detailed route
       takes 2 to 2.5 hours, so three routes one at a time and a tool run
       overrun one session.
     - high
     - A release target starts from a clean checkout of the release
       candidate with an empty build folder and resumes by stage in the
       next session. Routes at once follow from their measured peaks,
       summed under 40 GB.
     - open: the release records of the scratchpad and the drop, with
       their stage times, peaks and resume points.
   * - T3
     - The scratchpad's banks take most of its area, so with a fixed
       aspect ratio a 1% step of utilization moves the row fill by about
       six points, and an area growth taken from the router lets a step
       through whose real fill is over 100%.
     - medium
     - The die's width is set by the bank rows and their channels, and
       the ramp shrinks only the logic band, in steps of about two points
       of estimated row fill, with the kit's 20% growth until the block's
       first full run (``doc/test_blocks.rst`` sections 2.8 to 2.10 and
       2.14).
     - The window's derivation, and ``runs/scratchpad_floorplan.rst``
       with the fill of steps 1 to 4 and the check seen stopping 82 rows
       (estimated fill 96.2%). The check again with the block's own
       growth is open.
   * - T4
     - Thresholds set from the drop's own baseline contradict the rule
       that no setting is chosen for one block, and the pin-access pair
       was never set on ASAP7.
     - medium
     - The drop runs with ``flow/noc_router/relief_run.cfg`` as it
       stands. On IHP the pair and the guard band are set once from the
       scratchpad's frozen baseline and recorded before the tool is
       judged there. The ASAP7 values are kept without a run that sets
       them, and the README lists them as such.
     - open: the scratchpad's thresholds record and the drop's relief
       record.
   * - T5
     - A channel sized for its buses may never overflow, so macro-channel
       relief may go unjudged at full size.
     - medium
     - The sizing rule stays. If no spot is charged to a channel, the
       known issues say so and name the unit cases that cover channel
       relief.
     - open: the relief reports of the scratchpad and the drop. At
       placement the drop's 75% to 77% steps charge none of their 55 to
       99 pin-access spots to a channel (``runs/router_drop.rst``), while
       the scratchpad's global route overflows over its inner banks from
       step 3 (``runs/scratchpad_floorplan.rst``), and its first step
       stopped at the route stage's global route with 845 tracks over,
       548 of them inside the inner banks, because the rule took a rate
       per um that the global router does not grant. Since 9677985 the
       channels are counted in whole GCells at the router's rounded
       capacity, and 115 and 116 rows pass that global route with no
       overflow, while 112 rows stop there in the band's middle
       (``runs/scratchpad_ramp.rst`` sections 5 to 7).
