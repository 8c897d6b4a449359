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

CI runs `.ci/run`, which installs what is missing (Debian's `tcllib` and
`tcllib-critcl`) and then runs the test command:

```
tests/ci.sh
```

It needs OpenROAD, Yosys, Verilator and ORFS with `FLOW_HOME` set, and
runs these steps, each timed, ending with a line `N passed, N failed`:

| Step | What it runs |
|---|---|
| `unit_tests` | `tests/unit/run.sh`: 96 tests on small ASAP7 and IHP SG13G2 blocks built from the installed LEF at test time; failures are compared with `tests/unit/known_misses.txt` |
| `router_bench` | the router's self-checking bench on the reduced parameter set (Verilator) |
| `router_small` | `make router_small_groute`: the reduced router from synthesis to `3_6_groute.odb` |
| `tool_end_to_end` | `tests/e2e/run_small.sh`: relieve, replay and verify on the reduced router, without the look-ahead, and the report checked |
| `planted_faults` | `tests/faults/run.sh`: each row of `tests/faults/table.tsv` planted in a copy, and its check must fail |

## Full-size runs

`make router VARIANT=V FLOW_ARGS="ROUTER_UTILIZATION=N"` takes the full
router through the stock flow stage by stage in `build/`, which is a link
to a cache folder made by hand. A stage is redone only when a hash over
its settings and the content of the files they name changes.
`make router_relief` runs the tool on the variant's global route at
placement with `flow/noc_router/relief_run.cfg` over the flow's
configuration (`RELIEF_ARGS="-lookahead 0"` leaves the look-ahead out),
replays the change list onto a fresh copy and continues the stock flow
from it; `make router_noedit` does the same with an empty change list.
`make router_thresholds VARIANT=V` derives the thresholds of the
specification's section 8.1 from the variant's baseline run. Records are
kept in `runs/`.

## Status

The CI figures come from a clean clone of commit 74e5bc2 (all five steps
passed in 1,532 s on a loaded machine); the commits after it changed the
relief loop's take-back check, the printed status and documents. The
full-size figures name their run record and commit.

### Met

- The router test block at both sizes, with its bench passing on both
  (full: 107,537 flits and beats; reduced: 36,841), each reset alone
  tested in mid-traffic with an access in the first cycle after it.
- The stock flow for the router at full size, with its clocks fixed from
  the reports of two runs (`runs/router_clock.rst`): router 1.6 ns,
  interface 2.6 ns, slow mode 3.2 ns. At 78% utilization it runs from
  synthesis to the final database and its detailed route ends clean
  (`runs/router_baseline.rst`, with the repair after global route
  skipped, known issue 25).
- The tool at full size (`runs/router_relief.rst`, run 2, commit
  dc3be8f) on the 78% router's global route at placement: nine
  pin-access spots traced to their modules, 24 trials, seven paddings
  kept at five spots in 42 minutes (peak 3.8 GB), the change list
  replayed onto a fresh copy with no difference from the tool's result,
  and the netlist proved equal by Yosys and ABC. The continued stock
  flow routed clean (0 violations, as the baseline), with legal
  placement, equal cell area, an equivalent final netlist and hold met;
  setup is listed under known issue 4.
- Tracing against a hierarchical synthesis of the reduced router
  (`make router_small_trace_score`, `runs/router_small_trace.rst`): 13 of
  7,983 traced cells wrong (0.16%) and 3,239 of 3,239 ties right, within
  the specification's bar, with the caveats of known issue 19.
- Analysis time: 48 s on the reduced router, 128 s on the full router at
  75% (the profile run of `runs/router_relief.rst`).
- Unit tests: 96 passed, 0 failed, in 159 s (the CI step on the clean
  clone of 74e5bc2).
