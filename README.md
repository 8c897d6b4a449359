# congrelief

congrelief is a Tcl congestion-repair tool that runs inside OpenROAD on a
placed, globally routed block, after the stock flow's global placement,
timing repair and global route and before the clock tree. It finds every
routing hot spot from the global router's own capacity and usage, traces
it to its RTL modules, macro channel and nets, and relieves it with cell
padding, placement blockages, macro guides, pin swaps and buffer edits,
each kept only within its timing, area and route budgets. It writes a
report and a change list that replays onto a fresh copy of the same
database. It knows no block by name.

## 1. Operation

The tool has four commands, given below.

```
bin/congrelief analyze CONFIG                          # map, hot spots and tracing only
bin/congrelief relieve CONFIG [-output ODB]            # analysis, relief, look-ahead, report, change list
bin/congrelief replay  CONFIG -changes FILE -output ODB
bin/congrelief verify  CONFIG -changes FILE            # equivalence and replay comparison
```

The configuration, report, change list and method are specified in
`doc/specification.rst`, and `doc/user_guide.rst` walks through a run.
The flow writes a configuration beside each global route at placement,
as `build/<design>/results/asap7/<design>/<variant>/relief.cfg`. The
full-size router runs through the make targets of the following table,
in `build/`, a link to a cache folder made by hand.

| Target | Action |
|---|---|
| `make router VARIANT=V FLOW_ARGS="ROUTER_UTILIZATION=N"` | stock flow by stage: synthesis, floorplan, placement, `groute`, then from a seed `cts`, `grt` (with its repair), `droute` and final |
| `make router_relief` | `relieve` with `flow/noc_router/relief_run.cfg` over the flow's configuration, replay onto a fresh copy, stock flow continued (`RELIEF_ARGS="-lookahead 0"` leaves the look-ahead out) |
| `make router_noedit` | the same with an empty change list, for the noise |
| `make router_thresholds VARIANT=V` | thresholds of specification 8.1 from the variant's baseline |
| `make router_release ROUTER_FREEZE=N` | from one global route at N, the baseline, the no-edit run and the relief run, each signed off in a fresh process, bars judged by `flow/judge_bars.py` (`doc/test_blocks.rst` section 1.15) |
| `make router_trace_score` | tracing score, from the stock and hierarchical syntheses only |
| `make router_drop_groute VARIANT=V FLOW_ARGS="ROUTER_UTILIZATION=N"` | the router's netlist drop (`noc_router_drop`) through the global route at placement; `router_drop`, `router_drop_relief` and the other router targets exist for it too, with the router's relief configuration |
| `make scratchpad_groute VARIANT=V FLOW_ARGS="SPM_LOGIC_ROWS=N"` | the scratchpad (`spm_top`, IHP SG13G2) through the global route at placement, N rows in its logic band; `scratchpad`, `scratchpad_hier` and the relief targets as for the router |
| `make router_bench` | the router's testbench on the full set and the drop, with and without probes, at drifting and steady clocks |

A stage runs again only when its stamp, a hash over its settings and the
content of the files they name, changes, and a seed counts by content.
`flow/stage.py` holds a lock so that one detailed route runs on the
machine at a time. A stage whose stamp equals that of the stock run of
the same database (`BASELINE`, by default `VARIANT_baseline`) is copied
from it (`flow/stage.py --reuse`), so the initial look-ahead counts the
baseline's recorded stage times as T_LA. The continuation takes the
stages of the look-ahead that judged its list where the stamps agree, and
run 12's gave identical tree and route databases.
The package is in `src/congrelief` with its entry point in `bin`, the
router test block in `tests/cases/noc_router`, its flow settings in `flow`
and its sign-off configuration in `signoff` and `designs`. Run records are
kept in `runs/`, and `runs/history.rst` keeps how the figures below came
about.

## 2. Tests

CI runs `.ci/run`, which installs Debian's `tcllib`, `tcllib-critcl` and
`procps` where missing and then runs the test command:

```
tests/ci.sh
```

It needs OpenROAD, Yosys, Verilator and ORFS with `FLOW_HOME` and
`PDK_ROOT` set. It runs the steps of the following table, side by side
where they do not depend on each other, and ends with a line `N passed,
N failed`. The times are those of a clean clone of commit 5f9402b with an
empty `HOME`, on which all nineteen steps passed in 1,142 s beside a
full-size flow at six cores on the same machine. A clean clone of
8da5b98 passed all nineteen in 1,758 s, beside a detailed route, three
global routes and an analysis at a load of 15 to 26 on 15 cores, so its
times are not used here. A clean clone of 58b20fc ran beside a detailed
route, five tree or route stages and a relief step, at a load of 40 to
56, and took 4,336 s: eighteen steps passed, and `unit_tests` failed
because five of its files (`channel_spec`, `deadline_corner`,
`guide_defer`, `lookahead_reopened`, `reused_seconds`) reached the time
limit of 600 s a file. Those five files then passed alone on the same
clone, 72 tests in 135 to 194 s each, so the step's tally is 733 passed
and the one listed miss (known issue 24). A clean clone of 9cc8505 ran beside
the router's detailed routes and sign-offs and the scratchpad's and the
drop's stages, at a load of 28 to 40, and took 5,507 s: eighteen steps
passed, and `unit_tests` failed because nine files reached the 600 s
limit. Those nine then passed alone on the same clone, 164 tests in 140
to 298 s each, so the step's tally is 752 passed and the one listed miss.
A clean clone of 84fd60f passed all nineteen steps in 1,739 s, beside
the router's relief run, two scratchpad route stages and a drop route
stage at a load of 15 to 36. The later commits change records and
documents only, and CI was not run on them.

