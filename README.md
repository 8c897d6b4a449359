# congrelief

congrelief is a Tcl congestion-repair tool that runs inside OpenROAD on a
placed, globally routed block, ahead of the clock tree. It finds every
routing hot spot from the global router's own capacity and usage, traces
it to its RTL modules, macro channel and nets, relieves it with cell
padding, placement blockages, macro guides, pin swaps and buffer edits,
and writes a report and a change list that replays onto a fresh copy of
the same database.

## Use

```
bin/congrelief analyze CONFIG                          # map, hot spots and tracing only
bin/congrelief relieve CONFIG [-output ODB]            # analysis, relief, look-ahead, report, change list
bin/congrelief replay  CONFIG -changes FILE -output ODB
bin/congrelief verify  CONFIG -changes FILE            # equivalence and replay comparison
```

The run configuration, report, change list and method are specified in
`doc/specification.rst`, and `doc/user_guide.rst` walks through a run.
The flow writes a configuration beside each global route at placement,
as `build/<design>/results/asap7/<design>/<variant>/relief.cfg`.

| Folder | Contents |
|---|---|
| `src/congrelief`, `bin` | the package and its shell entry point |
| `doc` | specification, user guide, change-list format, design review, test blocks |
| `tests/cases/noc_router` | router test block: RTL, SRAM models, bench, constraints |
| `tests/unit`, `tests/e2e`, `tests/faults` | unit tests, end-to-end run, planted faults |
| `flow`, `Makefile` | ORFS settings, hooks and stage stamps for the router |
| `signoff`, `designs` | sign-off configuration, limits and pending list |
| `runs` | records of the full-size and reduced runs |

## Tests

CI runs `.ci/run`, which installs what is missing (Debian's `tcllib`,
`tcllib-critcl` and `procps`) and then runs the test command:

```
tests/ci.sh
```

It needs OpenROAD, Yosys, Verilator and ORFS with `FLOW_HOME` set, and
runs these steps, each timed, ending with a line `N passed, N failed`:

| Step | What it runs |
|---|---|
| `unit_tests` | `tests/unit/run.sh`: unit tests on small ASAP7 and IHP SG13G2 blocks built from the installed LEF at test time; failures are compared with `tests/unit/known_misses.txt` |
| `router_bench` | the router's self-checking bench on the reduced parameter set (Verilator) |
| `flow_scripts` | `tests/flow/run.sh`: stage stamps, the one-route lock, the continuation's use of the look-ahead and stages reused from a finished run, with `flow/stage.py` and `flow/lookahead.tcl` run on a stand-in ORFS flow (`tests/cases/flow_home`), and `flow/judge_bars.py` on small sign-off reports |
| `router_ports` | the router's bench on the reduced set without its probes inside the design, the form that sign-off builds and that runs on a netlist |
| `router_small` | `make router_small_groute`: the reduced router from synthesis to `3_6_groute.odb` |
| `tool_end_to_end` | `tests/e2e/run_small.sh`: relieve, replay and verify on the reduced router, without the look-ahead, and the report checked |
| `sram_equivalence` | `tests/e2e/equiv_sram.sh`: after the end to end, verify on right edits beside the reduced router's SRAMs (must pass) and on a wrong pin swap, a buffer fed from the wrong read bit and an inverting buffer (each must end in a counterexample), SRAMs as black boxes |
| `planted_faults` | `tests/faults/run.sh`: each row of `tests/faults/table.tsv` planted in a copy, and its check must fail |

## Full-size runs

`make router VARIANT=V FLOW_ARGS="ROUTER_UTILIZATION=N"` takes the full
router through the stock flow stage by stage in `build/`, which is a link
to a cache folder made by hand. The stages are synthesis, floorplan,
placement, the global route at placement (`groute`), and then, from a
seed database, the tree (`cts`), the global route with its repair
(`grt`), the detailed route (`droute`) and the final stage. A stage is
redone only when a hash over its settings and the content of the files
they name changes; a seed counts by content alone. Only one detailed route
runs on the machine at a time: `flow/stage.py` holds a lock for it, and a
second one waits.
`make router_relief` runs the tool on the variant's global route at
placement with `flow/noc_router/relief_run.cfg` over the flow's
configuration (`RELIEF_ARGS="-lookahead 0"` leaves the look-ahead out),
replays the change list onto a fresh copy and continues the stock flow
from it. The look-ahead runs its tree and global route, and with its detailed step
(`detail` 1 in `relief_run.cfg`) its detailed route and final stage,
through the same stage script, so the continuation takes them, with their
logs and reports, from the final look-ahead where the stamps agree (the
replay is identical in every byte, as it was for run 12 of
`runs/router_relief.rst`).
A stage of a look-ahead or of the continuation whose stamp equals that of
the stock run of the same database (`BASELINE`, by default
`VARIANT_baseline`) is copied from it (`flow/stage.py --reuse`), so the
initial look-ahead and the continuation of an empty list take the
baseline's stages, and the initial look-ahead counts their recorded run
time.
`make router_noedit` does the same with an empty change list.
`make router_thresholds VARIANT=V` derives the thresholds of the
specification's section 8.1 from the variant's baseline run.
`make router_release ROUTER_FREEZE=N` is the release run: from one
global route at utilization N it runs the baseline, the no-edit run and
the relief run side by side, signs each off in a fresh process and
judges the requirements' bars with `flow/judge_bars.py`
(`doc/test_blocks.rst` section 1.15).
`make router_trace_score` scores tracing on the full router, and needs
only its stock and hierarchical syntheses. Records are
kept in `runs/`.

## Status

Release 1.0 is commit e8e68fc. `make router_release ROUTER_FREEZE=73`
ran on it as one command from a clean clone with an empty build folder
(`runs/router_release3.rst`, 4 h 55 min, largest process 25.0 GB). It
built the router from its sources to the global route at placement, ran
the stock baseline and the no-edit run, and ran the tool, which kept and
adopted five changes. The replay, the continued stock flow and sign-off
in fresh processes followed, and all 14 bars of the requirements were
met against the baseline with zero noise. Setup improved in mission mode
(WNS -112.6 against -155.2 ps, TNS -7.60 against -9.28 ns) and slow mode,
hold is no worse, with 0 violations, no overflow and cell area -0.04%.
The relief run took 193 minutes against the specification's 120 (known
issue 51), and the freeze rule is not met (known issue 1). Commit
90bed83, after the release, stops the early prefixes once the relief
list holds (known issue 64), which would have saved about 55 minutes of
that run; it has run on the unit block only.

The router is frozen at 73%, the highest step that the stock flow
completes, where the freeze rule of the requirements is not met (known
issue 1). Its baseline, its no-edit run and a relief run without the
look-ahead were signed off in `runs/router_release.rst`, and rebuilt
from committed files with the same figures in `runs/router_lookahead2.rst`.
Two full-size relief runs with the look-ahead, the final check and the
cut-back (`runs/router_lookahead.rst` at commit c47e66d, and
`runs/router_lookahead2.rst` at commit fdc56a9, with the look-ahead timed
as sign-off times the block) lost every list they judged on global-route
timing against zero noise and adopted the empty list, although the
refused list of the second run met every bar when taken through the stock
flow outside the tool (known issue 59). The final check now times a list
on its detailed route and extraction (`runs/router_detail.rst`, commits
cc693ab to d7b67e9), which gives sign-off's figures on the baseline. On
the reduced router it adopted a four-change list that met all 14 bars at
sign-off. At full size (commit ce1631c) its three-change list lost 32 ps
of slow-mode setup WNS and 5.9 ns of slow-mode TNS at the detailed step,
no time was left for a cut-back candidate, and the empty list was adopted,
so the 73% block handed back is again the baseline. The release target
ran as one command (commit e31cc1f), on a build folder that held the
baseline's stages, not an empty one; its bars stopped undecided for a
missing log (known issue 61, since fixed) and were met, 14 of 14, when
judged by hand. Sign-off of the refused three-change list fails the same
four bars with the same figures as the detailed step.
Since commit 273abaf the final check can judge the relief list beside
the cut-back's first prefixes (`lookahead_early`, specification 7.7), so
that a run whose look-ahead takes most of its time judges three lists
instead of one. On the reduced router (`runs/router_early.rst` section 2)
all four lists judged lost and the empty list was adopted. At 73%
(section 3, commit 22982b2, 200 minutes) the tool kept five changes,
judged them at the detailed step beside two prefixes, and adopted them;
sign-off in a fresh process met all 14 bars, with mission-mode setup WNS
-112.6 against -155.2 ps and TNS -7.60 against -9.28 ns, slow-mode setup
and every hold figure no worse, 0 violations, no overflow, cell area
-0.04%, verify passed. This is the first non-empty list the tool has
adopted at 73%. The run took 185 minutes against the specification's
120 (known issue 51). The release target completed from an empty build folder
in `runs/router_release3.rst` with the same lists, figures and bars.
The CI figures come from a clean clone of commit be461c5, on which all
eight steps passed in 674 s (unit tests 508 s with 697 passed and the 7
listed misses failed, bench 10 s, bench without probes 8 s, flow scripts
93 s with 121 passed, reduced router 300 s, end to end 181 s, SRAM
equivalence 90 s, planted faults 373 s), beside the release run's final
check. The commits after it change records and documents only. The full-size
figures name their run record and commit.

