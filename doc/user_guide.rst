=====================
congrelief user guide
=====================

1. Use in the flow
==================

congrelief relieves routing congestion on a block that the stock flow has
placed, repaired and globally routed. It runs after the global route at
placement, with the route guides saved in the database
(``3_6_groute.odb``), and before the clock tree. It finds the hot spots,
names the modules, macro channels and nets behind each, tries changes one
at a time, and writes a report and a change list. The change list is
replayed onto a fresh copy of the same database, and the stock flow
continues from the replayed database with its clock tree stage. The
stages around the tool are given in section 2 of the specification.

The tool knows no block by name. A block owner gives it one run
configuration, which names the inputs in the following table.

=========================================  ===================================================
Input                                      Note
=========================================  ===================================================
Placed, globally routed database           every routable signal net must have saved guides
Liberty for a slow and a fast corner       every master except taps, end caps and fillers
One SDC for each timing mode               each must read without error
Layer and via RC script                    as the flow's own parasitics step sources it
Global route settings                      the layer adjustments the guides were made with
=========================================  ===================================================

The machine must have OpenROAD, and for ``verify`` also Yosys,
``yosys-abc`` and ``timeout``. The entry point ``bin/congrelief`` runs
OpenROAD on 3 threads, or on the number that ``CONGRELIEF_THREADS``
gives.

2. Run configuration
====================

2.1 Keys a block owner must set
-------------------------------

The run configuration is a Tcl script whose result is one dictionary. It
runs in an interpreter of its own, so it may compute paths and read
``$env(NAME)``. Relative paths in the dictionary count from the file's
own folder. A command inside the script that opens a file itself, such as
``source`` or ``glob``, must build its path from ``[info script]``,
because the working folder is the caller's. Unknown keys are an error.
The keys that every configuration must hold are given in the following
table.

==============  =================================================================
Key             Value
==============  =================================================================
``db``          the placed and globally routed database
``corners``     ``slow`` and ``fast``, each a dictionary with ``liberty``, a list
                of files
``modes``       one entry for each timing mode, each a dictionary with ``sdc``
                (exactly one file) and, if the SDC reads Tcl globals, ``vars``
``rc_script``   script that sets layer and via RC (``set_layer_rc``,
                ``set_wire_rc``)
``out_dir``     folder for the report, the change list and the result database
==============  =================================================================

``route_script`` is optional by the specification but is needed in
practice. The tool restores the routes with one global route run after
this script, and stops with ``GUIDES`` if any net then differs from its
saved guides. It must therefore repeat exactly the global route settings
of the flow (layer adjustments, routing layers) that made the guides.
The clock nets are not a setting of the script. The flow's route marks
the clock nets of its SDC in the database, and the tool routes with the
mode whose clocks are those. A clock of the slow mode alone is therefore
routed as a signal net, as in the flow, whatever the order of the modes.
The database must be the one written by the session that routed it.

The following configuration for a block ``my_block`` holds those keys.
Its folder is the flow's results folder of the block.

.. code-block:: tcl

   #==============================================================================
   # relief.cfg  Run configuration of my_block
   #==============================================================================
   dict create \
     db            3_6_groute.odb \
     corners       [dict create \
                     slow [dict create liberty {lib/my_cells_ss.lib lib/my_ram_ss.lib}] \
                     fast [dict create liberty {lib/my_cells_ff.lib lib/my_ram_ff.lib}]] \
     modes         [dict create \
                     func [dict create sdc constraints/my_block_func.sdc] \
                     test [dict create sdc  constraints/my_block_test.sdc \
                                       vars {TEST_PERIOD 10.0}]] \
     rc_script     scripts/set_rc.tcl \
     route_script  scripts/groute_settings.tcl \
     out_dir       relief

The corner named ``fast`` must really be faster: ``relieve`` compares the
buffers held at both corners and stops with ``LIBERTY`` if any is slower
at ``fast`` (specification 7.1). Four scenes are then timed, each mode at
each corner.

2.2 Optional keys
-----------------

Each optional key adds a capability, and its absence has the effect given
in the following table. Their exact forms are in section 4 of the
specification.

=========================  ====================================================  ==============================================
Key                        Gives                                                 Without it
=========================  ====================================================  ==============================================
``rtl_hierarchy``          Yosys JSON of the elaborated RTL before flattening,   more cells are traced as ``inferred``
                           for tracing by connectivity (section 5.3)
``rtl_gates``              the same hierarchy in simple gates, which tells       combinational modules in series stay ties
                           combinational modules in series apart; only with
                           ``rtl_hierarchy``
``floorplan``              ``rows``, ``taps`` and ``pdn`` scripts, which         a macro guide is only recommended
                           rebuild the floorplan around a moved macro
``lookahead``              ``script``, ``enable``, ``detail`` and ``vars`` of    no calibration, no final check (section 4.3)
                           the look-ahead
``dont_touch``             instance and net name patterns to leave alone, and    every macro that is not dont-touch may move
                           every macro that must not move
``dont_use``               cell patterns the flow may not use, left out of the   every Liberty buffer counts
                           hold limit and of buffer edits
``global_padding_sites``   the flow's detailed-placement padding in sites        0
``thresholds``             section 2.3                                           specification 8.1 defaults
``budgets``                section 2.4                                           specification 8.2 defaults
``caps``                   trial cap for each kind of change                     specification 8.3 defaults
``guides``                 a guide file in place of the saved guides             the guides saved in ``db``
``tech_lef``               accepted and checked to exist, but not used           nothing
=========================  ====================================================  ==============================================