| Step | What it runs | Time |
|---|---|---|
| `unit_tests` | `tests/unit_with_misses.sh`: unit tests on small ASAP7 and IHP SG13G2 blocks built from the installed LEF, among them the tree stage's SRAM clock hookup (`sram_clocks.test`: `flow/pre_cts.tcl`, `clock_tree_synthesis` and `flow/post_cts.tcl` on 460 registers and three fakeram7 macros) and the scratchpad's flow hooks (`spm_hooks.test`: `flow/spm_top/macro_place.tcl`, `post_pdn.tcl` and `pre_resize.tcl` on sixteen stand-in banks, the two steps of `flow/spm_top/post_cts.tcl` on a hand-built tree, with a stand-in for the shared script, and the bank output buffering and input sizing of `flow/spm_top/post_grt.tcl` on one bank and its drivers, between stand-ins for ORFS's two repair helpers and once between the resizer's own repairs), failures compared with `tests/unit/known_misses.txt` (772 passed and the one listed miss failed on the clean clone of 84fd60f) | 938 s |
| `router_bench` | the router's self-checking bench on the reduced parameter set (Verilator) | 45 s |
| `router_ports` | the same bench without its probes inside the design, the form that runs on a netlist | 42 s |
| `scratchpad_rtl` | `tests/cases/scratchpad/rtl_checks/run.sh`: lint, the parameter rule, a synthesis by unit and a smoke run of the scratchpad RTL | 117 s |
| `scratchpad_bench` | the scratchpad's self-checking bench against its reference model, short form, three seeds (Verilator) | 69 s |
| `router_drop_bench` | the router's bench on the netlist drop's parameters | 50 s |
| `router_seeds` | `make router_bench_seeds`: the full set and the drop, with and without probes, at drifting and steady clocks, seeds 1 to 20 each | 188 s |
| `router_directed` | `tests/cases/noc_router/tb/directed/run.sh all -- full`: directed tests of a cut message's destination, the resync after a reset, a VC's stream rate, a dropped head's number, a head that meets a moving window and two sweeps of short interface resets (`doc/test_blocks.rst` section 1.14) | 188 s |
| `directed_drop` | the directed tests that apply, on the drop's parameters | 150 s |
| `directed_small` | the directed tests that apply, on the reduced set | 147 s |
| `router_crossings` | `tests/cases/noc_router/rdc/with_misses.sh full`: the reset-domain crossing check against its three listed crossings | 44 s |
| `crossing_examples` | the crossing check on its hand-made designs, each bad one failing and each good one passing | 4 s |
| `router_sdc` | `tests/cases/noc_router/sdc_checks/run.sh`: the SRAMs' typical-only derate on all three sets, with OpenSTA | 99 s |
| `scratchpad_sdc` | `tests/cases/scratchpad/sdc_checks/run.sh`: the Gray pointer and word bounds in both modes on the flow's synthesized netlist | 132 s |
| `flow_scripts` | `tests/flow/run.sh`: stage stamps, the route budget, stage reuse, the release script with stand-in tools and the look-ahead on a stand-in ORFS flow, `flow/relief_tried.py` and `flow/judge_bars.py` (202 passed) | 233 s |
| `router_small` | `make router_small_groute`: the reduced router to `3_6_groute.odb` | 513 s |
| `tool_end_to_end` | `tests/e2e/run_small.sh`: relieve, replay and verify on the reduced router without the look-ahead, report checked | 355 s |
| `sram_equivalence` | `tests/e2e/equiv_sram.sh`: right edits beside the SRAMs must prove equal, and a wrong pin swap, a wrong-bit buffer and an inverting buffer must each end in a counterexample | 75 s |
| `planted_faults` | `tests/faults/run.sh`: each row of `tests/faults/table.tsv` planted in a copy, and its check must fail | 629 s |

## 3. Bars by block

Release 1.0 is commit e8e68fc. `make router_release ROUTER_FREEZE=73`
ran on it as one command from a clean clone with an empty build folder,
in 4 h 55 min with a largest process of 25.0 GB. The tool adopted five
changes (paddings C31, C32, C37 and C48, pin swap C55), relieved three of
the 55 pin-access spots (H10, H12, H17) and reduced H29. Sign-off in
fresh processes judged the relieved block against the stock baseline.
The no-edit run equalled the baseline in every figure, so the noise is
zero, and no spot was listed as unfixable. The bars of the requirements
are given for each block in the following table.

| Block | Bar | Baseline | Measured | Met | Run | Commit |
|---|---|---|---|---|---|---|
| router 73% | detailed-route violations | 0 | 0 | yes | `runs/router_release3.rst` | e8e68fc |
| router 73% | global-route overflow | 0 | 0 | yes | `runs/router_release3.rst` | e8e68fc |
| router 73% | setup WNS, func SS | -0.1552 ns | -0.1126 ns | yes | `runs/router_release3.rst` | e8e68fc |
| router 73% | setup TNS, func SS | -9.278 ns | -7.600 ns | yes | `runs/router_release3.rst` | e8e68fc |
| router 73% | setup WNS, slow SS | -0.0612 ns | -0.0611 ns | yes | `runs/router_release3.rst` | e8e68fc |
| router 73% | setup TNS, slow SS | -5.598 ns | -5.401 ns | yes | `runs/router_release3.rst` | e8e68fc |
| router 73% | hold WNS, func FF | -0.0084 ns | -0.0082 ns | yes | `runs/router_release3.rst` | e8e68fc |
| router 73% | hold TNS, func FF | -0.0162 ns | -0.0159 ns | yes | `runs/router_release3.rst` | e8e68fc |
| router 73% | hold WNS, slow FF | -0.0104 ns | -0.0104 ns | yes | `runs/router_release3.rst` | e8e68fc |
| router 73% | hold TNS, slow FF | -0.0202 ns | -0.0202 ns | yes | `runs/router_release3.rst` | e8e68fc |
| router 73% | legal placement | pass | pass | yes | `runs/router_release3.rst` | e8e68fc |
| router 73% | cell area, at most +3% | 6,626.1 um2 | 6,623.1 um2 (-0.04%) | yes | `runs/router_release3.rst` | e8e68fc |
| router 73% | pin swaps and buffer edits equal | | proved equal, replay 0 differences | yes | `runs/router_release3.rst` | e8e68fc |
| router 73% | no other violation class grown | | none grown | yes | `runs/router_release3.rst` | e8e68fc |
| router 73%, RTL of ceafda5 | detailed-route violations | 0 | 0 | yes | `runs/router_repairs.rst` section 9 | 64f3c93 |
| router 73%, RTL of ceafda5 | setup WNS, func SS | -67.6 ps | -81.3 ps | no | `runs/router_repairs.rst` section 9 | 64f3c93 |
| router 73%, RTL of ceafda5 | setup TNS, func SS | -0.3044 ns | -0.3615 ns | no | `runs/router_repairs.rst` section 9 | 64f3c93 |
| router 73%, RTL of ceafda5 | setup WNS, slow SS | +292.9 ps | +279.0 ps | no | `runs/router_repairs.rst` section 9 | 64f3c93 |
| router 73%, RTL of ceafda5 | hold WNS, func FF and slow FF | +5.8 ps | +4.9 ps | no | `runs/router_repairs.rst` section 9 | 64f3c93 |
| router 73%, RTL of ceafda5 | cell area, at most +3% | 6,827.3 um2 | 6,828.2 um2 (+0.01%) | yes | `runs/router_repairs.rst` section 9 | 64f3c93 |
| router 73%, RTL of ceafda5 | overflow, setup TNS slow, hold TNS, legal placement, equivalence, no other class grown | | met | yes | `runs/router_repairs.rst` section 9 | 64f3c93 |
| router 73%, RTL of ceafda5, relief with the look-ahead | all 14 bars | | met, because the relief run adopted the empty list: its one kept padding lost 33 ps of func setup WNS at the final look-ahead's detailed step, and all 78 spots stay open | yes, with no change | `runs/router_repairs.rst` section 10 | 41779b1 |
| scratchpad, IHP SG13G2 | every bar | no baseline yet: 120 rows route clean; with the bank input drivers sized and the bank outputs buffered (r120u, r120v) sign-off passes DRC, LVS and every electrical item and misses hold by 2.1 ps at one SRAM input (known issue 93); 116 rows stop at the route stage's global route with 2 GCells over | not run | no | `runs/scratchpad_ramp.rst` sections 10 to 16 | 46ea95f, r120v on a8c65a7 |
| router after netlist drop | every bar | no baseline yet: 75% to 77% placed and globally routed clean on the RTL of ceafda5; the route stage of 76% ended at -26.2 ps on 16 endpoints by the estimate, 75% and 77% were stopped in theirs; no detailed route | not run | no | `runs/router_drop.rst` sections 8 to 11 | 41779b1 |