### Met

- Release 1.0 (commit e8e68fc): the release target ran as one command
  from an empty build folder and met 14 of 14 bars
  (`runs/router_release3.rst`), with the same five-change list and the
  same sign-off figures as the run below, verify passed, and the
  baseline and no-edit run rebuilt with the earlier figures and zero
  noise.
- The bars of the requirements at 73% with a list the tool adopted
  itself (`runs/router_early.rst` section 3, tool at commit 22982b2):
  five changes kept, judged at the detailed step beside two prefixes
  (`lookahead_early`), adopted, replayed, continued through the stock
  flow and signed off in a fresh process, 14 of 14 bars met with setup
  better than the baseline's in both modes, 0 violations, no overflow,
  cell area -0.04%, verify passed. One run so far; three of its 55
  pin-access spots are relieved.
- The router test block at both sizes, with its bench passing on both,
  each reset alone tested in mid-traffic with an access in the first
  cycle after it. The top selects its reduced parameter set under
  `NOC_ROUTER_REDUCED`, and the bench's checks inside the design are
  built only with `NOC_ROUTER_PROBES`, so that sign-off's port-only form
  of the bench runs on the final netlist (CI step `router_ports`).
- The floorplan of the architecture (`doc/test_blocks.rst` sections 1.11
  to 1.13, `runs/router_floorplan.rst`): each port's pins on its own
  edge, the host port sharing the south edge with port S, each unit's
  SRAMs beside its pins with the pin edge toward the logic, channels of
  one width from the sizing rule (2.97 um at full size) and the 2 um rows
  halo kept, and no rows in the channels to the core edge. The row check
  fails a variant whose estimated final cell area passes 95% of the free
  rows (seen failing at 78%, and at 79% and 80% before the edge rows were
  cut). The tree stage does not yet pass at every step of the window
  (known issue 1).
- Every stock repair step on in every run: the repair after global route
  runs again (`runs/router_grt_repair.rst`), and the repair after the
  tree runs in `flow/post_cts.tcl` with the stock helper once the SRAM
  clock pins have joined the tree.
- The flow resumes by stage on content stamps, one detailed route runs on
  the machine at a time, and a continuation takes the tree and global
  route of the look-ahead that judged its list when the stamps agree,
  and its detailed route and final stage after the detailed step
  (CI step `flow_scripts`, 37 of its tests on a stand-in flow, 15 of them
  in `tests/flow/test_lookahead_detail.py`). Run 12's
  continuation and final look-ahead gave identical tree and route
  databases.
- The final check of specification 7.7: feedback rounds rebuild the
  judged list (replay to the first barred change, later changes tried
  again), and the cut-back builds candidate lists side by side and adopts
  the one that closes the most spots. `final_check_spec.test` (40 tests
  written from the specification) passes on the unit blocks with a
  stand-in look-ahead. At full size the cut-back has built and judged
  candidates side by side (`runs/router_lookahead2.rst`); no feedback
  round has run there.
- The look-ahead's detailed step (specification 7.7): a list that holds at
  the global route is routed in detail and extracted by the flow and
  timed there, each corner in a session of its own, and a spot it reopens
  is reported open instead of refusing it. On the 73% baseline's final
  database the step gives sign-off's figures in all eight scene checks,
  and on the reduced router the cut-back adopted a four-change list that
  met all 14 bars at sign-off with setup and hold better than the
  baseline's (`runs/router_detail.rst` sections 2 and 3, commit e31cc1f).
  It is tested by `lookahead_detail.test` (26 cases),
  `lookahead_reopened.test` (13) and `tests/flow/test_lookahead_detail.py`
  (15), each written from the specification by a helper who did not
  write the code.
- Tracing against a hierarchical synthesis at both sizes, scored in the
  three classes of specification 7.4 (`make router_small_trace_score`,
  `make router_trace_score`, `runs/router_small_trace.rst` and
  `runs/router_trace.rst`, on a working copy of 4478c52): reduced router
  89.85% exact, 10.03% ancestor, 0.12% wrong, and full router 90.66%,
  9.27% and 0.07%, against bars of at least 80%, at most 15% and at most
  5%, with every tie holding its module and every instance above 1% of
  the cells at least half exact. The crossbar is exact for 218 of 270
  cells (reduced) and 504 of 835 (full), where it had none. The caveats
  are known issue 19.
- The equivalence proof fails on a wrong pin swap, a wrong-net buffer and
  an inverting buffer beside the reduced router's SRAMs, with the SRAMs
  as black boxes, and passes the right edits there
  (`runs/router_small_equivalence.rst`, CI step `sram_equivalence`).
- Power and IR drop signed off on the router (`runs/router_power_ir.rst`):
  every item passes on the 82% baseline and on run 12 (21.5 mW, worst
  drop 0.24% of the supply), with run 12's guides growing the worst
  drops slightly (known issue 48). `signoff/pending` is empty. At 73%
  the release run's sign-off passed the power and IR groups on the
  baseline, the no-edit run and the relieved block (21.879 mW and
  21.88 mW, `runs/router_release3.rst`); the relief list there holds no
  macro guide.
- Unit tests: the CI step passed on the clean clone of be461c5, 697
  passed and 7 failed, the seven listed in `tests/unit/known_misses.txt`
  (known issues 6 and 53) and no other.
- The tool restores the flow's global route on the re-placed router:
  every route of the tool takes the clocks of the mode whose clock nets
  the flow's route marked, so the slow clock stays a signal net as it was
  there (specification 7.1). At 73% the restore had stopped with
  `GUIDES` on 63 nets; it now passes, and analyze finds 42 hot spots
  (`restore_spec.test`, written from the specification by a helper who
  did not write the code, and `gap_load.test`).
- The release run's bars are judged by `flow/judge_bars.py` from three
  sign-off reports and the relief run's global-route log
  (`doc/test_blocks.rst` section 1.15), with 53 tests written from those
  rules (CI step `flow_scripts`).
- The release run from a clean clone at 73% (`make router_release
  ROUTER_FREEZE=73`, `runs/router_release.rst`): the shared global route,
  the baseline and the no-edit run through the stock flow, each signed
  off in a fresh process, with the no-edit run equal to the baseline in
  every figure (zero noise), and the baseline equal to the earlier 73%
  run of `runs/router_floorplan.rst` section 8. The relief run and its
  continuation ended with 0 detailed-route violations, no global-route
  overflow, legal placement, 6,623.2 um2 of cells (-0.04%), its replay
  identical and its netlist proved equal (known issue 51 says how it
  was run).