Set ``dont_use`` to the flow's own dont-use list and
``global_padding_sites`` to the padding of its detailed placement, so that
the tool's legalizations match the later stages'. The floorplan scripts
must clear the old rows, end caps and taps, and supply grid before they
build new ones with the floorplan stage's own settings.

The look-ahead script runs the stock clock tree and global route stages
on a scratch copy in its own ``openroad`` process (specification 7.7). It
finds its input database in ``CONGRELIEF_LOOKAHEAD_IN`` and must leave its
routed result as ``lookahead.odb`` in the folder named by
``CONGRELIEF_LOOKAHEAD_OUT``. The entries of ``vars`` are set as
environment variables for it. The project's ``flow/lookahead.tcl`` reads
``LOOKAHEAD_DESIGN``, the name of a flow configuration under ``flow/``,
``LOOKAHEAD_PLATFORM``, its ORFS platform, ``LOOKAHEAD_SDC``, used when
no SDC lies beside the input, and ``FLOW_HOME``, and takes
``LOOKAHEAD_CORES`` (4 by default) for the stages' threads. It stops with
an error naming the variable when the design or the platform is not
given. ``flow/relief_config.tcl`` writes both into ``relief.cfg``. With ``LOOKAHEAD_REUSE`` naming finished runs
(``WORK_HOME:VARIANT``), it copies a stage whose stamp equals one of
theirs instead of running it, and writes the time that stage took there
into ``reused_seconds``, which the tool counts into the look-ahead's time.
The router's relief target names its stock baseline, so the initial
look-ahead is taken from it. A block outside this project's flow needs a
script of its own to the same contract.

The look-ahead's result is timed as sign-off times a block with a built
tree. Each mode's SDC is read alone on it with ``::clock_tree_built`` set
to 1, so an SDC that counts its port delays from the tree's clock
arrivals must do so in that case, and every clock is propagated.