The router's RTL has changed since (known issue 15). Commits ea3a000 to
ceafda5 repair a cut message's destination, a mesh VC's stream rate, the
reorder buffer's hang after a reset and the interface's reset-domain
crossings, and the drop's SRAMs now take the typical-only derate. Two
layouts at 73% on that RTL found paths that synthesis had passed, in the
reorder buffer (5db9b98) and in the mesh buffer's stored count
(5c2c344), and the RTL was restructured each time. The fourth layout, on
the RTL of ceafda5 with each SRAM clocked by a buffer of its own
(154b2ea), ran the release target to its bars, resumed on 64f3c93. Its
baseline signed off with setup at -67.6 ps in the func mode (-155.2 ps
on release 1.0) and every other check passed, and the no-edit run
equalled it. The relief run, started without the look-ahead, met 9 of
the 14 bars and lost 13.7 ps of setup WNS (`runs/router_repairs.rst`
section 9, known issue 82). Run again with the look-ahead on 41779b1,
the relief step kept one padding, which the final look-ahead's detailed
step showed to lose 33 ps of setup WNS, and it handed back the baseline
with every spot open, so the 14 bars were met with no change (section
10). Release 1.0 above stays the router's last release whose relief run
changed the layout and met its bars.

The same list and figures came first from `runs/router_early.rst`
section 3 (commit 22982b2). The other targets of the specification and
the requirements are given in the following table.

| Target | Limit | Measured | Met | Run | Commit |
|---|---|---|---|---|---|
| freeze at the first step that leaves violations | the stock route leaves violations | none at 73%, and 74% to 76% stop before the detailed route | no (known issue 1) | `runs/router_floorplan.rst` section 8 | 1de8f96 |
| relief run time, with the look-ahead | 120 min | 193 min | no (known issue 51) | `runs/router_release3.rst` | e8e68fc |
| relief run time, with the look-ahead, fourth layout | 120 min | 252 min, beside other full-size runs | no (known issue 51) | `runs/router_repairs.rst` section 10 | 41779b1 |
| release target repeated from a clean checkout | release 1.0's list | 0 trials, the baseline handed back | no (known issue 65) | `runs/router_release_rerun.rst` | e8e68fc |
| power and IR drop, sign-off groups | pass | passed, 21.88 mW against 21.879 mW | yes | `runs/router_release3.rst` | e8e68fc |
| DRC and LVS decks of the streamed layout, judged as another class | no deck item grown | passed on the baseline, the no-edit run and the relieved block, 14 of 14 bars with the decks | yes (known issue 69) | `runs/router_decks.rst` | d5bed8f, on the databases of `runs/router_early.rst` |
| tracing, full router, exact, ancestor, wrong | 80%, 15%, 5% | 90.66%, 9.27%, 0.07% | yes | `runs/router_trace.rst` | working copy of 4478c52 |
| tracing, reduced router | 80%, 15%, 5% | 89.85%, 10.03%, 0.12% | yes | `runs/router_small_trace.rst` | working copy of 4478c52 |
| CI time | 20 min | 1,142 s, beside a full-size flow | yes (known issue 24) | clean clone | 5f9402b |

Release 1.0's sign-off ran without the decks (DRC and LVS of the
streamed layout), and the release figures above do not include them.
Since d5bed8f the release target signs off with the decks, and
`flow/judge_bars.py` needs both decks on the baseline and the relieved
block and counts a grown deck item as another class grown. Sign-off with
the decks then ran on the 73% router's baseline, no-edit and relieved
databases of `runs/router_early.rst` (the release's list, differing from
the release databases only in the RTL source paths they store), and the
bars were met 14 of 14. DRC passed 3 of 3 items on 36 of 144 windows and
LVS 7 of 7, with `fakeram7_128x64` a black box (`runs/router_decks.rst`).

## 4. Met and open

The following are met besides release 1.0.

- The router test block at both sizes, its bench passing on both with
  each reset alone tested in mid-traffic and an access in the first cycle
  after it (CI steps `router_bench` and `router_ports`).
- The floorplan of the architecture (`runs/router_floorplan.rst`), and
  every stock repair step on in every run (`runs/router_grt_repair.rst`).
- The final check of specification 7.7 with its detailed step, which
  gives sign-off's figures on the 73% baseline in all eight scene checks
  and adopted a four-change list on the reduced router that met all 14
  bars (`runs/router_detail.rst` sections 2 and 3, commit e31cc1f).
- Equivalence beside the reduced router's SRAMs, failing on three wrong
  edits and passing the right ones (`runs/router_small_equivalence.rst`).
- Power and IR drop on the 82% baseline and run 12, 21.5 mW and a worst
  drop of 0.24% of the supply (`runs/router_power_ir.rst`).
  `signoff/pending` is empty.
- The route restore at 73%, where analyze finds 42 hot spots
  (`restore_spec.test`, `gap_load.test`), and the tool end to end on the
  reduced router, 20 spots and 7 changes tried in 122 s (clean clone of
  02b3142).

- The scratchpad's RTL and its self-checking bench against a reference
  model, each reset alone in mid-traffic on all four ports, held for the
  four bank edges of `doc/test_blocks.rst` section 2.6, with an access
  in the first cycle after it: short form in CI, and the long form of
  8 seeds passed on db2ca3e.
- The router's bench on the netlist drop, and every bench form over
  seeds 1 to 20 in CI, after the interface fix of f72a087
  (`runs/router_drop.rst` section 5).