- The tool end to end on the reduced router (`tests/e2e/run_small.sh`,
  CI's thresholds and caps, no look-ahead), with the replay identical to
  the tool's result and the edited netlist proved equal to the input:
  20 hot spots, 7 changes tried, in 122 s on the clean clone of 02b3142.

History on the old floorplan (`runs/router_baseline.rst`,
`runs/router_noedit.rst`, `runs/router_relief.rst`): the 82% baseline's
eight violations came from SRAMs that the old column script abutted; its
no-edit run repeated the flow byte for byte, so the noise was zero; and
relief run 12 (commit 7f22dfb) opened seven of the eight joints, with one
violation left at the joint it left closed, WNS better in both modes
(func SS +9.6 ps, slow SS +1.6 ps) but TNS worse (0.541 ns func, 0.073 ns
slow; known issue 4).

### Open

- Two relief runs with the look-ahead at 73% (`runs/router_early.rst`
  section 3 and the release run of `runs/router_release3.rst`) met all
  14 bars with the same non-empty list, which relieved three of 55
  pin-access spots, and 52 spots stay open or reduced; the runs before
  them met the bars only by handing back the baseline. In `runs/router_detail.rst` section 6 the
  final check timed the three-change list on its detailed route and
  found it worse than the baseline by 32 ps of slow-mode setup WNS and
  4.6 ns and 5.9 ns of setup TNS, on endpoints that no kept change
  touched, and the time left allowed no cut-back candidate. The
  five-change list of `runs/router_lookahead2.rst`, which holds the same
  three changes and two more, met every bar at sign-off, so lists of the
  same changes land far apart after the stock repair and route (known
  issues 4 and 59). The run took 146 minutes against the specification's
  120 (known issue 51).
- The freeze rule is not met (known issue 1): no step of the window that
  the stock flow completes leaves detailed-route violations, and the
  router is frozen at 73%, where the stock route ends clean.
- The relief run at 73% (`runs/router_release.rst`, tool at commit
  7f8b263, no look-ahead) misses the timing bars: with zero no-edit
  noise, setup TNS at SS is worse in both modes (func -11.810 against
  -9.278 ns, slow -8.222 against -5.598), slow setup WNS is worse
  (-75.3 against -61.2 ps) and hold TNS at FF by 0.5 and 2.6 ps. It meets
  the bars on violations (0), overflow (0), placement, cell area
  (-0.04%), equivalence and other classes; 8 of 14 bars met. Its 16
  relieved spots are pin-access spots by the specification's rule (known
  issue 54).
- The final check can judge two or three lists at full size without the
  detailed step and one or two with it, since a look-ahead there takes
  44 to 111 minutes and the detailed step 30 to 38 more (known issues 25
  and 51), and no feedback round has run at full size. Early candidates
  (commit 273abaf, `runs/router_early.rst`) judge three lists in one
  group; at 73% the group's relief list held, on the reduced router all
  four lists judged lost. The pin-access pair cannot be
  derived from a clean baseline; the guard band of 0.153 ns derived at
  73% was used in `runs/router_lookahead2.rst` (known issue 55).
- The reduced router's global route at placement does not overflow
  anywhere in its window (known issue 2), so CI relieves pin-access spots
  only.

The known issues are listed in one place, below.

## Known issues

Each item gives its reason. Items marked *miss* are targets not met;
*weak* are shortfalls found by a probe, a test or by reasoning, and each
ends with the bar of the requirements that it bears on, if any, and why
it is left as it is.

1. *miss* The freeze rule of the requirements, the first utilization at
   which the stock flow leaves detailed-route violations, is not met on
   the router's floorplan (`doc/test_blocks.rst` sections 1.11 to 1.13,
   `runs/router_floorplan.rst` sections 5 to 10). The floorplan was
   corrected three times on the way: the rows of the edge channels were
   cut, the north and south banks were stacked, and the SRAMs were moved
   onto the M4 tracks, after the first stock detailed route (73%) stopped
   in its first pass with DRT-0255 at the pin edges of the SRAMs that
   stood off the tracks. On the final plan the stock flow stops before
   the detailed route at every step above 73% of the window (73% to 76%):
   the legalization after the stock repair leaves cells unplaced, one in
   the south-west corner after the global route stage's repair at 74%,
   and 7 and 89 at the mouth of port S's pins after the tree stage's at
   75% and 76%. The placer fills the rows to its target density, the
   lower bound plus `PLACE_DENSITY_LB_ADDON` of 0.10 (about 0.95 from 74%
   up), which the flow's own description names as a cause of such
   failures, and no global route at placement overflows at any step
   (usage 23% to 24%). Three attempts at a step that routes with
   violations failed: the ramp itself, each port's pins spread over its
   stretch, and `PLACE_DENSITY_LB_ADDON` of 0.05, which moves the
   placer's target by 0.004 only, since the target follows its lower
   bound of 0.91 to 0.95 from 74% up (`runs/router_floorplan.rst`
   sections 8 to 10). The router is therefore frozen at 73%, the highest
   step that the stock flow completes, where the stock detailed route
   ends clean: the bar on violations asks the relieved block to stay at
   zero, and the tool works there on pin-access spots only, since
   nothing overflows. The 82% baseline and relief runs 1 to 12 belong to
   the old floorplan and stay as history. The floorplan-stage row check
   uses the cell area before placement (0.5% above the placed area), and
   the plan knows two banks per unit and stops on any other macro name.
   Bar: the baseline's freeze, and with it every bar that is judged
   against the baseline.
2. *miss* The reduced router does not overflow at placement. Three
   attempts, recorded in `runs/router_small_floorplan.rst`, all left the
   global route without overflow: utilization from 55% to 75% (80% and
   85% do not place), SRAM channels of 5, 3 and 1.5 um, and routing layers
   cut to M2–M5 and M2–M4. The best figure is 0 tracks with M2 at 45%.
   On ASAP7 every fakeram7 pin reaches M5 within its own GCell, and the
   reduced block's wiring per area is too low to fill a GCell. A fourth
   attempt, the new floorplan with its 2.16 um channels and rows halo,
   left no overflow at 55%, 70%, 75%, 76% or 77% (78% does not place); at
   77% 1,043 M2, 518 M3 and 381 M4 GCells sit exactly at capacity and none
   above (`runs/router_small_floorplan.rst`). CI therefore relieves
   pin-access spots only, at 55%.
3. *miss* The reduced router has about 11,000 cells at synthesis (13,600
   placed) against about 6,000. The interface's reorder state for sixteen
   sources alone is about 3,000 cells, and no function was cut.
4. *miss* The relief of the frozen 82% baseline does not hold setup TNS.
   Four runs of three kinds missed it (`runs/router_relief.rst` sections
   14 to 16): run 6 without the look-ahead (func SS WNS 14.3 ps and TNS
   0.71 ns worse than the baseline), runs 10 and 11 with the look-ahead,
   its feedback round and its cut-back, and run 12 with the setup retry.
   The best figures are run 12's: WNS better in both modes (+9.6 ps
   func, +1.6 ps slow) but TNS worse by 0.541 ns (func) and 0.073 ns
   (slow). In run 11 every list that the look-ahead judged, one guide of
   0.048 um alone included, lost 5 to 7 ps of slow-mode WNS after the
   tree, and the loss was traced to the global route of the clock root
   `clknet_0_clk_ni` taking another topology (8.5 ps more on the launch
   side), through a net that no change touched. The tool cannot steer
   the stock tree stage and its router, the specification's blame rule
   names only changes on data paths, and run 11's cut-back, which tried
   prefixes only, therefore ended at the empty list, which opens no
   joint. The placement-time estimates of the trials do not predict these
   losses either. The cut-back now builds lists that drop each blamed
   change alone, all of them, and prefixes, and adopts the best that
   holds (specification 7.7), with the stock repair after global route on
   in the look-ahead. On the re-floorplanned 73% block it has now run
   twice (`runs/router_lookahead.rst`, `runs/router_lookahead2.rst`) and
   ended at the empty list both times. In the second run, with the
   corrected measurement, the five kept changes gained 39 ps of
   mission-mode setup WNS at the look-ahead and lost 2.3 ps of slow-mode
   WNS and 0.1 ps of hold at FF in both modes, and the list without the
   one blamed change lost 3.3 ps of slow-mode WNS, each loss on
   endpoints of the interface's receive logic that no change touched.
   With the zero noise of the no-edit run every such move is a loss.
   The 82% figures stand as they are. At 73% the run of
   `runs/router_early.rst` section 3 (commit 22982b2) judged its
   five-change list at the detailed step beside two prefixes, adopted
   it, and met all 14 bars at sign-off with setup better in both modes
   (func SS WNS -112.6 against -155.2 ps, TNS -7.60 against -9.28 ns;
   slow SS WNS -61.1 against -61.2 ps, TNS -5.40 against -5.60 ns). Its
   two prefixes lost, so which list holds is still found only by
   judging it.
   Bar: setup and hold against the baseline, through the list the final
   check adopts; met at 73% in one run with a non-empty list, missed at
   82%.