With ``detail`` set to 1, the script is started a second time with
``CONGRELIEF_LOOKAHEAD_STAGE`` set to ``detail``, and must then carry the
same work on through the flow's detailed route and final stage and leave
``detailed.odb``, ``detailed.spef`` and ``detailed_violations`` (the
router's count of violations). The final check then judges setup and hold
on the extracted database, each corner in a session of its own, which
gives sign-off's own figures where the flow's extraction is sign-off's.
Set it when the budgets are small against the global route's timing
error, which is the usual case: a flow that repeats itself exactly gives
budgets of zero. Each judged list then costs one detailed route more,
except a list that already loses at the global route, and where the flow
lets one detailed route run at a time, ``lookahead_parallel`` should be 1.
The project's script takes the detailed route and final stage through the
same stage script, so the continuation takes them by stamp as well.

A run's own choices are best kept in a second file beside the first,
which sources it and changes its dictionary, as in the following example.
Relative paths in both then count from the same folder.

.. code-block:: tcl

   #==============================================================================
   # relief_run.cfg  Relief run of my_block
   #==============================================================================
   set config [source [file join [file dirname [info script]] relief.cfg]]

   dict set config rtl_hierarchy rtl_hierarchy.json
   dict set config rtl_gates     rtl_gates.json
   dict set config floorplan     {rows fp_rows.tcl taps fp_taps.tcl pdn fp_pdn.tcl}
   dict set config dont_touch    {u_core/u_pll* u_io/*_pad u_mem/u_ram_keep}
   dict set config dont_use      {*x1p_* *_DLY*}
   dict set config global_padding_sites 1
   dict set config lookahead [dict create \
     script ../../scripts/my_lookahead.tcl \
     vars   [dict create MY_FLOW_HOME $env(MY_FLOW_HOME) MY_CORES 6]]
   dict set config thresholds {
     high_water        0.75
     pin_density       14
     channel_width_um  2.0
     guard_band_ns     0.12
   }
   dict set config budgets {
     area_pct            0.90
     lookahead_area_pct  2.6
     time_min            240
     lookahead_parallel  2
   }
   set config

The threshold and budget values above stand for figures that a block's
baseline gives, as sections 2.3 and 2.4 describe.

2.3 Thresholds from a baseline run
----------------------------------

The thresholds are set from the block's baseline, the stock flow run to
its final database with no tool stage. The four that depend on the block
are given in the following table, with the rule of specification 8.1.

====================  ===================================================================
Threshold             Rule
====================  ===================================================================
``high_water``,       set as a pair: of the pairs that put at least 90% of the
``pin_density``       baseline's detailed-route violations outside overflowing GCells
                      into marked GCells, the one that marks the fewest GCells
``channel_width_um``  the widest gap between facing macro edges, or a macro edge and
                      the core edge, that shows overflow or detailed-route violations,
                      rounded up to whole GCells and at least two GCells
``guard_band_ns``     the 95th percentile of the setup slack lost between placement
                      and the final database by the 1,000 worst endpoints
====================  ===================================================================

``flow/thresholds.tcl`` derives these four from the configuration, the
baseline's detailed-route report, final database and SPEF. It takes them
in the environment variables ``THRESHOLDS_CONFIG``, ``THRESHOLDS_DRC``,
``THRESHOLDS_FINAL_ODB``, ``THRESHOLDS_FINAL_SPEF`` and
``THRESHOLDS_OUT``, and ``make router_thresholds`` sets them for the
router. It has run on the router only. When no pair covers 90% it says
so, and the pair stays at its provisional default, which the report then
lists. ``fanout_limit``, ``spread_share`` and ``hold_short_ns`` are not
block figures and are normally left at their defaults.
``clock_tracks_per_sink`` and ``hold_buffer_tracks`` are replaced by the
initial look-ahead's figures and matter only with the look-ahead off.

2.4 Budgets, caps and limits
----------------------------

The budgets follow from two more runs, as given in the following table
(specification 8.2).

======================  ===================================================================
Budget                  Source
======================  ===================================================================
setup and hold budgets  the no-edit run (``make router_noedit`` on the router): each is
                        the smaller of the two modes' differences from the baseline, and
                        all are zero when the no-edit run repeats the baseline
``area_pct``            1/(1+g) percent, g being the baseline's cell-area growth from
                        placement to the final database
``lookahead_area_pct``  3 - 2 g_late percent, g_late being the baseline's growth after
                        the global route stage
``hold_delta_ns``       leave it out: the tool takes one hold buffer's delay from the
                        fast Liberty and reports the buffer that sets it
======================  ===================================================================

The caps and limits bound the run rather than its result. The trial caps
(specification 8.3) count trials of each kind, and a spot whose actions
all reached their caps says so in its reason. ``time_min`` is the wall
time of the whole run, look-aheads included. ``trial_min``, 20 minutes by
default, is the time that the trial loop keeps from its first trial
whatever the look-aheads' reserve, since that reserve is measured and on
a slow machine can take the whole run. Such a run ends up to
``trial_min`` past ``time_min``, and 0 leaves the reserve alone to stop
the trials. ``rounds`` is the number of
feedback rounds after a lost final check, and ``lookahead_parallel`` the
number of cut-back lists built and judged side by side, from 1 to 16.
Each of those lists runs a tool process and a look-ahead at the same
time, so its value is bounded by the machine's cores and memory
(section 8).

``lookahead_early``, 0 by default, makes the final check judge the relief
run's list and that many of its prefixes at once, instead of waiting for
the list to lose before the cut-back builds anything. Set it when one
look-ahead takes a large part of ``time_min``, so that the run would
otherwise judge one list and then adopt the empty one for want of time.
The prefixes are those the cut-back's bisection would take first: with
2 and a list of six changes, its first two and first four. When the
relief list holds it is adopted as usual, and prefixes still running
then are stopped unjudged, which the report's ``stopped`` line names;
when it loses, the best prefix
that holds is adopted, and when none holds the cut-back goes on from the
relief list's blamed changes. It needs ``rounds`` 0, since a feedback
round builds from those blamed changes. The time guard then reserves one
group of lists and, with the detailed step, one detailed route for each
early prefix, as if those took turns on one detailed route. Under the
flow's route budget they run at once when their expected peaks fit in
40 GB, so the reserve is then larger than the time they take.

3. Commands
===========

The commands are run from a shell as given in the following table. The
options are listed in section 3 of the specification, and relative file
names count from the folder the command is started in.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Command
     - Result
   * - ``bin/congrelief analyze relief_run.cfg``
     - report of the hot spots and their causes; nothing is changed
   * - ``bin/congrelief relieve relief_run.cfg``
     - report, ``relief/changes.tcl`` and the tool's own result
       ``relief/relieved.odb``
   * - ``bin/congrelief replay relief_run.cfg -changes relief/changes.tcl
       -output replay/3_8_replayed.odb``
     - replayed database; the folder of ``-output`` must exist
   * - ``bin/congrelief verify relief_run.cfg``
     - a fresh replay compared with ``relief/relieved.odb`` and the edited
       netlist proved equal to the input, in ``relief/verify.json``

The exit status is 0 on success, 1 when a check fails, the tool fails or
the final look-ahead still loses, and 2 on bad input, which stops the run
before anything is written (section 7). ``relieve -lookahead 0`` leaves
both look-aheads out. The map then stays uncalibrated, there is no final
check, and the exit status says nothing about the report's status. Inside
an OpenROAD session the same commands are ``analyze_congestion``,
``relieve_congestion``, ``replay_congestion_changes`` and
``verify_congestion_changes`` after ``package require congrelief``.

A change list replays only onto the database it was made for. After a new
netlist or floorplan the block is placed and routed again and ``relieve``
is run again.

4. A run on the router
======================

4.1 Make targets
----------------

The project runs the tool on its router test block through the targets of
the following table, in ``VARIANT`` (``base`` by default).

================================  ============================================================
Target                            Action
================================  ============================================================
``make router_groute``            stock flow to ``3_6_groute.odb``
``make router``                   the same, then the baseline on to ``6_final.odb``
``make router_relief_config``      RTL JSON files and ``relief.cfg`` beside ``3_6_groute.odb``
``make router_thresholds``        the thresholds of section 2.3 from the baseline
``make router_noedit``            the empty list replayed and continued, for the budgets
``make router_relief``            ``relieve``, ``replay`` and the stock flow from the replay,
                                  in the variant ``<VARIANT>_relief``
``make router_fill_check``        fails on a row site with neither a cell nor a filler
``make router_release``           the baseline, the no-edit run and the relief run at
                                  ``ROUTER_FREEZE``, each signed off, and the bars judged
``make router_drop_release``      the same for the netlist drop at ``DROP_FREEZE``
``make scratchpad_release``       the same for the scratchpad at ``SCRATCHPAD_FREEZE`` band rows
================================  ============================================================

The drop's and the scratchpad's targets carry the prefixes
``router_drop`` and ``scratchpad``, and the release targets of all three
blocks follow section 1.17 of the test-block specification.

``make router_release`` also ends with status 1, after judging the bars,
when the relief run reports open spots and no trial with candidates left
untried by its time guard, because the block it hands back is the
baseline itself. ``flow/relief_tried.py`` reads the relief run's
``report.json`` for this and prints one line, and a report it cannot read
fails the release the same way.

``make router_relief`` copies ``flow/noc_router/*.cfg`` beside the
configuration and runs ``RELIEF_CFG`` (``relief_run.cfg`` by default).
``RELIEF_ARGS`` passes options to ``relieve``, for example
``RELIEF_ARGS="-lookahead 0"``. The continuation takes its tree and
global route from the final look-ahead of the adopted list where the
stage stamps agree, and otherwise runs them. The target does not run
``verify``, which is run by hand after it.

Every target resumes where an earlier start stopped. The stages keep
their stamps, and ``make router_relief`` stamps its tool run
(``build/noc_router/stamps/VARIANT/relieve``) and its replay
(``stamps/VARIANT_relief/replay``) as well. A second start therefore
skips a tool run that finished on the same database, configuration
files, tool, flow scripts and arguments, and says so (``step_stamp:
relieve up to date``). To run the tool again on the same inputs, remove
that stamp. The no-edit target forces its stages unless it is given
``NOEDIT_FORCE=``, which the release targets give so that a stopped
release keeps the no-edit stages it finished. A release target that
starts again in the same checkout runs every step once more, and each
finds its finished parts up to date. The release log names the earlier
starts and every part found up to date.

Detailed routes, of any checkout or variant on the machine, run at once
while the sum of their expected peaks stays under 40 GB. Each expects the
peak of its design's last finished detailed route, as the stage stamps'
summaries record it, and a route with none recorded runs alone, so the
first full-size route of a block always runs by itself. The waiting
route's log says why it waits.

4.2 Analyze
-----------

``analyze`` reads the configuration, checks the inputs, restores the
routes, reads the map, finds and traces the spots, and writes the report
with every spot ``open`` unless the unfixable test (section 5.7) lists
it. It is the first command to run on a new block,
to check the configuration and to see the spots and their modules before
anything moves. On the 82% router of the old floorplan it found 60 hot
spots in 122.5 s at a peak of 2.65 GB with ``relief_run.cfg``
(``runs/router_trace.rst``, section 4). On the re-placed router at 73% it
found 42, all of the pin-access class, none of which left a violation in
the stock route (``runs/router_floorplan.rst``, section 8).

4.3 Relieve
-----------

``relieve`` runs the analysis, then the initial look-ahead, which
calibrates the map to the tree and hold buffers the stock flow will add
(specification 7.2). Spots are relieved in rank order, each trial kept
only within the budgets (specification 7.6). The change list is then
judged by a final look-ahead, followed when it loses by feedback rounds
and a cut-back (section 5.6).

The latest runs with the look-ahead and its detailed step are recorded
in ``runs/router_detail.rst``. On the reduced router the relief list of
eight changes lost 3.7 ps of setup at the detailed step, the cut-back's
bisection adopted its first four changes, and that list met all 14 bars
at sign-off. At 73% the three-change list lost 32 ps of slow-mode setup
at the detailed step, and with no time left for a cut-back candidate the
empty list was adopted unbuilt. The release run of
``runs/router_release3.rst`` kept five changes at 73%, judged them at the
detailed step beside two prefixes, adopted them, and met all 14 bars at
sign-off. The walk-through below uses the relief
run of the 73% release without the look-ahead
(``runs/router_release.rst`` section 3, tool at commit 7f8b263), which
kept changes at full size. It ran
without the look-ahead (``RELIEF_ARGS="-lookahead 0"``), held to 120
minutes by ``relief_run_nola.cfg``, since at full size one look-ahead
takes one to two hours (README, known issue 51). Without the look-ahead
there is no final check and the map stays uncalibrated, so the run's
list goes to the continuation as it was built. Its course is given in the
following table.

=====================================  ===========================================================
Step                                   73% relief run
=====================================  ===========================================================
Spots                                  42, all of the pin-access class; nothing overflows
Trials                                 34 (33 padding, 1 pin swap), 58 s each on average
Change list                            17 padding changes, 345 replay steps
Spots relieved                         16; 26 left open, 19 of them with no candidate since
                                       the guard band froze their cells
Run time                               6,591 s, of which 21 full routes took 2,786 s
=====================================  ===========================================================

Each open spot's ``result`` line in ``report.txt`` says why it was left,
for example::

    result open: no change was tried, since the guard band (guard_band_ns 0.249) froze 28 cells that its candidates would have moved or rewired

A block whose setup WNS at placement lies near the guard band, as this
one's does (-0.255 ns against 0.249), leaves most spots of its critical
region frozen; section 2.3 derives the band from the block's own
baseline.

Run 12 (``runs/router_relief.rst`` section 16) is the last run with the
look-ahead on, made on the router's earlier floorplan at 82%, whose SRAM
columns abutted; it kept seven macro guides at seven of the eight SRAM
joints and lost setup TNS after the tree.

4.4 Replay, verify and continue
-------------------------------

``replay`` applies the change list to a fresh copy of ``3_6_groute.odb``,
and the stock flow continues from the replayed database with the
database's SDC beside it. ``verify`` (section 6) proves the result
before it is signed off. The continuation of the 73% relief run's list
(``u73_relief``) is given in the following table against the baseline,
from ``runs/router_release.rst`` section 4 (ns unless marked).

=========================  =================  =================
Figure                     Baseline           Relief
=========================  =================  =================
Router violations          0                  0
Setup WNS / TNS, func, SS  -0.1552 / -9.278   -0.1428 / -11.810
Setup WNS / TNS, slow, SS  -0.0612 / -5.598   -0.0753 / -8.222
Hold WNS, func / slow, FF  -0.0084 / -0.0104  -0.0084 / -0.0101
Cell area (um2)            6,626.1            6,623.2
=========================  =================  =================

The run kept no violation and no overflow, but its setup TNS is worse in
both modes and it misses the timing bars: judged at placement without
the look-ahead, its padding cost under 1 ps, and the tree and the stock
repairs after it gave another result (README, known issues 4 and 51).

The gap reservations of a list must stay in the database until detailed
routing's antenna repair, the last legalization, and be gone before
fillers are placed. The router's flow runs ``flow/remove_gaps.tcl`` as
its ``PRE_FILLCELL_TCL`` hook for this, and the flow of any other block
must set the same hook. ``make router_fill_check DB=FILE`` then checks
the final database for row sites left without a filler.

5. Reading the report
=====================

5.1 Status
----------

The report is written as ``report.txt`` for engineers and
``report.json`` for scripts, in ``out_dir``. The JSON keys are defined in
section 5 of the specification. The text form begins with the database,
its fingerprint, the GCell grid with each layer's capacity, the total
overflow left and the scenes before and after, and it ends with the run
time, the hold limit, the calibration, the provisional values used and
the status. The status is read first, with the values of the following
table.

============  ====================================================================
Status        Meaning
============  ====================================================================
``clean``     every spot was relieved and the final look-ahead holds
``listed``    only spots shown to be unfixable are left, each with its
              arithmetic (section 5.7)
``open``      spots are left that the tool could not relieve, or the final
              look-ahead lost
============  ====================================================================

A line ``provisional values used`` names every threshold or budget that
the run took from a default still marked provisional. The text form
omits some JSON fields: the cell area before and after, the per-kind
caps, a change's arguments, slew check and moved neighbours, and it
shows at most five nets and five buses for a spot and ten hazard pins.

5.2 Hot spot
------------

Each spot begins with a line of its id, class, box in um, GCell count
and layers, followed by its overflow, peak usage ratio and most pins in
one GCell, each as before and after. The classes are given in the
following table, and they choose the actions tried (specification 7.3
and 7.5).

=================  ==================================================  ===============================
Class              Found when                                          Actions, in order
=================  ==================================================  ===============================
``pin_access``     no GCell overflows, but the two lowest layers       padding, pin swap, gap
                   pass ``high_water`` with ``pin_density`` pins
``macro_channel``  the spot overlaps a macro channel, or it is a       gap, blockage, macro guide,
                   macro pin edge                                      buffer edit
``spread_net``     nets above ``fanout_limit`` that cross two spots    buffer edit
                   carry ``spread_share`` of its usage
``dense_logic``    any other spot                                      padding, blockage, pin swap,
                                                                       buffer edit
=================  ==================================================  ===============================

A spot's line ``result`` gives one of the results of the following
table, with a sentence for anything left.

==============  ===================================================================
Result          What to do
==============  ===================================================================
``relieved``    nothing
``reduced``     read the reason, which names the cap, budget or guard that stopped
                relief; a cap may be raised if the run time allows, but budgets and
                guards follow from the bars and stay
``unfixable``   read the arithmetic (section 5.7); only a floorplan change (macro
                places, halos or utilization) can remove it
``open``        read the reason, and the recommended macro guide if there is one
==============  ===================================================================

A spot whose reason begins ``tried again after the other spots`` was
refused by the setup budgets alone and tried once more at the end
(specification 7.6). A spot with no candidate often has every cell frozen
by ``guard_band_ns``, which holds cells on paths with little setup slack.

5.3 Modules
-----------

Each ``module`` line gives a module path, its share of the spot's traced
usage, and how many of its cells were traced each way, in the order the
tracer tries them (specification 7.4): ``named`` from the instance's own
hierarchical name, ``net_name`` from the names of its nets,
``connectivity`` from the RTL graph of ``rtl_hierarchy`` (helped by the
simulation signatures of ``rtl_gates``), and ``inferred`` as a guess from
the registers around it. A cell that the RTL ties to two or more module
instances is reported as ``inferred`` and its share is split among all of
them, so a module with many inferred cells may share its place with
another. The module that leads the shares is the one to act on.

The tracer is scored against a hierarchical synthesis in three classes:
``exact`` (charged to its true module), ``ancestor`` (charged to a parent,
or a tie that includes the true module) and ``wrong``, with bars of at
least 80%, at most 15% and at most 5% of all cells. On the full router it
scored 90.66%, 9.27% and 0.07% (``runs/router_trace.rst``). Module shares
of hot spots themselves are not scored.

5.4 Macro channel and buses
---------------------------

A spot charged to a channel gives the channel's id, its two facing edges,
its width and length in um, and the tracks along it on each layer whose
preferred direction runs with it. Under it are the buses that cross it,
each with its name stem, its count of nets, the module of its drivers
(``(port)`` for a block port), the modules of its loads and the tracks it
needs. When the buses need more tracks than the channel has, only a
wider channel helps, which the macro guide tries (specification 7.5).

A macro pin edge is a joint between two macros where a pin lies closer
to the other macro than the layer's spacing rule allows. The global router
does not see it, and the detailed route leaves a spacing violation there.
Its channel has width 0 where the macros abut, its buses are the nets on
the hazard pins, and the line ``hazard pins`` gives their count before
and after, followed by each pin with its layer, its distance and the
spacing it needs. Only a macro guide that opens the joint is tried there.

5.5 Changes
-----------

The ``Changes`` section lists every change tried, with its id, kind,
spot and verdict (``kept`` or ``undone``), its gain by the spot's class
measure, its cost (setup WNS and TNS per scene in ns, hold delta in ns and
area in um2) and the reason for an undone change. The spot's own line
``changes`` gives the ids tried and kept. Many undone changes of one kind
with the same reason (a setup budget, for example) show what limits the
spot. A change that the final check dropped is ``undone`` with a reason
that names the check and the list.

5.6 Look-ahead
--------------

The ``Look-ahead`` section appears when the look-ahead ran. Its entries
are given in the following table, as specification sections 5 and 7.7
define them.

==================  ==========================================================================
Entry               Meaning
==================  ==========================================================================
``initial``         the stock tree and global route on the input: overflow, area, run time
                    and setup and hold for each scene; the baseline of every check
``final``           the check of the list that the outputs hold, named after it when it is
                    not the relief run's own, with each loss and the changes held
                    responsible
relief list         the relief run's own list, its figures and losses, shown when another
                    list was adopted
``round N``         a feedback round: the list rebuilt without the changes it barred, then
                    relieved again, with its figures and losses
cut-back lists      ``cut<n>`` (the judged list without some changes), ``prefix<k>`` (its
                    first k changes) and the empty list, each with its figures and losses,
                    the changes kept and spots closed by its build, and any change refused
                    when applied again
stopped             why the rounds or the cut-back ended early, with the candidates left
                    unjudged
``outcome``         ``held`` (the relief run's list holds), ``round``, ``cut_back`` or
                    ``lost`` (no list held, the relief run's own list is kept and the run
                    exits with status 1)
adopted             the list the outputs hold, its kept changes, spots closed and overflow
                    removed, and why it was adopted
==================  ==========================================================================

A list loses by overflow outside unfixable spots, by reopening a spot it
closed, by setup or hold worse than the initial look-ahead's beyond the
budgets, or by area beyond ``lookahead_area_pct`` (specification 7.7).
With the detailed step, a list without overflow or area loss is timed on
its detailed route, and loses also by more detailed-route violations than
the initial look-ahead's; a spot it reopened is then no loss, and is
reported ``open`` with the figures in its reason. A line of the check
ends with "timed on its detailed route" when its scenes come from that
step.
Its blamed changes are those near the lost GCells, on the worst paths of
the lost scenes, or adding the most area. Among the cut-back lists that
hold, the one adopted closes the most spots, then has the least overflow,
then the fewest changes. Once a list other than the relief run's own is
adopted, the spots, changes and scenes after relief describe that list,
and the relief run's own list is kept as ``relief_changes.tcl``. When no
list held and no time was left to build one, the empty list is adopted
unbuilt and every spot is ``open``.

A loss that no change caused is common: on the full router every list
judged in run 11, one guide of 0.048 um alone included, lost 5 to 7 ps of
slow-mode setup after the tree through the stock router's route of a
clock net that no change touched (``runs/router_relief.rst``, sections 15
and 16).

5.7 Unfixable spots
-------------------

A spot left open is listed as ``unfixable`` only when the demand that no
permitted change can remove exceeds the capacity that no permitted change
can add (specification 7.7). Its line ``fixed demand F against capacity
C, excess E`` gives the sums in tracks, with the terms of F (pins of fixed
objects, fixed clock sinks, dont-touch nets on fixed pins) and of C
(blocked tracks, and tracks under a movable macro given back). A line for
each GCell and layer where F exceeds C follows. With R the overflow left,
the spot is unfixable when 0 < R <= E. A pin-access spot is unfixable when
the pins of fixed objects alone reach ``pin_density`` in one GCell. A
macro pin edge is unfixable when no side that may move has room for the
shift, and its line ``clearance missing ... shift ... room`` gives the
figures in um, with any dont-touch macro that holds a side named in the
reason. An unfixable listing excuses only the spot's closure, never a
detailed-route violation there. Removing such a spot needs a floorplan
change, or a macro taken out of ``dont_touch``.

6. Replay and verification
==========================

The change list is a text file of commands, one to a line, defined in
``doc/change_list.rst``. Its first line, ``header``, holds the
fingerprint of the database it was made for: the SHA-1 of its
instances, masters, places, orientations, signal nets and pins, and die
area, with routing left out. A replay onto any other database stops with
``FINGERPRINT``. Every legalization step is followed by an ``expect``
line for each instance it moved, and a replay that lands anywhere else
stops at that line with ``EXPECT``. A replay therefore either gives the
tool's own placement and netlist or fails, and never writes a partial
database.

``verify`` replays the list in a fresh OpenROAD process and compares the
replayed database with ``relieved.odb``, instance by instance and net by
net. It then writes the input and the edited netlists, joins them in a
miter with the macros as black boxes, and proves it with ABC's sequential
prover (``dprove``) within one hour. The result goes into
``verify.json``, as in the following example of a pass.

.. code-block:: json

   {"replay": {"result": "pass", "differences": 0, "first": []},
    "equivalence": {"result": "pass", "detail": "proved by dprove"}}

A failure ends ``verify`` with status 1 and one of the messages of the
following table. The files it names lie in ``out_dir/verify``.

====================================================================  ================================================
Message                                                               Meaning
====================================================================  ================================================
``VERIFY_REPLAY: replay differs from the tool result: ...``           the replay gave another placement or netlist;
                                                                      the first ten differences are in ``verify.json``
``VERIFY_EQUIVALENCE: ... counterexample found (see abc.log)``        an edit changed the logic
``VERIFY_EQUIVALENCE: ... undecided or timed out after 3600 s``       no proof either way, which is a failure
``VERIFY: replay failed (see replay.log)``                            the fresh replay stopped, with its reason in
                                                                      the log
====================================================================  ================================================

Since the SRAM outputs are free inputs in every frame of the proof, an
edit that is right only because of what an SRAM holds fails, and an
effect deeper than 20 frames comes out undecided (README, known issue 22).

7. Errors
=========

Every error ends the command with one message of the form
``congrelief: CHECK: detail``. The checks, their causes and the action to
take are given in the following table, with the exit status of
``bin/congrelief``.

.. list-table::
   :header-rows: 1
   :widths: 16 7 42 35

   * - Check
     - Status
     - Cause
     - Action
   * - ``USAGE``
     - 2
     - an unknown option, an option without a value, or a command without
       its configuration
     - correct the command line (section 3)
   * - ``CONFIG``
     - 2
     - an unreadable configuration or file named in it, an unknown or
       missing key, a wrong form or range, ``rtl_gates`` without
       ``rtl_hierarchy``, a failing ``rc_script``, an RTL file that is
       not Yosys JSON, or no usable buffer in the fast Liberty
     - correct the key that the message names (section 2); give
       ``hold_delta_ns`` when the fast Liberty has no usable buffer
   * - ``DATABASE``
     - 2
     - the database cannot be read, or one is already loaded in the
       session
     - check ``db``; run each command in a fresh session
   * - ``PLACEMENT``
     - 2
     - unplaced instances, or placement not legal
     - run detailed placement again
   * - ``GUIDES``
     - 2
     - nets without saved guides, or a restored route that differs from
       the saved guides
     - save the guides and the database with the global route; make
       ``route_script`` repeat its settings exactly
   * - ``LIBERTY``
     - 2
     - a Liberty file cannot be read, a master has no cell at a corner,
       or ``fast`` is slower than ``slow`` (``relieve`` only; ``analyze``
       logs it)
     - complete the Liberty lists; check which corner is the faster
   * - ``SDC``
     - 2
     - a mode's SDC does not read, or its scene cannot be defined
     - read the SDC alone in OpenROAD and correct it, or set its ``vars``
   * - ``TIMER``
     - 1
     - a timer setting does not take, no routes for parasitics, or a
       limit report the tool cannot read
     - check the SDC and the routes; report the message if it persists
   * - ``GRID``
     - 1
     - no GCell grid or no capacity in the database, or a routing layer
       without a track grid
     - run the global route at placement again; give every routing layer
       tracks
   * - ``LOOKAHEAD``
     - 1
     - the script failed or wrote no ``lookahead.odb``, its GCell grid
       differs from the input's, a mode's SDC does not read on the
       look-ahead's tree or leaves a clock ideal there, a
       ``-calibration`` file of another input or, with ``detail``, one
       without the detailed step, a detailed step that failed or left no
       ``detailed.odb``, ``detailed.spef`` or whole count in
       ``detailed_violations``, a failed child run or replay, or a final
       look-ahead that still loses
     - read the log it names (``lookahead/<name>/flow.log``,
       ``flow_detail.log``, ``measure.log``,
       ``measure_detail_<corner>.log`` or ``resolve_<mode>.log`` in
       ``out_dir``) and check the script, its ``vars`` and the SDC with
       ``::clock_tree_built`` set; for a lost check read section 5.6
   * - ``CHANGES``
     - 2
     - a change list that cannot be read or parsed, an unknown command or
       option, a value of the wrong form, or an edit of a dont-touch
       object
     - write the list again with ``relieve``; never edit it by hand
   * - ``FINGERPRINT``
     - 2
     - the list was made for another database or in other units
     - replay onto the ``db`` that ``relieve`` read
   * - ``REPLAY``
     - 2 (1)
     - a named object is missing or of the wrong kind, a new name is
       taken, or an edit did not take
     - replay onto a fresh copy of the original database
   * - ``LEGALIZE``
     - 2 (1)
     - the legalizer failed during a replay
     - as for ``REPLAY``
   * - ``EXPECT``
     - 2 (1)
     - an instance landed elsewhere than the tool saw it
     - check that the database and the flow's padding are those of the
       relief run
   * - ``MACRO``
     - 2 (1)
     - a macro step cannot be applied: no floorplan scripts, or the
       rebuilt floorplan fails its checks
     - give ``floorplan``; in ``relieve`` the move becomes a
       recommendation in the spot's reason
   * - ``OUTPUT``
     - 2
     - the folder of an output file does not exist
     - create the folder
   * - ``UNDO``, ``TRIAL``
     - 1
     - the database, routes or map differ after a trial's undo
     - a fault of the tool; report it with the log
   * - ``REPORT``, ``TRACE``
     - 1
     - the report or a tracing score lacks its inputs
     - a fault of the tool or of the score run; report it
   * - ``VERIFY``, ``VERIFY_REPLAY``, ``VERIFY_EQUIVALENCE``
     - 1
     - section 6
     - section 6

A status marked 2 (1) is 2 in ``replay`` and 1 in ``relieve``, where the
same check fails inside a trial's undo or a take-back and is a failure of
the tool, not of its input. Bad input stops the run before anything is
changed, and no output file is written.

8. Time and memory
==================

The figures of the following table come from the named runs on the full
router (about 45,600 instances) on ASAP7. The machine was replaced before
runs 6 and 10, so times of different runs compare only roughly, and every
look-ahead time below predates the stock repair after global route.

=====================================  ===============================  ===============================================
Step                                   Figure                           Run
=====================================  ===============================  ===============================================
``analyze``                            122.5 s, peak 2.65 GB            82%, ``runs/router_trace.rst`` section 4
``relieve`` up to its first trial      about 4 minutes                  78%, README known issue 21
Trial of a padding or pin swap         68 to 101 s kept, 11 to 25 s     78%, relief run 2, README known issue 7
                                       undone
Trial of a macro guide                 182 to 397 s                     82%, relief run 6
Full route after a spot that keeps     about 150 to 160 s               78%, README known issues 7 and 21
``relieve`` without the look-ahead     2,528 s, peak 3.8 GB             78%, relief run 2
                                       3,641 s, peak 4.9 GB             82%, relief run 3
Look-ahead (tree and global route)     884 s initial, 1,225 s final     82%, relief run 10
                                       2,702 s initial                  82%, the earlier machine, section 10
``relieve`` with look-ahead, round     9,865 s, peak 4.4 GB             82%, relief run 11
and cut-back
``relieve`` with look-ahead and        13,615 s, peak 5.6 GB            73%, ``runs/router_lookahead.rst``
cut-back, initial one reused
Look-ahead with the stock repair       5,633 s final, 5,187 s prefix    73%, ``runs/router_lookahead.rst``
                                       2,619 s final, 2,938 s cut       73%, ``runs/router_lookahead2.rst``
``relieve`` with look-ahead and        8,863 s, peak 9.2 GB             73%, ``runs/router_lookahead2.rst``
cut-back of two lists side by side
Look-ahead with the detailed step      3,923 s route, 2,269 s detail    73%, ``runs/router_detail.rst``
                                       (detailed route peak 17.7 GB)
``relieve`` with the detailed step     8,743 s, peak 7.1 GB             73%, ``runs/router_detail.rst``
                                       2,894 s                          reduced router, ``runs/router_detail.rst``
``relieve`` with two early candidates  2,997 s, peak 1.5 GB             reduced router, ``runs/router_early.rst``
                                       11,115 s, peak 8.3 GB            73%, ``runs/router_early.rst`` section 3
                                       11,587 s, peak 8.2 GB            73%, ``runs/router_release3.rst``
``make router_release`` from an        4 h 55 min, largest process      73%, ``runs/router_release3.rst``
empty build folder                     25.0 GB
``replay``                             75 s, 1.26 GB (329 steps)        82%, relief run 3
                                       6 minutes, 1.4 GB (4 guides)     82%, relief run 6
``verify``                             237 s                            78%, relief run 2
Stock tree stage after the replay      681 s                            82%, relief run 12 (``u82_relief12``)
Stock route stages after the replay    2,202 s, peak 27.0 GB,           82%, relief run 12
                                       10 threads
=====================================  ===============================  ===============================================

The run figures are those of ``runs/router_relief.rst`` unless another
record is named. The stock repair after global route now runs in every
router run, the look-ahead's included. On the 82% router's tree database
that stage takes about 47 minutes on 6 threads at a peak of 2.15 GB
(``runs/router_grt_repair.rst``), so each look-ahead grows by about that
much over the times above; at 73% a look-ahead with it took 44 to 94
minutes on 14 threads, depending on the flows beside it.

A run must fit in ``time_min``, 120 minutes by default. The tool reserves
the time of the final look-ahead, the rounds and one group of cut-back
candidates, and starts no trial once the time left is below that reserve
and at least ``trial_min`` has passed since the first trial
(specification 8.3). The report counts the candidates left untried by
this guard, and its run-time line gives the run's seconds beside
``time_min`` and the trial loop's own seconds (``trial_loop_seconds`` in
``report.json``). The router's full-size runs set ``time_min`` to 200
and ``trial_min`` to 30
(``flow/noc_router/relief_run.cfg``) with two early candidates and each
look-ahead to 14 threads; the guard then reserves the early group, about
158 minutes at 73%, and the run of ``runs/router_early.rst`` section 3
had 39 minutes of trials and ended after 185. ``lookahead_parallel`` lists run
side by side, each with its own tool process (about 4.4 GB in run 11)
and its own look-ahead with its threads, so the cut-back needs that many
times the memory and cores. Their memory together has not been measured.
On the reduced router, CI's end-to-end run without the look-ahead took
122 s on a clean clone of commit 02b3142 (README, section 4).

9. Known limits
===============

The main limits are listed below. Each stands in the README's known
issues, whose numbers are given, with its best figure and its record, and
``runs/history.rst`` keeps the full text of issues 1 to 64.

- One run has relieved the 73% router within every bar, with five
  changes that relieved three of its 55 spots (``runs/router_early.rst``
  section 3); the runs before it handed back the baseline (issue 4).
- The budgets from the no-edit run are zero on a flow that repeats
  itself, and lists of the same changes gain or lose several picoseconds
  after the stock repair and route in no order, so a run finds a list
  that holds only by judging it; the detailed step and early candidates
  let it judge about three lists at full size (issues 51 and 59).
- Every list judged at full size lost slow-mode setup after the tree on
  endpoints that no change touched. The blame rule names changes on data
  paths only (issue 4).
- The feedback rounds have run on the unit blocks only (issue 6).
- The reduced router has no overflow at any utilization that places, and
  the full router's freeze step leaves no detailed-route violation
  (issues 1 and 2).
- The pin-access pair could not be derived from the router's baseline
  and stays provisional (issue 26).
- Trials on the calibrated map can be refused for one track of growth in
  GCells the look-ahead left full (issue 40).
- Macro guides shift only, never flip, and are checked by the pin's own
  shape and parallel run (issues 9 and 31).
- Tracing is scored on a twin synthesis, and hot-spot module shares are
  not scored (issue 19).
- Parts of the specification differ in the code: gap placement,
  ``tech_lef``, the run-time fields and buffer splits (issue 36).