- The repairs of the router's RTL (a cut message's destination, a mesh
  VC's stream rate, the hang after a reset, the reset-domain crossings)
  and of both blocks' constraints (the scratchpad's Gray pointer bound,
  the drop's SRAM derate), each with a test by another engineer that
  failed before the repair and passes after it: six directed tests, the
  reset-domain crossing check with three crossings listed (known issue
  75) and OpenSTA checks of both SDCs, all in CI. A seventh directed test
  covers the interface's front register, which replaced a path too slow
  for its clock (known issues 82 and 83).

The following are open.

- A rerun of release 1.0's target from a clean checkout of e8e68fc on a
  machine about a quarter slower tried nothing and handed back the
  baseline (known issue 65). Since 41de3dd the trial loop keeps
  `trial_min` of its own (specification 8.3, 30 minutes for the router),
  and the release target fails a relief run that tried nothing with spots
  open (`flow/relief_tried.py`). Both are unit-tested
  (`trial_min.test`, `test_relief_tried.py`). The fix has not run on a
  slower machine. At full size on this machine it made 42 trials and kept
  three of release 1.0's paddings, and the run was stopped in its final
  check, whose relief list waited behind both prefixes for the route
  (`runs/router_trial_min.rst`, known issue 72).
- No release on the repaired RTL and constraints meets its bars. The
  router's fourth layout at 73% ran the release target to its bars: its
  baseline signed off with setup at -67.6 ps in the func mode, and the
  relief run, without the look-ahead, met 9 of 14 bars
  (`runs/router_repairs.rst` section 9, known issue 82).
- Release 2.0 is not reached. The scratchpad is written and its bench
  passes short and long. With cell rows in front of its outer banks and
  the other mends of `runs/scratchpad_ramp.rst` section 10, 120 rows
  route clean. With each bank on a clock buffer of its own, the bank
  input drivers sized and the bank outputs buffered, sign-off passes DRC,
  LVS and every electrical item and misses hold by 2.1 ps at one SRAM
  input, while 116 rows stop at the route stage's global route (known
  issues 18, 66, 67, 81, 84, 85 and 93). The netlist drop has
  its own floorplan and check (design review T1), its bench passes, and
  75% to 77% are placed and globally routed clean on the RTL of
  ceafda5. Their tree stages ran again on the SRAM clock buffers, the
  route stage of 76% ended at -26.2 ps by the estimate, and no detailed
  route has run (`runs/router_drop.rst` sections 8 to 11, known issues
  68 and 86). The release target
  serves all three blocks and resumes by stage (`doc/test_blocks.rst`
  section 1.17), untried at full size.
- The freeze rule is not met, and the router is frozen at 73%, where the
  stock route ends clean (known issue 1).
- The relief run takes 193 minutes against the specification's 120
  (known issues 51 and 64).
- 52 of the 55 spots stay open or reduced, and a list that holds is found
  only by judging it (known issues 4 and 59).
- No spot at 73% was charged to a macro channel, so macro-channel relief
  was not judged at full size on the new floorplan. `channel_spec.test`,
  `macro_edge.test` and `edge_chain.test` cover it (known issues 9 and 43).
- The feedback rounds have run on the unit blocks only (known issue 6),
  and CI relieves pin-access spots only (known issue 2).

## 5. Known issues

A *miss* is a target not met, and *weak* a shortfall found by a run, a
test or by reasoning. Each item gives its best figure, its cause and its
record. The full text of items 1 to 64, with the bar each bears on, is in
`runs/history.rst` section 4.

1. *miss* Freeze rule. No step that the stock flow completes leaves
   violations. 73% routes clean, and 74% to 76% leave 1, 7 and 89 cells
   unplaced at the repair's legalization, since the placer fills the rows
   to about 0.95. Three attempts missed
   (`runs/router_floorplan.rst` sections 5 to 10).
2. *miss* The reduced router does not overflow at placement, best 0
   tracks with M2 at 45% in four attempts, since every fakeram7 pin
   reaches M5 in its own GCell (`runs/router_small_floorplan.rst`).
3. *miss* The reduced router has 12,282 cells at synthesis against about
   6,000, and 12,792 after placement (12,790 standard cells and its two
   SRAMs, tap cells not counted), both from `make router_small_groute` on
   f794b46. Its reorder state alone is about 3,000 cells
   (`doc/test_blocks.rst` section 1.10).
4. *miss* The 82% relief does not hold setup TNS. At best (run 12) WNS
   is better in both modes and TNS worse by 0.541 ns func, 0.073 ns slow.
   Lists lost slow-mode WNS after the tree through the clock root's route,
   which no change touched (`runs/router_relief.rst` sections 14 to 16).
   Met at 73% by one list, in two runs.
5. *weak* A look-ahead took 15 to 22 minutes at full size before the
   stock repair after global route added about 47, so `time_min` 120
   cannot hold both look-aheads and the trials (`runs/router_relief.rst`
   sections 10 and 15).
6. *weak* Feedback rounds and cut-back builds have run on the unit blocks
   only, with a stand-in look-ahead. The six tests of replaced rules were
   rewritten from the current specification and pass, and only
   `restore_spec-9` stays a listed miss (known issue 53). The miss list
   matches tests by name alone, and two files share the names `report-3`
   and `final-1` (`tests/unit/known_misses.txt`).
7. *weak* A trial that passes the map checks costs 68 to 101 s at full
   size and an undone one 11 to 25 s, mostly timing (78%, relief run 2,
   `runs/history.rst`).
8. *weak* Clock allowances are rounded to whole tracks, hold buffers are
   matched by name, and the allowances do not follow moved cells. At 73%
   k was 1.151 tracks per sink, m 1 (`runs/router_lookahead.rst`).
9. *weak* Macro guides shift and never flip, and no guide or buffer-edit
   inverse has been exercised in a kept change (`runs/history.rst`).
10. *weak* `flow/thresholds.tcl` loads the routes without the guide check
    of specification 7.1 (`runs/history.rst`).
11. *weak* The relief unit block's overflow is partly forced by
    zero-capacity regions, and passes on the committed seed but not on
    every seed tried (`runs/history.rst`).
12. *weak* An incremental route once ended in GRT-0228 (edge usage 65535)
    while undoing a trial on a unit block, untested (`runs/history.rst`).
13. *weak* Sign-off's bench is the port-only form, and two planted RTL
    faults pass it (`runs/history.rst`).
14. *weak* The clock-mux cells are not set dont-touch in the flow, so the
    stock repair may resize them (`runs/history.rst`).