5. *weak* The look-ahead takes about 10 minutes on the reduced router and
   45 minutes at full size on the earlier machine (82% router: tree stage
   1,561 s and global route 1,005 s on six cores, `runs/router_relief.rst`
   section 10) and 15 to 22 minutes on the current one (section 15),
   before the stock repair after global route was turned on, which adds
   about 47 minutes to each (known issue 25). The specification's
   `time_min` of 120 minutes cannot hold both look-aheads and the trials. The full-size run set 240 minutes in its
   configuration (`flow/noc_router/relief_run.cfg`). CI runs the end-to-end
   step without the look-ahead.
   Bar: the time limit of specification 8.3, which is open; no bar of
   the requirements.
6. *weak* The feedback rounds and the cut-back of specification 7.7
   build each list in a child run that replays the judged list up to its
   first dropped change and applies the later changes again as trials,
   and the cut-back judges its candidates side by side. This has been
   seen on the unit blocks only, with a stand-in for the look-ahead
   (`lookahead_spec.test`, and a development run with two kept paddings,
   in which a dropped first change made the second one a trial again and
   two candidates were judged at once). The following are known gaps.
   - A built list is routed in full and timed once after its re-applied
     trials, without the per-spot setup take-back of 7.6; the look-ahead
     judges its timing.
   - A change kept before this version carries no recorded candidate, so
     a list built from it drops it with that reason instead of trying it
     again.
   - `lookahead_parallel` candidates each need a tool run and a
     look-ahead at once; their memory at full size has not been
     measured, and nothing checks it.
   - The start rule of a candidate uses T_group with a build of
     2 x T_load. A candidate with many re-applied trials may have some of
     them stopped by its own time guard, and at full size the first group
     starts only if the rounds ended within their estimates.
   - The bisection of batch 2 assumes that a longer prefix loses whenever
     a shorter one does.
   - When the outcome is `lost`, the trials of the rounds are in their
     own folders only, not in the report's `changes`.
   - On the unit block of `final_check_spec.test` with the look-ahead on,
     relief leaves the map at placement 5 tracks above the input's
     (`overflow_removed` -5, spot H1 from 0 to 2 tracks through the full
     route after relief, not through any trial); the cause is not traced.
   - Specification 7.7 and 8.3 leave open whether candidates of later
     batches count as unjudged in `stopped`, whether a cut that equals a
     prefix after refusals counts as that prefix in the bisection, the
     forms of the `-rebuild`, `-exclude` and `-limits` files, the loss
     kinds other than `build`, and whether a child's `caps.tried`
     includes the counts handed to it. Several changes applied again in
     one build, the unfixable test on a list's own placement, and new
     spots formed by a round are not covered by a test.
   - Overflow near no kept change forms a new spot only outside every
     existing spot, and only where the round's map matches the losing
     look-ahead's.
   Six unit tests assert rules that specifications 5, 7.7 and 8.3
   replaced and are listed as misses in `tests/unit/known_misses.txt`
   (a seventh listed miss, `restore_spec-9`, is known issue 53):
   `report-3` (a prefix cut without being measured again), `final-1`
   (the relief list's losses kept in the report's `final`), `final-2` (the prefix cut-back when no time is
   left), `final-3` (a cut-back from the relief list after a round), and
   `lookahead_spec-20` and `deadline_corner-20` (a removal-only round past
   its deadline). The worked deadlines of `round-limits-1`,
   `deadline_corner-12`, `-13` and `-19` were recomputed with the
   cut-back's group of 8.3.
   Bar: all of them at full size, through the list the final check
   adopts; open until the tool runs on the new baseline.
7. *weak* A trial that passes the map checks costs 17 to 48 s on the
   reduced router and 68 to 101 s on the full router (78%, relief run 2),
   mostly the four-scene timing update; an undone trial costs 11 to 25 s.
   Each spot that keeps a change adds a full route of about 160 s.
   Bar: the time limit only.
8. *weak* The clock allowances are rounded to whole tracks per GCell and
   layer, while the specification allows fractions. The map's
   calibration (specification 7.2) recognises the look-ahead's hold
   buffers by the resizer's names (`hold1`, `hold2` and so on), so a
   change of that naming would leave m at zero. With the default
   `hold_short_ns` of 0 no endpoint is expected to need a hold buffer, so
   on the reduced router all 163 of the look-ahead's hold buffers went
   into the local allowance and m was not matched. The tree and hold
   allowances are computed when the map is read and do not yet follow
   cells that relief moves, which 7.2 requires; the expected buffer sites
   are checked by gap reservations only, not by padding or blockage
   moves. Trials against the calibrated map may see overflow in GCells
   where the look-ahead's route sits at capacity (9 tracks after a CI-caps
   run on the reduced router, against 0 uncalibrated). At full size the
   calibration ran in both 73% runs with the look-ahead (k 1.151 tracks
   per sink and direction, m 1 with no hold buffer matched,
   `runs/router_lookahead2.rst`).
   Bar: global-route overflow after the tree, which the final look-ahead
   judges directly, so a wrong allowance costs trials, not the bar.
9. *weak* Macro guides propose shifts only, never flips, and no macro
   guide or buffer-edit inverse has yet been exercised in a kept change of
   a relief run.
   Bar: detailed-route violations at macro joints, which a flip could
   clear where a shift cannot; not fixed, since no run has needed a
   flip.
10. *weak* `flow/thresholds.tcl` loads the saved routes without the
    guide check that `analyze` and `relieve` make (specification 7.1).
    Bar: none; the thresholds are inputs, and a stale guide only shifts
    them.
11. *weak* The relief unit block's overflow is partly forced by
    zero-capacity regions, and it passes on the committed seed but not on
    every seed tried.
    Bar: none; a unit block.
12. *weak* An incremental route ended once in GRT-0228 (edge usage 65535)
    while undoing a trial on a variant of the relief unit block; no test
    covers it.
    Bar: none seen; a failed undo stops the run with an error rather
    than leaving a wrong database.
13. *weak* Sign-off's testbench is the port-only form, built without the
    checks inside the design (`NOC_ROUTER_PROBES`), so that it runs on the
    final netlist; it allows the loss of a message to the node that is in
    flight at a reset. Without the probes, seed 12 fails at full size (a
    message that the reorder buffer skipped is delivered after the next
    interface reset), and whether the bench's rule or the design is at
    fault is not settled. Two planted RTL faults (`drop_flit`,
    `extra_credit`) still pass the bench in both forms. Power and IR drop
    are estimates at the SRAMs, whose power comes from their Liberty only,
    and the workload runs `clk_ni` at 2.89 ns against its 2.6 ns.
    Bar: power and IR drop judged at sign-off; the workload is weaker
    than the bench with probes.
14. *weak* The clock-mux cells are kept by synthesis only; the flow does
    not set them dont-touch, so repair may resize them.
    Bar: timing, through the stock repair only; the tool never edits the
    mux (its guard, 7.8), so its relief cannot move this.
15. *weak* After a single-domain reset the interface resynchronizes each
    source on its first message, and messages within one window either
    side may be lost; a remote reorder buffer can wait on a lost message,
    since there is no end-to-end acknowledgment. Four of ten planted RTL
    faults passed the bench (a wrap-only reorder guard, a host-ready reset
    gate, the stale-packet check on the reduced set, and a redundant link
    gate).
    Bar: none of the tool's; a property of the test block.
16. *weak* The stock flow repairs hold in the mission mode only. The
    -0.11 ns of slow-mode hold at FF once read on the reduced router's
    look-ahead was a fault of the measurement (known issue 58); resolved,
    the reduced router's baseline reads +11.7 ps there. At 73% sign-off
    reads the baseline's slow-mode hold at FF as -10.4 ps
    (`runs/router_release.rst`).
    Bar: hold in the slow mode, judged against the baseline, which carries
    the same flow.