- The tool end to end on the reduced router (`tests/e2e/run_small.sh`,
  CI's thresholds and caps, no look-ahead): five pin-access spots, two
  paddings kept, replay identical to the tool's result (0 differences),
  and the edited netlist proved equal to the input by Yosys and ABC. The
  CI step took 344 s on the clean clone of 74e5bc2.
- The reduced router from synthesis to its global route at placement in
  760 s on that clone (464 s on an idle machine earlier).

### Open

The known issues are listed in one place, below.

## Known issues

Each item gives its reason. Items marked *miss* are targets not met;
*weak* are shortfalls found by a probe, a test or by reasoning.

1. *weak* The router's baseline is frozen at 82%, where the stock flow
   leaves eight detailed-route violations (`runs/router_baseline.rst`,
   sections 5 and 6). They come from the floorplan rather than the cell
   density. `flow/macro_place.tcl` shares the core's spare height among
   the joints of each SRAM column and snaps each macro to the rows, and
   at 82% each joint's 0.135 um share snaps to zero, so the macros abut.
   No utilization between 78% and 82% was tried.
2. *miss* The reduced router does not overflow at placement. Three
   attempts, recorded in `runs/router_small_floorplan.rst`, all left the
   global route without overflow: utilization from 55% to 75% (80% and
   85% do not place), SRAM channels of 5, 3 and 1.5 um, and routing layers
   cut to M2–M5 and M2–M4. The best figure is 0 tracks with M2 at 45%.
   On ASAP7 every fakeram7 pin reaches M5 within its own GCell, and the
   reduced block's wiring per area is too low to fill a GCell. CI
   therefore relieves pin-access spots only.
3. *miss* The reduced router has about 11,000 cells at synthesis (13,600
   placed) against about 6,000. The interface's reorder state for sixteen
   sources alone is about 3,000 cells, and no function was cut.
4. *miss* The full-size relief run was made on the 78% router, whose
   baseline already routes clean, with CI's pin-access thresholds and
   the look-ahead off (`runs/router_relief.rst`). Its continuation
   routed clean with equal cell area, legal placement and an equivalent
   netlist, but the func mode's setup WNS at SS is 7.8 ps worse than the
   baseline's (-63.8 against -56.0 ps; TNS better in both modes). The
   no-edit run was not made, so whether that lies within the noise is
   undecided, and the run does not show the tool clearing violations.
5. *weak* The look-ahead takes about 10 minutes on the reduced router and
   is estimated at about 60 minutes at full size, against 20 in the tool's
   budget. CI runs the end-to-end step without it.
6. *weak* The final look-ahead's feedback round reruns relief in a child
   process with the blamed changes barred, instead of replaying up to the
   first blamed change and retrying the later ones. Overflow near no kept
   change does not become a new spot, a closed spot reopening as pin
   access is not checked, and the cut-back bisection has no time bound.
7. *weak* A trial that passes the map checks costs 17 to 48 s on the
   reduced router and 68 to 101 s on the full router (78%, relief run 2),
   mostly the four-scene timing update; an undone trial costs 11 to 25 s.
   Each spot that keeps a change adds a full route of about 160 s.
8. *weak* The clock allowances are rounded to whole tracks per GCell and
   layer, while the specification allows fractions; at 0.25 track per
   sink they add nothing on the reduced router.
9. *weak* Macro guides propose shifts only, never flips, and no macro
   guide or buffer-edit inverse has yet been exercised in a kept change of
   a relief run.
10. *weak* `analyze` reads the route saved in the database and no longer
    checks the route script against the guides; only `relieve` does.
11. *weak* The relief unit block's overflow is partly forced by
    zero-capacity regions, and it passes on the committed seed but not on
    every seed tried.
12. *weak* An incremental route ended once in GRT-0228 (edge usage 65535)
    while undoing a trial on a variant of the relief unit block; no test
    covers it.
13. *weak* Sign-off elaborates the full parameter set for the reduced
    design, because the RTL has no `NOC_ROUTER_REDUCED` define yet; the
    bench overrides parameters and reaches inside the design, which the
    function group does not allow. All three are rows of
    `signoff/pending`.
14. *weak* The clock-mux cells are kept by synthesis only; the flow does
    not set them dont-touch, so repair may resize them.
15. *weak* After a single-domain reset the interface resynchronizes each
    source on its first message, and messages within one window either
    side may be lost; a remote reorder buffer can wait on a lost message,
    since there is no end-to-end acknowledgment. Four of ten planted RTL
    faults passed the bench (a wrap-only reorder guard, a host-ready reset
    gate, the stale-packet check on the reduced set, and a redundant link
    gate).
16. *weak* The stock flow repairs hold in the mission mode only; on the
    reduced router's look-ahead the slow mode's fast-corner hold WNS was
    -0.11 ns. At full size (78%) sign-off found hold met in both modes
    (+7 ps at FF).
17. *weak* The stage stamps of the router's placement variants made
    before this commit (u75, u78, u82) took the thread count into the
    synthesis stamp, through the `-threads` that ORFS puts into
    `OPENROAD_ARGS`, so a call with another `NUM_CORES` found synthesis
    changed and began to resynthesize (it was stopped twice).
    `flow/stage.py` now drops `-threads` from that value, keeps the list
    of inputs beside each stamp, prints which inputs changed, and has
    `--dry-run`. The old stamps still differ, so the steps after global
    route of those variants are run by their own commands, which the run
    records give.
18. The scratchpad block and the router's netlist drop are specified but
    not built, as planned for the second release; tracing is not scored
    on the scratchpad.
19. *weak* The tracing score judges as right every cell charged to the
    top module (1,524 of 1,643 inferred cells, mostly input buffers and
    the clock-crossing FIFOs); counted as wrong, the score would be 19%
    and fail. All 270 cells of the combinational crossbar are ties, so
    the crossbar is never traced alone, and ties are loose (78 have ten
    candidates or more). Hot-spot module shares are not scored.
20. *weak* The time guard takes the output and replay times as the
    measured load time, not measured themselves. A feedback round's child
    run times itself from its own start against the whole `time_min`,
    not against the parent's time left.
21. *weak* At full size `relieve` spends about 4 minutes before its first
    trial (78% router: load 23 s, route restore with its guide check
    92 s, map 50 s, tracing 36 s, freeze guard 18 s), and each spot that
    keeps a change is followed by a full route of about 150 s. The
    freeze guard trusts each pin's slack property wherever no fast scene
    comes within the band, and leaves register clock pins to their
    outputs; it searches paths per pin only otherwise, which took over
    50 minutes at full size before this was changed.
22. *weak* The equivalence proof was seen to fail on a wrong pin swap on
    a block without macros only; on the reduced router, with its two
    SRAMs as black boxes, it has been seen to pass only.
23. *weak* `trial.tcl` keeps its own windowed map reader beside
    `grid::read_window`, and `flow/remove_gaps.tcl` repeats
    `congrelief::remove_gap_reservations`.
24. *weak* CI takes 30 minutes on this machine, over its 20-minute aim:
    on a clean clone of commit 8f9b786 the steps took 133 s (unit tests),
    60 s (bench), 498 s (reduced router to its global route), 926 s (tool
    end to end) and 194 s (planted faults), and all five passed.
25. *miss* The stock repair after global route is skipped in every run
    of the router (`flow/pre_global_route.tcl`): at 75% it spent 90
    minutes on 1,200 moves and stood at -52 ps, and at 5% of the
    endpoints it still took 12 s a move in the timer's path search. The
    baseline is therefore weaker than the stock flow with every repair
    step on.
26. *weak* `flow/thresholds.tcl` has not yet derived thresholds from a
    full-size baseline. On a reduced-router route stopped after two
    passes (532 violations) no pair of high-water ratio and pin density
    covered 90% of the violations (best 0.50 and 6 pins: 76% of them,
    marking 48% of the GCells), because most violations lay in GCells of
    six pins or fewer; mapping each violation to one 0.57 um GCell is
    noisy.
27. *weak* On the 78% router every cell of two of the nine spots (H1,
    H4) was frozen by the provisional guard band, so the tool had no
    candidate there. Every kept change was a padding; the pin swaps tried
    never moved a pin out of the spot's GCell.
28. *weak* The tool leaves clock nets out of every `reroute` list by
    net type or by the clock nets of either mode. `outputs.test` cannot
    tell the two tests apart, because the tool's own first global route
    marks every clock of the SDCs as a clock net, and only paddings have
    been seen to move registers in its runs.
29. *weak* The tool accepts a corner named fast that is slower than the
    one named slow without a check, and the guard band's derivation in
    `flow/thresholds.tcl` reads one SPEF for the slow corner only.