15. *weak* After a single-domain reset, messages of a source from its
    expected number to one window above the first head after the reset
    may be lost (`doc/test_blocks.rst` section 1.8). The router RTL
    changed after the full-size runs of release 1.0, whose figures come
    from the RTL of e8e68fc: in f72a087 (a head below the expected number
    never resynchronizes) and from ea3a000 to ceafda5 (a cut message's
    destination, the stream rate of a mesh VC, the give-up rule after a
    reset, resets seen through each domain's own clock, the interface's
    front register and the mesh buffer's stored count). Four of ten
    planted RTL faults passed the bench (`runs/history.rst`,
    `runs/router_drop.rst` section 5).
16. *weak* The stock flow repairs hold in the mission mode only. At 73%
    the baseline's slow FF hold is -10.4 ps (`runs/router_release.rst`).
17. *weak* The stage stamps changed form twice, so the variants built
    before (u75, u78, u82) would run again (`runs/history.rst`).
18. *miss* The second release's blocks have no baseline. Neither the
    scratchpad nor the drop has had a detailed route, so neither is frozen,
    no thresholds are set on IHP, the tool has not run on either, and
    tracing is not scored on the scratchpad (`runs/scratchpad_floorplan.rst`,
    `runs/router_drop.rst`).
19. *weak* Tracing is scored on a twin synthesis. On the placed router 21
    of the crossbar's 330 input bits were found on flat nets, and 2,218
    cells stay ties (`runs/router_trace.rst` section 3).
20. *weak* The time guard takes output and replay times as the load time,
    and a replay's global route is not measured (`runs/history.rst`).
21. *weak* `relieve` takes about 4 minutes to its first trial at full
    size, and a full route of about 150 s follows each spot that keeps a
    change (78%, `runs/router_relief.rst` section 1).
22. *weak* The equivalence proof takes the SRAMs' outputs as free inputs,
    so an edit right only through SRAM contents fails, and an effect deeper
    than 20 frames is undecided (`runs/router_small_equivalence.rst`).
23. *weak* The route budget's ledger and lock lie in `TMPDIR`, so runs
    with another `TMPDIR` do not share them, a stage script killed
    outright leaves its route uncounted until its process is gone, and a
    stamp leaves out a variable holding the work folder
    (`doc/test_blocks.rst` section 1.17).
24. *weak* CI took 674 s on be461c5 but 1,481 s (6724c6c) and 2,312 s
    (d11bf44) beside three full-size flows. With nineteen steps it took
    1,142 s on 5f9402b beside one full-size flow, 1,435 s on a4e2ae5
    and 1,758 s on 8da5b98 beside several, within 20 minutes only on a
    machine not much busier. On 58b20fc at a load of 40 to 56 five unit
    test files reached their 600 s limit, and the step failed, and on
    9cc8505 at a load of 28 to 40 nine files did, in 5,507 s in all.
    Stopping `tests/ci.sh` leaves its steps alive (`runs/history.rst`).
25. *miss* The stock repair after global route takes 47 minutes on the
    82% router against the plan's 30, and 3,922 s at 73%, since CRPR keeps
    88 arrivals per clock pin. Three attempts missed
    (`runs/router_grt_repair.rst`, `runs/router_floorplan.rst` section 8).
26. *miss* The pin-access pair cannot be derived from the frozen baseline,
    since no pair from 0.50 to 1.00 and 6 to 18 pins marks a violation's
    GCell, so CI's 0.7 and 16 stand (`runs/router_baseline.rst`).
27. *weak* The provisional guard band froze every cell of 2 of 9 spots at
    78% and 6 of 17 at 82% (`runs/router_relief.rst` section 3).
28. *weak* `outputs.test` cannot tell apart the two rules that keep clock
    nets out of `reroute` (`runs/history.rst`).
29. *weak* The corner check compares buffers only, and `analyze` only
    logs its finding (`runs/history.rst`).
30. *miss* The guide of the 82% block's joint H1 was refused for 0.567 ns
    of func SS setup TNS, its own effect through the route near the moved
    pins (`runs/router_relief.rst` section 7).
31. *weak* Macro pin edges are checked with the pin's shape and parallel
    run only, and each macro of a guide rebuilds the floorplan in about 5
    minutes at full size (`runs/history.rst`).
32. *weak* `macro_edge.test` and `edge_chain.test` do not cover
    side-by-side joints or spacing fallbacks (`runs/history.rst`).
33. *weak* `holdset.test` cannot tell the mode-based clock test from the
    net-type test (`runs/history.rst`).
34. *weak* The joints opened by hand left five SRAM data inputs 2.8 ps
    short at FF, from the experiment's own moves
    (`runs/router_relief.rst` section 8).
35. *miss* The guide of H1 is refused for 2.9 ps of func setup WNS under
    zero budgets, so no run opened all eight joints, and run 12 opened
    seven (`runs/router_relief.rst` sections 14 to 16).
36. *weak* The code differs from the specification in gap placement,
    `tech_lef`, the run-time fields and buffer splits (`runs/history.rst`).
37. *weak* No unit test covers the real look-ahead, and several read the
    tool's state on hand-set maps (`runs/history.rst`).
38. *weak* After its time guard fired, a full-size run made candidates
    only to count them, about 40 minutes (trial loop 8,523 s). Fixed in
    d406b1f, not run at full size (`runs/router_relief.rst` section 10).
39. *weak* The calibration by tracks per sink alone (1.054) put the tree
    allowance on sink GCells. The local allowance (547ca9c) has met no
    overflow spot at full size (`runs/router_relief.rst` section 10).
40. *miss* On the calibrated map most full-size trials were refused for 1
    or 2 tracks of growth outside the spot (9 of 25 in run 7, 6 of 6 guides
    in run 8), likely in GCells at capacity (`runs/router_relief.rst`
    sections 12 and 13).
41. *weak* A reused initial look-ahead is checked by the database's
    fingerprint only (`runs/history.rst`).
42. *weak* The clock give-back follows the saved guides, so a track in
    use can be given back where no clock usage is booked
    (`runs/history.rst`).
43. *weak* A channel guide is sized to the nets already in the channel,
    so on `channel_spec.test`'s block overflow falls from 5,364 to 5,175
    tracks, against 3,590 by the earlier rule. None has run at full size
    (`runs/history.rst`).
44. *weak* The setup retry judges a trial by its first failed check
    (`runs/history.rst`).
45. *weak* An adopted built list takes its figures from its child's
    summary, and an empty list adopted unbuilt reports every spot open
    (`runs/history.rst`).
46. *weak* No unit test covers the recheck of a closed macro pin edge at
    the final look-ahead (`runs/history.rst`).
47. *weak* The gate-level RTL repeats the stock synthesis passes, so a
    changed synthesis script would leave registers unnamed
    (`runs/router_trace.rst` section 4).
48. *miss* Run 12's guides grew the worst VDD drop from 1.504 to 1.511 mV
    and the SRAM pin drop from 1.174 to 1.195 mV, far inside the 5% limit
    (`runs/router_power_ir.rst`).
49. *weak* The code differs from the specification in the `TIMER` exit
    status, extra tags and keys, and the text report (`runs/history.rst`).
50. *weak* The memory of `lookahead_parallel` candidates at full size is
    not measured (`runs/history.rst`).
51. *miss* The relief run with the look-ahead takes 193 minutes against
    the specification's 120. A look-ahead takes 44 to 111 minutes and its
    detailed step 30 to 38 more (`runs/router_release3.rst`,
    `runs/router_detail.rst`). On the fourth layout, beside other
    full-size runs, it took 252 minutes, of which 120 went to the final
    look-ahead and 86 to its detailed step (`runs/router_repairs.rst`
    section 10).
52. *weak* `flow/judge_bars.py` reads TNS from sign-off's text, and listed
    unfixable spots are judged by hand (`runs/history.rst`).
53. *weak* The route restore rests on measured router behaviour, and
    `restore_spec-9` stops with `GUIDES` on 20 of 283 nets
    (`runs/history.rst`).
54. *weak* A pin-access spot closes on either measure, so none of the 16
    spots relieved at 73% without the look-ahead has its ratio below 0.7
    (`runs/router_release.rst` section 3).
55. *weak* The pin-access pair cannot be derived at 73%. The guard band of
    0.153 ns froze 8,978 instances, and 5 of 55 spots had no candidate
    (`runs/router_lookahead2.rst`).
56. *weak* The relief run without the look-ahead spent 2,786 of its
    6,591 s in 21 full routes, more than in 34 trials
    (`runs/router_release.rst`).
57. *weak* Stages are reused by their stamps alone, so a result changed by
    hand after its stage would be copied (`runs/history.rst`).
58. *weak* Until 1d8026e the look-ahead timed both modes in one session
    with ideal clocks, reading slow FF hold -194 ps where sign-off read
    -10.4 ps (`runs/router_lookahead.rst` section 8).
59. *weak* The final check could refuse a list that meets the bars. After
    three attempts, the last the detailed step, the list of
    `runs/router_early.rst` section 3 held and met 14 of 14 bars.
60. *weak* Scenes sharing one SPEF time hold at FF 3.0 ps worse. No session
    of the tool shares one (`runs/router_scene_parasitics.rst`).
61. *weak* Until 9725ca3 a stage whose log was missing counted as done,
    and the bars stopped undecided. Fixed (`runs/router_detail.rst`
    sections 5 and 6).
62. *weak* A cut-back candidate after the final look-ahead can miss its
    start rule by overruns, 6,193 s against T_LA 5,295 s
    (`runs/router_detail.rst` section 6).
63. *weak* `flow/release.sh` started the relief run before the baseline's
    final stage. Fixed in eb95ef7 (`runs/router_release2.rst`).
64. *weak* The early group ran its prefixes to their end after the relief
    list held, about 55 minutes. Stopped since 90bed83
    (`runs/router_release3.rst`, `runs/router_trial_min.rst`).
    `early_held-3` failed now and then on a loaded machine, since a
    prefix whose look-ahead ended just before the relief list's but whose
    job had not ended is stopped unjudged, as specification 7.7 says. The
    test now orders the two ends (6833a85), and `early_side-2` and `-3`
    still cannot tell a judged prefix from a stopped one.
65. *weak* Release 1.0's result depended on the machine's speed. On a
    machine a quarter slower the initial look-ahead counted 6,289 s
    against 4,928 s, the guard left no trial time, and 0 of 165 candidates
    were tried (`runs/router_release_rerun.rst`). Since 41de3dd the loop
    keeps `trial_min` from its first trial, so a slow run overruns
    `time_min` by up to `trial_min` instead. A run whose every candidate
    is refused before a first trial never fires the guard, and
    `trial_loop_seconds` leaves out the trials of a round's children. Not
    run on a slower machine.
66. *weak* The scratchpad is 43,461 cells at flat synthesis against the
    estimate of 21,550, with about 10,600 buffers and a tie cell for each
    tied bank pin and each flop without a reset. Its clocks stand at 6, 10
    and 12 ns (port, bank, slow) against a bank floor of 5.89 ns. Since
    the request path was pipelined (a371ed8) the worst paths at placement
    support about 5.9 ns (port) and 8.3 ns (bank), but the clocks were not
    set again from a full run, the change had no design review, and the
    ramp's steps 1 to 4 ran on the earlier netlist, whose cells to place
    were 3.4% fewer, so the window moves to 115 to 86 rows
    (`runs/scratchpad_floorplan.rst`, `runs/scratchpad_pipeline.rst`).
67. *weak* The scratchpad's channels were sized at first by a rate per um
    that the global router does not grant: it rounds each GCell's adjusted
    track count down and gives no capacity over a bank on any layer, so an
    inner channel held 236 to 239 tracks for its 257 pins. Since 9677985
    the channels are counted in whole GCells of 17 vertical and 22
    horizontal tracks, with one GCell more for the grid's phase
    (`runs/scratchpad_ramp.rst` sections 5 and 6). The router's own
    channel rule (section 1.12) takes a rate per um in the same way and
    was not checked against the router's rounding. The scratchpad's relief
    configuration is at the tool's defaults, whose channel width of 1.14
    um is far below its bank channels.
68. *weak* The drop's margins are thin: at 77% its pockets are 1 um above
    the derived minimum, and `flow/floorplan_plan_drop.tcl` and
    `flow/spm_top/floorplan_plan.tcl` repeat parts of the full set's bank
    search. Its release sign-off leaves out the `rtl`
    check, since sign-off elaborates the RTL at the full set's
    parameters (`doc/test_blocks.rst` sections 1.16 and 1.17).
69. *weak* The ASAP7 DRC deck runs on 36 of 144 windows drawn from each
    layout's own wires, so the baseline and the relieved block may be
    checked on different windows, and the markers of the 16 rules that
    stock blocks break are not compared. The relieved 73% block has 142
    more on `M4.S.5` and 24 more on `M5.S.5` (`runs/router_decks.rst`).
70. *weak* Three sign-offs side by side beside unit tests ran out of
    memory, and the kernel ended a routing-rule tile. Sign-off reported
    the check as an error, and it passed when run alone
    (`runs/router_decks.rst`).
71. *weak* The scratchpad's reset rules were reasoned, not simulated, for
    a reset that lands with both a port edge that takes a request and
    the next bank edge. Its specification 2.7 is not quite true of the
    RTL, since grant paths into `spm_req_xbar` skip the FIFO's read
    multiplexer and the response push lies outside both read-path modules.
72. *weak* The final check's detailed steps take the route in the order
    they ask for it, so a prefix can go before the relief list, whose
    verdict then comes last and the early stop saves nothing. In the run
    with `trial_min` both prefixes went first, and the run was stopped
    by hand 217 minutes in, before its verdict (`runs/router_trial_min.rst`).
    The route budget of 40 GB would let two such routes run at once, but
    the relief list is not yet given the first place.
73. *weak* Each tool run leaves an empty folder `congrelief-PID` in
    `TMPDIR`, about 3,700 after a day of tests.
74. *weak* The router's and the scratchpad's mission-mode SDCs source
    sign-off's port-budget helper by its installed path, as sign-off's
    timing help gives it, so they hold one path of the machine.
75. *weak* The reset-domain crossing check (`tests/cases/noc_router/rdc`)
    lists three crossings that stay: the host port gate `live_q` sampled
    by the records `shown`, `first_taken` and `host_open`, since section
    1.8 closes the ports at the assertion. The check does not judge flops
    without an asynchronous reset as captures (5,270 on the full
    set), does not follow an exempt synchronizer of several bits
    downstream, takes any AND or OR as a clear, and sees isolation only
    through one flop.
76. *weak* Parts of the reset repairs rest on reasoning that no check
    covers: the credit count toward the interface keeps two synchronizer
    flops, the records of a transfer settle in one `clk_ni` period, and the
    router side that the interface samples leaves reset one edge after
    the side that the router reads. The interface runs on for two or three
    `clk_ni` edges after an assertion, and a message whose delivery starts
    then is lost with the reorder state. Host latency grew by one `clk_ni`
    cycle and the interface-to-router path by one router cycle.
77. *weak* The give-up rule after a reset (section 1.8) was reasoned for
    one reset and a source that keeps its window. A second reset during a
    resynchronization was not analysed.
78. *weak* The repairs were timed after synthesis only, and the layouts
    found two paths that synthesis had passed. The mesh buffer's streaming
    read made its bank choice later, and on 5c2c344 the route stage's
    repair ended at -185.0 ps on the stored count, fed from a link input
    (-74.3 ps on release 1.0). ceafda5 selects the count between two sums
    taken from registers (+343.9 ps at synthesis, -22.1 ps before), and
    both sums carry `keep`, since synthesis folded a plain select back
    into an adder twice (`runs/router_repairs.rst` section 5). A reserved
    bank waits idle when the pop does not come.
79. *weak* The directed tests read internal names through the probes, so
    they run on the RTL only. `vc_stream_rate` cannot pass on the reduced
    set, whose two-flit mesh buffers cannot cover a link's credit loop,
    and CI leaves it out there. Verilator 5.046 stops with an internal
    error on one full-set build, so the directed builds leave out its gate
    pass. The router's bench forms ran seeds 1 to 20 on the repaired RTL.
80. *weak* The typical-only derate of the router's SRAMs covers cell
    delays, not their setup and hold checks, and names the SRAMs by
    library cell (`fakeram7_*`, `fakeram_*`) rather than by view. The
    scratchpad SDC stops only when a whole domain's pointer patterns match
    nothing; its test (`tests/cases/scratchpad/sdc_checks`) catches a
    partial miss.
81. *miss* The scratchpad's ramp has no freeze. Its first step of 115
    rows stopped at the route stage's global route with 845 tracks over,
    since the channels were short of tracks (known issue 67). On the
    channels of 9677985, 112 rows (70.5%) stop there with 123 over in the
    band's middle, so the ramp started below the window at 116 rows
    (68.1%, specification 2.10 and 2.14). 116 rows routed clean, but its
    sign-off failed on antenna, capacitance and slew, setup, recovery,
    hold, clock pin slew and two crossing entries. The causes, read on its
    databases, led to cell rows in front of the outer banks, a fitted
    Metal5 capacitance, a repair after the route stage's last reroute and
    two clock steps (section 10). With those, 116 rows stop at the route
    stage's global route with 2 GCells over on a port's FIFO logic, so the
    ramp added 120 rows (65.8%). 120 rows route clean and sign off with
    setup, antenna, crossings, power and IR drop passed, but missed hold
    by up to 0.058 ns at 7 SRAM data inputs, whose hold time at the slow
    corner is 0.961 ns. With each bank clocked on a buffer of its own
    (r120s) slack passes in every mode and corner, and two SRAM inputs
    stay over the slew limit by 2.4% and 0.5%. With the bank input
    drivers sized (r120t) the slews pass and one bank output is 0.9% over
    its capacitance limit; with the outputs buffered too (r120u, r120v)
    every electrical item, DRC and LVS pass, and one bank input misses
    hold by 2.1 to 2.7 ps (known issue 93). 120 rows are not yet frozen,
    and the release target has not run on them (`runs/scratchpad_ramp.rst`
    sections 9 to 16).
82. *miss* No release on the repaired RTL meets its bars. The first
    layout (5db9b98, 73%) missed `clk_ni` by about 1 ns in the reorder
    buffer, and the interface was restructured (5c2c344). That layout's
    route stage ended at -185.0 ps on the mesh buffer's stored count (known
    issue 78). The third, on ceafda5's RTL, routed clean, and its no-edit
    and relief runs were stopped when 154b2ea made its tree stage stale.
    The fourth, on 154b2ea, ran the release target to its bars (resumed
    on 64f3c93): the baseline signed off with only setup failing
    (-67.6 ps, 15 endpoints, func mode), the no-edit run equalled it, and
    the relief run, without the look-ahead, met 9 of 14 bars. Its 17
    paddings and pin swap, judged on placement estimates, lost 13.7 ps of
    func-mode setup WNS and 0.9 ps of hold WNS after the route. Run
    again with the look-ahead, the relief step kept one padding, which
    lost 33 ps of func-mode setup WNS at the final look-ahead's detailed
    step, so it adopted the empty list: the bars were met only because
    the layout is the baseline's, and all 78 spots stay open
    (`runs/router_repairs.rst` sections 6 to 10).