17. *weak* The stage stamps changed form twice (the thread count left out,
    then seeds counted by content, the route stage split into `grt` and
    `droute`, and variables with no stage counted in every stage), so the
    variants built before (u75, u78, u82 and the relief continuations)
    would all run again under the current script; they are kept as built.
    Bar: none; run bookkeeping.
18. The scratchpad block and the router's netlist drop are specified but
    not built, as planned for the second release; tracing is not scored
    on the scratchpad.
19. *weak* The tracing score runs on a twin flattened from a synthesis
    that mapped each module alone, so every signal between two modules is
    a net there. On the placed full router the stock synthesis maps the
    input units' output multiplexers and the crossbar as one AND-OR tree,
    and only 21 of the crossbar's 330 input bits, 58 of its 330 output bits
    and 15 of its 25 selects were found on flat nets: 129 cells are traced
    to the crossbar alone and 2,218 stay ties that include it (4,996
    without the gate-level RTL), with no truth to score them against
    (`runs/router_trace.rst`, section 3). The signature matching leaves out
    a signal equal to another in an unrelated instance, a port whose best
    16-vector block has more than 8 undefined vectors, and the cones of the
    28 flat registers that carry no RTL name. A cell with one input on a
    matched wire still ties with the instance that holds the wire. The
    twin keeps the RTL name of every register, where the earlier twin
    renamed 24 of them. Hot-spot module shares are not scored.
    Bar: none directly; tracing names causes in the report, while the
    bars are judged on the layout.
20. *weak* The time guard takes the output and replay times as the
    measured load time (specification 8.3), and a replay's global route
    is not measured. A round's child started with twice its parent's load
    time left can still run out if its own load is slower, and its empty
    list would then replace the run's if it held. The `-limits` file's
    keys are the tool's own, not given by the specification.
    Bar: the time limit only.
21. *weak* At full size `relieve` spends about 4 minutes before its first
    trial (78% router: load 23 s, route restore with its guide check
    92 s, map 50 s, tracing 36 s, freeze guard 18 s), and each spot that
    keeps a change is followed by a full route of about 150 s. The
    freeze guard trusts each pin's slack property wherever no fast scene
    comes within the band, and leaves register clock pins to their
    outputs; it searches paths per pin only otherwise, which took over
    50 minutes at full size before this was changed.
    Bar: the time limit only.
22. *weak* The equivalence proof was seen to fail on a wrong pin swap, a
    buffer fed from the wrong read bit and an inverting buffer beside the
    reduced router's SRAMs, and to pass the right edits there
    (`runs/router_small_equivalence.rst`, CI step `sram_equivalence`).
    The SRAMs' outputs are free inputs in every frame, so an edit that is
    right only because of what an SRAM holds would fail, and an effect
    deeper than 20 frames comes out undecided, which counts as a failure.
    Bar: equivalence of pin swaps and buffer edits; a false failure
    stops a kept edit, never a false pass.
23. *weak* The lock that keeps one detailed route on the machine lies in
    the temporary folder that `TMPDIR` names, so two runs with different
    `TMPDIR` do not exclude each other. A flow variable whose value holds
    the work folder is left out of a stage's stamp whole, the content of
    any file it names included, and only a stage's main output is checked
    for presence (a missing `4_cts.sdc` does not run the tree again). The
    tests of `flow/stage.py` and `flow/lookahead.tcl` run them on a
    stand-in ORFS flow, and `flow/lookahead.tcl` under `tclsh`. A stage
    taken from the look-ahead copies its named results (database, SDC,
    guides) and its logs and reports by prefix, while a reused stage
    copies its results by prefix too, and neither copies a report whose
    name has no stage prefix (the global route's `congestion.rpt`).
    Bar: none; a wrong stamp reruns or skips a stage of the flow, which
    the stage logs show.
24. *weak* CI runs its steps side by side where they do not depend on
    each other (unit tests, bench and the reduced router's build first,
    then the end to end beside the planted faults), and took 732 and
    793 s on clean copies with two full-size flows running beside it,
    against 1,255 s one step after another. Its length is now the build
    followed by the end to end (about 12 minutes), which running in
    parallel cannot shorten, and its core counts are fixed for a
    15-core machine (four unit test files at a time, eight cores for the
    build). Beside three full-size flows at a load of 15 to 20 it took
    1,481 s (clean clone of 6724c6c) and 2,312 s (d11bf44, with the
    planted faults at 1,719 s), against the aim of twenty minutes.
    `deadline_corner-18` failed on d11bf44 under that load, since its
    child had 29 s for start and load; it now has 600 s. The other tests
    of the time guard still measure wall time. Stopping `tests/ci.sh`
    alone leaves its running steps alive.
    Bar: none; CI time.
25. *miss* The stock repair after global route now runs in every router
    run, the look-ahead's included. On six threads the stage takes 47
    minutes on the 82% router's tree database, against the plan's 30
    (`runs/router_grt_repair.rst`, with the with-and-without table: the
    repair takes func setup WNS at SS from -129.6 to -57.8 ps and slow from
    -103.6 to -58.0 ps, hold unchanged or better). The time goes into the
    timer: with CRPR on, OpenSTA keeps an arrival for every launching
    register within the clock's early-to-late spread (41 to 52 ps, about
    28 ps of it from the 5% derates), 88 arrivals per clock pin on average
    against 10 with CRPR off, and each of the repair's 1,400 iterations
    takes 1.7 s. No constraint true of the block changes this by more than
    3%, and the derates and CRPR are sign-off's own. Three attempts missed
    the target: constraints, threads, and CRPR off inside the stage, which
    took 11 minutes but left func setup at -385 ps and is not used. Each
    look-ahead runs the same stage and grows by as much, which the time
    budget of specification 8.3 does not yet hold. On the new floorplan
    the stage took 3,922 s at 73% and 3,463 s at 74% on four threads,
    beside other flows at a load of 10 to 17 on 15 cores
    (`runs/router_floorplan.rst` section 8). The repair after the
    tree runs in `flow/post_cts.tcl` with the stock helper and settings
    (hence `SKIP_CTS_REPAIR_TIMING`), once the SRAM clock pins have joined
    the register tree and the constraints are read again.
26. *miss* The pin-access pair (high-water ratio and pin density) cannot
    be derived from the frozen baseline. Its eight violations lie at macro
    pins on M4, and no pair from 0.50 to 1.00 and 6 to 18 pins marks a
    GCell holding one of them, so every relief run keeps CI's provisional
    0.7 and 16. On a reduced-router route stopped after two passes, no pair
    covered 90% either (best 76%). The tool's defaults now hold the
    other values of the specification's section 8, so the pin-access
    pair is the only provisional value a run can take.
27. *weak* On the 78% router every cell of two of the nine spots (H1,
    H4), and on the 82% router of six of the 17, was frozen by the
    provisional guard band, so the tool had no candidate there. Every kept change was a padding; the pin swaps tried
    never moved a pin out of the spot's GCell, since a swap exchanges nets
    on pins of one cell.
    Bar: detailed-route violations and overflow at the frozen spots,
    which stay open with the guard band as their reason.
28. *weak* The tool leaves clock nets out of every `reroute` list by
    net type or by the clock nets of either mode. `outputs.test` cannot
    tell the two tests apart, because the tool's own first global route
    marks every clock of the SDCs as a clock net, and only paddings have
    been seen to move registers in its runs.
    Bar: none; clock nets are never rerouted, and the tests cannot tell
    two correct rules apart.
29. *weak* The corner check compares buffers only, matched by cell name,
    at one point of their tables, and reads the Liberty text again (about
    2 s at full size); `analyze` only logs the finding, because
    `timeguard.test` runs it on swapped corners. The guard band's
    derivation in `flow/thresholds.tcl` reads one SPEF for the slow
    corner only.
    Bar: timing at the fast corner, through a Liberty pair read in
    swapped order; the check warns rather than passes silently.