83. *weak* The front register takes a head only when its early and its
    current window check agree, and gives up a number only when both see
    the head beyond the window. Dropping either condition changed nothing
    that the host sees in `window_moves_at_front` (92 cases on each set)
    or in any other test, and reading the RTL finds no case where it can,
    so both are margins that no test guards. That test does fail when the
    head in front no longer blocks its source.
84. *weak* The scratchpad's timing of section 2.12 and the core width
    quoted in 2.12 and 2.13 were not worked out again on the wider core of
    9677985. `runs/grid_usage.tcl` and `runs/grid_regions.py` reproduce
    the record's overflow, channel and strap-column figures from the
    stored GCell grids, but the counts read from `congestion.rpt` (652
    GCells of capacity 0) and the horizontal channels' tracks came from
    scripts that were not kept, and the record marks them so
    (`runs/scratchpad_ramp.rst` sections 5 and 7).
85. *weak* Without cell rows in front of the outer banks, 97 nets of
    r115w and 90 of r116w exceeded the antenna ratio after the route
    stage's repair, and 7 of r116 after the detailed route, all at
    outer-bank inputs. With the rows (r120c) the route stage's repair and
    the detailed route's left none, on one layout only
    (`runs/scratchpad_ramp.rst` sections 9 to 12).
86. *weak* The drop's route stage started at -826.6 ps at 76% because the
    hold buffers at its SRAM inputs, once legalized, pushed logic beside
    the SRAM pin edges up to 40 um away. Since 154b2ea each SRAM is clocked
    by a buffer of its own, one stage ahead of the registers, and a probe
    of the global route after the new tree stage gives -114.6 ps at 76%
    and -112.2 ps on the router at 73% (-145.3 ps before). On the router
    the route stage's repair then ended at -39.746 ps. On the drop the
    route stage of 76% began at -114.6 ps and ended after 12,097 s of
    repair at -26.2 ps on 16 endpoints, while 75% and 77% were stopped at
    -47.5 and -35.2 ps. The earlier stops came from starved runs: pin
    access took 7,995 to 8,946 s at low priority and 870 to 1,419 s at
    normal priority (`runs/router_drop.rst` sections 9 to 11).