30. *miss* At full size, the macro guide of the left column's first
    joint (run 5's H1, four SRAMs moved up by 0.048 um) was refused for a
    setup TNS loss of 0.567 ns (WNS 3.4 ps) in the func mode at the slow
    corner, measured after the full global route that a macro guide
    takes. The route before the trial is already a full route: on run 3's
    replayed database, a full route changed none of the routes restored
    from the saved guides and left every scene's WNS and TNS unchanged to
    the last digit. The loss is therefore the guide's own effect through
    the global route near the moved pins, not drift of the comparison,
    and the trial refused it as the specification requires. With all
    eight joints opened by hand, sign-off's setup TNS improved in both
    modes (section 8 of `runs/router_relief.rst`), so the placement-time
    estimate may be pessimistic here. The joint's lower side has no room
    to move, so the tool has no other candidate for it.
31. *weak* Macro pin edges are checked with the pin's own shape and its
    parallel run to the neighbour only: a routed wire that runs longer
    beside the obstruction, end-of-line, corner and via rules are not
    modelled, and ASAP7's M1 to M3 have no spacing table, so their
    minimum spacing stands in. A guide protects the other joints it
    approaches along its stacking axis only; macros side by side are
    protected by the trial's recount of hazard pins, which refuses the
    guide without offering another. Keeping every joint's clear gap
    pushes more macros along (ten macro steps a column of five instead of
    seven). The shift is not
    snapped to the site grid, and each macro of a guide rebuilds the
    whole floorplan (about 5 minutes a guide of up to four macros at full
    size). A supply pin shape that the grid left without a via before a
    guide's first macro step is not held against the move.
    Bar: detailed-route violations at macro joints, since spacing rules
    beyond the modelled ones can leave a violation after a guide.
32. *weak* `macro_edge.test` and `edge_chain.test` (stacks of three and
    five, the choice of side, the recount) do not cover side-by-side
    joints or the spacing fallbacks. No unit test builds
    the timing graph before a floorplan rebuild, which is where the
    ORD-2008 stop came from, and the rebuild drops the parasitics, so any
    timing query after it must re-estimate first (the trial does).
    Bar: as for known issue 31.
33. *weak* `holdset.test` checks the pins of a clock that only the slow
    mode defines, but the tool's own first global route marks that net as
    a clock in the database, so the test cannot tell the mode-based test
    from the net-type test. No case shows a trial refused for hold because
    of a clock pin.
    Bar: hold; no case shows a trial refused wrongly.
34. *weak* With the SRAM joints opened by hand (an experiment, not a
    relief run), the stock flow's own hold repair left five data inputs of
    one SRAM 2.8 ps short at FF, and clock slew exceeded 60 ps at 14 pins
    against the baseline's 3. Runs 3 and 5 through the stock flow met
    both (hold +7.6 ps at FF, clock slew 48.8 ps), so the experiment's
    misses came from its own moves.
    Bar: none; an experiment outside the tool.
35. *miss* With the zero budgets that the no-edit run sets, the guide of
    the left column's lowest joint (H1) is refused for a func-mode setup
    WNS loss of 2.9 ps at placement, and 2.8 ps when it is tried again
    after the other spots (run 12), so no run has opened all eight joints
    under the specification's budgets. The retry opened the joint above
    it (H3), whose 11.3 ps TNS loss the other guides' gain of 243 ps
    covered.
36. *weak* Parts of the specification are not built or differ, found by
    reading the code against it section by section:
    - 7.5 gap: a gap is the widest empty run of sites in a row of the
      spot, at least four sites and at most half of the spot's free run,
      not a strip placed at a channel mouth or macro pin edge;
    - 4: `tech_lef` is checked to exist but used nowhere;
    - 5 and 7.5: the run time gives total, mean and longest trial only,
      and a buffer split moves the loads inside the spot rather than
      clusters of loads. A trial reads setup in all four scenes and
      slew and capacitance in all four, twice, from the full limit check
      of up to 1,000 pins a scene (`report_check_types -violators` drops
      overshoots under 1 fF, since the timer keeps capacitance in farads),
      which makes each trial slower by an amount not yet measured at full
      size. A capacitance slack within 1e-15 F of zero may be ranked out
      of order by the timer's own comparison.
    Bar: run time and the choice of relief; no bar is judged by these
    parts.
37. *weak* No unit test covers the real look-ahead (the unit tests of
    the final check use stand-ins) and its excuse for unfixable spots.
    The tests of tracing names, channels and the hold allowance
    (`gap_trace.test`, `gap_channel.test`, `gap_hold.test`) read the
    tool's internal state on hand-set maps. `relief_order.test` drives the
    reclassification of a spot and the name numbering with a stand-in
    for the trial, so they have not been seen on a real block, and a
    spot reclassified as pin access is judged by ratio and pins only, so
    overflow on upper layers inside its own GCells could grow. The
    tracing fixes (`trace_rules.test`, `trace_spec.test`) are tested on
    hand-set map state, and the IHP track pitch was read from its LEF
    but not run. The hold check reads the fan-out of the touched pins
    from the timing graph without case analysis, and endpoints reached
    only through nets a trial moved as neighbours are not read again.
    Whether a gap trial belongs to a feedback round is told from the
    `-exclude` option alone.
    Bar: all of them at full size, through the real look-ahead, which
    the unit tests stand in for.
38. *weak* Once the time guard had fired, the full-size run went on
    making every remaining spot's candidates only to count them, for about
    40 minutes, and its trial loop took 8,523 s. Since commit d406b1f no
    candidates are made after the guard fires, and an action left untried
    counts once in `time_stopped`. The fix has not run at full size.
    Bar: the time limit only.
39. *weak* In the full-size run with the look-ahead, the map calibrated
    by tracks per sink alone (1.054 tracks per sink and direction) put the
    whole tree allowance on the sinks' GCells and predicted overflow of 1
    to 4 tracks at sink-dense GCells, while the look-ahead's post-tree
    route had none, so the run spent its trials on spots that the tree
    leaves free and never reached the macro pin edges, which rank after
    the map's spots. Since commit 547ca9c the calibration of
    specification 7.2 keeps the difference to the look-ahead's usage as a
    local allowance, which made the reduced router's map equal the
    look-ahead's. Both 73% runs with the look-ahead used it, on a block
    without overflow, so its effect on overflow spots has not been seen
    at full size.
    Bar: overflow after the tree, judged by the final look-ahead; a poor
    calibration costs trials.
40. *miss* On the calibrated map, which equals the initial look-ahead's
    post-tree route, most trials at full size were refused for one or two
    tracks of overflow growth outside the spot's region: 9 of 25 in run 7
    (paddings at pin-access spots) and 6 of 6 macro guides in run 8
    (`runs/router_relief.rst` sections 12 and 13). A likely cause, not
    checked GCell by GCell, is that the look-ahead's route fills many
    GCells to exactly their capacity, so that any rerouted net entering
    one counts as growth, although the tree stage's router would route
    around it. Since commit 043cc6a a macro guide's growth outside other
    spots is left to the final look-ahead; growth from every other change
    still refuses it.
41. *weak* A reused initial look-ahead is checked against the input's
    fingerprint, which covers the database only, so a file from a
    look-ahead with another script, `vars`, Liberty or SDC is accepted;
    with the look-ahead off, the calibration file's fingerprint is not
    checked, and its run time is not checked for sense. The report does
    not say that the initial figures were reused (only the log does), and
    the form of `metrics.tcl` is not specified. The GCells whose growth a
    guide left to the final look-ahead are given in the change's reason
    only, with no field of their own in `report.json`.
    Bar: all of them, if a stale initial look-ahead were reused; the
    fingerprint guards the database only.
42. *weak* The clock give-back of specification 7.2 follows the saved
    guides, which cover the last GCell of each run and lower layers near
    the pins, where the router may book no clock usage, so there a
    track that another net uses can be given back (the calibration's
    local allowance corrects it; an uncalibrated run under-counts
    slightly). Two clock nets over one GCell give back two tracks. The
    unfixable test finds a movable macro's obstruction by its bounding
    box and the layers of its obstructions rather than the placed
    obstruction shapes, which is loose at the edges of partial
    obstructions, and the fixed clock sinks take their share of the map's
    rounded tree allowance, which can differ from k times the fixed sinks
    by up to half a track. Reading the clock guides at every full map
    read has not been timed at full size.
    Bar: overflow after the tree, judged by the final look-ahead.
43. *weak* A channel guide is sized to the nets that the router already
    sends through the channel, so on `channel_spec.test`'s block it moves
    its macro 0.27 um and the spot's overflow falls from 5,364 to 5,175
    tracks, where the earlier rule moved it 1.62 um and reached 3,590.
    The need counts every non-clock net routed in a GCell that the strip
    overlaps, crossing nets included, and the tracks along the channel
    count track positions where rails or obstructions sit. The room to
    the next macro keeps only that pair's pin clearance, not the tracks of
    a channel beyond it. Vertical channels, downward or leftward moves,
    stacked moves for channel guides, the overlap tie rule and IHP SG13G2
    are untested, and no channel guide has run at full size.
    Bar: overflow in channels; no channel guide has run at full size.
44. *weak* The retry of spots refused by the setup budgets alone (7.6)
    judges a trial by its first failed check, so a trial refused for
    setup may also have been over hold or area. Eligibility is judged
    once all spots are done, so a spot is not tried again because of a
    change that another spot's retry keeps. A change that passed its
    trial but was taken back for the setup budget does not bring its spot
    back, and both attempts count against the caps and the time guard.
    Bar: setup, through trials refused or kept on the first failed
    check.
45. *weak* Once a built list is adopted, its spots, changes, scenes and
    area come from its child's summary, and a spot's figures before are
    those of analysis rather than of the start of its relief. The empty
    list adopted unbuilt, when no time is left for its build, gives every
    spot the input's figures and the result `open` without the unfixable
    test.
    Bar: none; the figures in the report only.
46. *weak* A macro pin edge closed by relief is checked again at the
    final look-ahead by the hazard pins of its abutment in the
    look-ahead's database, and every list is judged with its own closed
    and unfixable spots, the unfixable test now running before the final
    check. No unit test covers the edge's recheck or the excuse of an
    unfixable spot's overflow in a real run.
    Bar: detailed-route violations at macro joints, through the recheck.
47. *weak* The gate-level RTL (`rtl_gates.json`) repeats the stock
    synthesis passes without flattening, so a change of the flow's
    synthesis script that renames registers or re-encodes state machines
    differently would leave registers unnamed and their cones unmatched;
    the log's count of registers not named shows it. At full size the
    signatures add about 10 s to `analyze` and 0.15 GB to its peak memory
    (`runs/router_trace.rst`, section 4). `signature.test` maps its flat
    netlist module by module, so it does not cover signals that the flat
    synthesis merges across a boundary; it was seen to fail with the AND
    gate evaluated as OR and with the deepest node chosen for a port.
    Bar: none directly; tracing only.
48. *miss* The macro guides of relief run 12 (82%, old floorplan) grew
    both drop classes: the worst VDD drop from 1.504 to 1.511 mV, VSS from
    1.662 to 1.670 mV, and the worst drop at an SRAM supply pin from 1.174
    to 1.195 mV (`runs/router_power_ir.rst`), all far inside the 5% limit.
    No relief run checks the drop before it keeps a guide.
49. *weak* The specification and the code differ in places found while
    writing the user guide. `TIMER` is a load-time check in
    specification 7.1, which exits with status 2, while `bin/congrelief`
    counts it with the failures of a run (status 1), since the timer's
    reports can also fail during trials; the tags `GRID`, `UNDO`,
    `TRIAL`, `REPORT`, `TRACE` and `VERIFY*` are not in the
    specification. The text report is shorter than `report.json`, which
    section 5 says holds the same content: it leaves out the cell area
    before and after, the caps by kind and each change's `args`,
    `slew_ok` and `moved_neighbours`, shows at most five nets and buses a
    spot, and gives no scene lines for cut-back lists.
    `CONGRELIEF_THREADS` (default 3), `LOOKAHEAD_CORES` and
    `LOOKAHEAD_MAKE_ARGS` are not in the specification.
    `flow/lookahead.tcl` and `flow/stage.py` name the ASAP7 results
    folder and the flow's `config.mk` of the design, so another block
    needs its own look-ahead script, which none has tried.
    Bar: none; the report's form and the entry point's exit status.
50. *weak* The weaker points of the final check found while building it:
    the memory of `lookahead_parallel` candidates side by side at full
    size is not measured or checked, and the reserve of 8.3 now leaves
    less time for trials than the full-size configuration's 240 minutes
    was set for, which has not been checked.
    Bar: the time limit, and memory.
51. *miss* A relief run with the look-ahead does not fit the
    specification's time limit of 120 minutes. At 73% one look-ahead
    takes 44 to 111 minutes for its tree and route (the tree stage 12 to
    24 and the global route stage with its repair 40 to 87), and the
    detailed step adds 30 to 38 (`runs/router_detail.rst`), so the final
    check alone needs more than the limit. The initial look-ahead is taken
    from the stock baseline, whose stamps it equals, and counts the
    baseline's 88 minutes as T_LA, so the guard reserves about 187 minutes
    for the final check and one cut-back group. The run of
    `runs/router_detail.rst` section 6 (220 minutes set) took 146 minutes
    with 24 minutes of trials and judged one list; the release run (210
    set) had 12 minutes of trials. Earlier, without the detailed step,
    `runs/router_lookahead2.rst` (200 set) took 148 minutes with 44
    minutes of trials and three lists judged. `relieve` itself does not
    resume from `build/`. With two early candidates (commit 273abaf) the
    guard reserves one group of three lists, whose detailed steps take
    turns, instead of two look-aheads one after the other. At full size, with 200
    minutes set, the guard reserved about 158 minutes (T_LA 5,101 s,
    T_DS 1,882 s), the trials took 39 minutes, and the run ended after
    11,115 s (185 minutes) with three lists judged
    (`runs/router_early.rst` section 3), against the specification's 120.
    The release run repeated it in 11,587 s (193 minutes), of which about
    55 minutes went on the prefixes' detailed steps after the relief list
    held (`runs/router_release3.rst`); commit 90bed83 stops those
    (known issue 64), not yet run at full size.
    Bar: the time limit, and the number of lists the final check can
    judge.
52. *weak* `flow/judge_bars.py` takes the noise of a figure as the size of
    its difference from the baseline either way, which the requirements
    leave open; it reads TNS and the counts of failing items from the
    text of sign-off's items, so a change in that text leaves the bars
    undecided (it fails, as tested); and it judges the listed unfixable
    spots of the bar on violations only by hand, since any violation
    fails it.
    Bar: the timing and routing bars, as judged at the release.
53. *weak* The route restore (specification 7.1) relies on measured
    behaviour of this OpenROAD, not on its source: the global router
    marks only the timer's command mode's clock nets, and
    `sta::set_cmd_scene` selects that mode. A guide file written by
    another session than the database's may not match its marking and
    stops the run with `GUIDES`. On a unit block whose route is timing
    driven, guides made with the slow mode's clocks still stop with
    `GUIDES` on 20 of 283 nets (`restore_spec-9`, a listed miss), since
    the route's net weights seem to follow both modes' timing. A clock of
    the slow mode alone is now routed as a signal in the restore and the
    trials, as in the flow; the records of runs 1 to 12 were made while
    the tool routed it as a clock.
    Bar: none directly; a wrong restore would stop the run, not pass a
    wrong map.

54. *weak* The specification closes a pin-access spot when none of its
    GCells passes both thresholds, so a GCell whose pins fall below
    `pin_density` closes while its usage ratio stays above `high_water`.
    The architecture and design review row R6 say "closed when both are
    below threshold". Of the 16 spots the 73% relief run counts as
    relieved, none has its peak ratio below 0.7 as well, and one (H35)
    had its ratio rise from 0.80 to 0.87 as later padding beside it
    landed (`runs/router_release.rst` section 3). The trial rule (a
    trial gains only when neither measure rises) is checked on the
    spot at its own trial, not again after later trials nearby.
    Bar: none directly; the count of relieved spots reads higher than
    the architecture's rule would give.
55. *weak* The pin-access pair of `flow/noc_router/relief_run.cfg` cannot
    be derived at 73%: the baseline has no detailed-route violation to
    compare predicted spots with, so `make router_thresholds` writes the
    other values and then fails, as it must, and CI's pair of 0.7 and 16
    stands. The guard band derived there is 0.153 ns (1,000 endpoints,
    705 of them losing slack from placement to the final database), and
    the channel width stays at its least of two GCells, 1.14 um, since no
    channel shows trouble. The configuration takes both since commit
    3d4d414. The run of `runs/router_lookahead.rst` still used the guard
    band of 0.249 ns from the 82% baseline, which froze 12,436 instances,
    and the 73% relief run without the look-ahead lost 19 of its 42 spots
    to it. With 0.153 ns the run of `runs/router_lookahead2.rst` froze
    8,978, and 5 of its 55 spots still had no candidate tried.
    Bar: none directly; the tool relieves fewer spots than it might.
56. *weak* At full size the relief run spent 2,786 of its 6,591 s in 21
    full routes that re-synchronize the tool's routes with the router's
    own, more than in its 34 trials (1,979 s), so under the 120 minutes
    it tried 34 candidates against caps of 330 over the run and two for
    each channel.
    Bar: the time limit, through the number of trials it allows.
57. *weak* Stages are reused from a finished run by their stamps alone
    (`flow/stage.py --reuse`), so a result changed by hand after its stage
    ran would be copied as it is. Which of two matching sources is taken
    follows the order given. A final look-ahead reports reused time like
    the initial one, though only the initial one's sets T_LA. The check of
    `reused_seconds` accepts a plain decimal number only (NaN, Inf and
    exponents stop the run with `LOOKAHEAD`; `reused_seconds.test`, whose
    case 11 failed on NaN before the check was tightened).
    Bar: none directly; a stage taken wrongly would show in its stamp
    summary, which names the run it was taken from.
58. *weak* Until commit 1d8026e the look-ahead timed both modes in one
    session in which the constraints' port budgets counted from the ideal
    clock edge and the mission mode's clocks stayed ideal
    (`runs/router_lookahead.rst` section 8). That run's final check lost
    by 0.3 ps on the slow mode's hold at FF, which it read as -194 ps
    where sign-off reads -10.4 ps. Each mode is now read alone on the
    built tree with `::clock_tree_built` set and written back
    (specification 7.7), which gave the one-mode figures on the reduced
    router. The look-ahead figures of every earlier run are ideal-clock
    figures in the mission mode.
    Bar: setup and hold in both modes, through the final check.
59. *weak* The final check could refuse a list that meets the bars. In
    `runs/router_lookahead2.rst` it refused five changes for 2.3 ps of
    slow-mode setup WNS and 0.1 ps of hold at FF lost at the look-ahead's
    global route, and the same list, taken through the stock flow and
    signed off, met all 14 bars with setup better in both modes. The
    check compared global-route timing with budgets of zero from the
    no-edit run, so the estimate's error decided it. Three attempts: the
    look-ahead runs the continuation's own repairs (runs 11 and later);
    it times the block as sign-off does (commit 1d8026e); and, the third,
    a detailed step times each list that holds at the global route on its
    detailed route and extraction, each corner in a session of its own,
    and a spot reopened at the global route no longer refuses a list
    (commits cc693ab to d7b67e9, `runs/router_detail.rst`). On the
    baseline the step gives sign-off's figures in all eight scene checks;
    timed the same way, the refused five-change list has no loss, and on
    the reduced router the cut-back adopted a list that met all 14 bars.
    At full size the one list judged lost at the detailed step by 32 ps
    of slow-mode setup WNS, and the time limit left no cut-back candidate,
    so no non-empty list has yet been adopted at 73%; what limits it now
    is the number of lists a run can judge (known issue 51), not the
    check's error. Early candidates (commit 273abaf) judge more lists in
    the same time, but on the reduced router the prefixes of three and
    five changes lost where the four-change prefix had held, since
    prefixes of the same changes gain or lose about 6 ps of setup WNS in
    no order after the stock repair and route (`runs/router_early.rst`).
    At full size the first run with early candidates (commit 22982b2,
    `runs/router_early.rst` section 3) kept the same five changes, found
    them holding at the detailed step and adopted them, and sign-off met
    all 14 bars with the detailed step's figures.
    Bar: every bar that is judged against the baseline, through the list
    the tool adopts.
60. *weak* A session that defines both corners' scenes and gives them
    one SPEF times hold at FF with the slow scene's pin capacitances. On
    the 73% baseline's final database such a session gave hold at FF 3.0 ps
    worse than a session with the fast Liberty alone
    (`runs/router_detail.rst` section 2). Traced on the reduced router with
    `runs/scene_parasitics.tcl` (`runs/router_scene_parasitics.rst`): the
    difference shows only when the scenes share one SPEF, whichever
    corner's Liberty is read first, and goes away when each scene reads
    the file under its own name; the ports' driving cell, which this item
    named before, does not enter into it. No session of the tool shares a
    SPEF: its own session and the look-ahead's route step estimate
    parasitics from the global route, which gave the same figures in
    both kinds of session, and the detailed step times each corner in a
    session of its own. Whether the estimates agree at full size as well
    was not run.
    Bar: none now; hold at FF, should a later session give its scenes one
    SPEF.
61. *weak* Until commit 9725ca3 a stage was up to date when its stamp
    matched and its result existed, whether or not its logs were there.
    In the release run of `runs/router_detail.rst` the continuation of an
    empty list found the `u73_relief` folder of an earlier run, written
    before taken stages brought their logs (commit 949b473), up to date,
    so it had no `5_1_grt.log` and `judge_bars.py` stopped undecided, as
    it must. The bars were judged by hand with the baseline's log of the
    same stage. A stage whose ORFS log is missing from a variant that
    keeps logs is now done again (`tests/flow/test_stage_logs.py`, written
    by a helper who did not write the change; four of its six tests fail
    on the script before it). A source that lacks the log itself is still
    taken without it, and then again on every later call. At full size
    the fixed script took the stale folder's tree and route again with
    their logs, and the bars were then decided (`runs/router_detail.rst`
    section 6).
    Bar: none directly; it stops the release run's judgment, never
    passes it.
62. *weak* A cut-back candidate after the final look-ahead starts only
    while T_group + T_out is left (specification 8.3), but the guard
    reserves T_out + T_LA + T_group in all, and the outputs, the
    unfixable test included, are written between the trials and the
    final check. A run that spent its trial time therefore reaches the
    cut-back short of its start rule by the last trial's overrun and by
    any overrun of the final look-ahead: in `runs/router_detail.rst`
    section 6 the final look-ahead took 6,193 s against T_LA 5,295 s and
    no candidate started. The early group had the same fault in its first
    form and now starts while its look-aheads fit (commit 8386cc9); the
    rule of later candidates is unchanged.
    Bar: every bar judged against the baseline, through the lists the
    final check can judge in a run.
63. *weak* `flow/release.sh` started the relief run at the baseline's
    global route. From an empty build folder the relief run's initial
    look-ahead then found no finished detailed route to take, queued its
    own behind the baseline's and the no-edit run's on the one route, and
    counted the wait in T_LA; the release run of this stop was stopped
    there (`runs/router_release2.rst`). The script now waits for the
    baseline's final stage (commit eb95ef7), and ran so from an empty
    build folder in `runs/router_release3.rst`, where the initial
    look-ahead took every stage from the baseline and the trials ran.
    Bar: none; fixed, and kept here for the record of that stop.
64. *weak* The early group waited for all its lists, so when the relief
    list held, which adopts it whatever its prefixes give, the prefixes'
    look-aheads still ran to their end. In the full-size run of
    `runs/router_early.rst` the relief list's detailed step ended first
    and held, and the two prefixes' detailed steps took about another
    hour on the one route. Since commit 90bed83 the prefixes
    still running when the relief list holds are stopped, each job's
    whole process tree ended (`tests/unit/lookahead_early_stop.test`,
    12 tests written from the specification by a helper who did not
    write the change, 6 of them failing on the code before it). This has
    run on the unit block only, not at full size, and the release run of
    this stop ran the code before it. The tests end the tree during the
    look-ahead step only, not during a prefix's build or replay.
    Bar: the time limit only.