87. *weak* Sign-off's crossing check takes three stages of the repaired
    reset controller on their written reasons and prints them as not
    verified (`signoff/noc_router.limits.toml`): `link_rst_n`, released
    on a steady low, the first link stage, which feeds itself, and the
    first interface stage, which feeds two flops of `clk_ni`. The reasons
    rest on the reset sequence of `doc/test_blocks.rst` section 1.8, which
    no formal check covers.
88. *weak* The SRAM clock hookup of `flow/post_cts.tcl` takes a fixed
    lead of two tree levels above the nearest leaf, not a target arrival,
    so bank E 0 of the drop is still 8 ps behind the registers' mean at
    the fast corner. It stops when a clock's tree has no leaf buffer, as on
    a clock of a few hundred flops, and finds a tree's leaves by a name
    pattern that a root name ending in another root's name would confuse.
    Its unit test (`tests/unit/sram_clocks.test`) needs a shorter buffer
    distance than the router's to build a tree deep enough to tell the
    levels apart, and never reaches the branch for a shallow tree.
89. *weak* The scratchpad's mends of `runs/scratchpad_ramp.rst` section 10
    rest on probes of one layout. The fitted capacitance table
    (`flow/spm_top/layer_rc.tcl`) comes from r116's extraction, and its
    fit on another layout was not measured. The repair after the route
    stage's last reroute (`flow/spm_top/post_grt.tcl`) runs after the
    stage's metrics are written, so the stage's metrics do not show it,
    and it prints its own counts in the log. The slow mode is still not
    timed by the flow, and a hold margin of 0.08 ns stands in for it. The
    clock pin move and the mode clock sizing run on the scratchpad only.
90. *weak* Found by `tests/unit/spm_hooks.test` and by reading:
    `flow/spm_top/post_cts.tcl` does not check that a cell swap of the
    mode clock step took (OpenROAD's `replace_cell` refuses a master with
    other pins without a warning), and its steps set top-level variables
    of the stage script. `macro_place.tcl` does not check that the kept
    channel rows stay clear of the inner banks; the row count check of
    `post_pdn.tcl` would then stop the run. The relief tool's floorplan
    rebuild (`flow/relief_config.tcl`) makes rows over the whole core and
    does not keep the scratchpad's channel rows, so a macro guide rebuild
    of the scratchpad would put rows in every channel. The scratchpad's
    `flow/spm_top/pre_cts.tcl`, which keeps the banks' tied-off BIST clock
    pins on their nets by their signal type, has no unit test.
91. *weak* The scratchpad's bank pin steps in `flow/spm_top/post_grt.tcl`
    rest on two layouts. The input slew target (0.428 ns, 0.72 of the
    SRAM's limit) comes from r120s's worst extracted-to-estimated ratio of
    1.34, and the output load target (42.9 fF, 0.67 of the limit) from
    r120t's 1.48; a layout whose bundles couple more would need more. The
    limits, the buffer ladder and the output buffer are written in the
    script for this SRAM and kit, not read from the Liberty. The output
    buffering calls `insert_buffer`, which in this OpenROAD crashes the
    process when the detailed placer has not run before it in the same
    process and when no buffer name is given; the route stage always runs
    the placer first. The steps are not in the stage's metrics, and the
    slew count after the last reroute can list an input just over the
    target, which nothing sizes again (r120u: one pin). Its unit tests
    (`spm_hooks-20` to `-39`) tell neither the larger of a min-max load
    pair from the smaller nor a buffer placed at the pin from one placed
    where `insert_buffer` puts it by default, and their nets are single
    wires in an empty block, not the dense bundles of the layout.
92. *weak* The drop's route-stage repair costs about one full timing
    update for each endpoint it attempts (37 s an iteration on d75 at
    three threads, 3.8 s on the router), because clock reconvergence
    pessimism removal keeps clock data for each register, and it sticks
    on the credit and switch allocation logic, whose select reaches the
    crossbar 290 ps later than on the router. A step of the ramp
    therefore takes about 3.7 h in its route stage. A first setup pass
    with that removal off brought d75 to -23.2 ps in a probe but was not
    shown to be no worse on the router, and is not in the flow
    (`runs/router_drop.rst` section 11).
93. *miss* The scratchpad's 120 rows miss hold by 2.1 to 2.7 ps at one
    SRAM data input (`g_bank[0]`'s `A_DIN[23]`, slow corner, both modes)
    on r120u and r120v, while the route stage's estimate puts the path at
    +0.19 ns. The estimate gives the pin a data slew of 0.331 ns against
    0.194 ns at sign-off, and the SRAM's hold time grows from 0.793 to
    0.919 ns as that slew sharpens; the bank input sizing sharpens it on
    purpose. A larger hold margin (0.12 ns, r120v) did not reach the pin
    and was taken back. Of r120v's 1,424 timed bank inputs, one is below
    0, two below 0.05 ns and four below 0.1 ns in the func mode at the
    slow corner on sign-off's parasitics. No mend has run
    (`runs/scratchpad_ramp.rst` sections 15 and 16).
94. *weak* Found by reading `flow/stage.py`: a stage's stamp covers the
    files that the flow's variables name, not the files that those
    scripts source. The scratchpad's `flow/spm_top/pre_cts.tcl` and
    `post_cts.tcl` source the shared `flow/pre_cts.tcl` and
    `flow/post_cts.tcl`, so a change to a shared script alone does not
    make the scratchpad's tree stage run again. Its route stage script
    holds the whole repair and sources nothing.
