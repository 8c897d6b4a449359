=====================================
congrelief congestion-repair tool
=====================================

1. Function
===========

congrelief is a Tcl package that runs inside OpenROAD on a placed and
globally routed block, ahead of the clock tree. It reads the block's
database with its saved route guides, Liberty for a slow and a fast corner
and one SDC for each timing mode. Every routing hot spot is found from the
global router's own capacity and usage, traced to the RTL modules, macro
channel and nets behind it, and relieved with cell padding, placement
blockages, macro guides, pin swaps and buffer edits. Each candidate change
is tried on the live database with the legalizer, the incremental global
router and the timer, and is kept only when its hot spot gains within the
timing, slew and area budgets.

Two results are written. The report names, for each hot spot, the modules
and channel responsible, what was done, and the reason for anything left.
The change list replays onto a fresh copy of the same database and gives
the same placement and netlist.

The tool knows no block by name. Layers, pitches, directions, macro pin
layers and capacities come from the technology and the router's grid, and
module names come from the netlist.

2. Position in the flow
=======================

The stock flow is OpenROAD-flow-scripts (ORFS) as installed. The stages
around the tool are listed in the following table.

==================================  ===============================  ==================
Stage                               Made by                          Database
==================================  ===============================  ==================
Synthesis to detailed placement     ORFS, unchanged                  3_place.odb
Global route at placement           flow/groute_at_place.tcl         3_6_groute.odb
Analysis and relief                 ``relieve_congestion``           relief/changes.tcl
Replay onto a fresh 3_6_groute.odb  ``replay_congestion_changes``    3_8_replayed.odb
Clock tree to final                 ORFS, unchanged                  6_final.odb
Judgement                           ``signoff run``, fresh process   runs/
==================================  ===============================  ==================

The tool's stage reads a run configuration (section 4) that the flow
writes beside ``3_6_groute.odb``. The baseline is the same flow with no
tool stage. The no-edit run replays an empty change list through the same
write and read of the database.

3. Commands
===========

Each command takes a run configuration file (section 4). The commands are
listed in the following table.

==============================  ==============================================================
Command                         Purpose
==============================  ==============================================================
``analyze_congestion``          map, hot spots and tracing; writes the report, changes nothing
``relieve_congestion``          analysis, relief, look-ahead and both outputs
``replay_congestion_changes``   applies a change list to a fresh database and writes it
``verify_congestion_changes``   proves the edited netlist equal to the input, compares a
                                replay with the tool's own result
==============================  ==============================================================

From a shell the same commands are run as
``bin/congrelief analyze|relieve|replay|verify CONFIG [options]``. The
entry point starts ``openroad -exit -no_init``, loads the package and runs
one command. Its exit status is 0 on success, 1 on a failed check or a
lost final look-ahead, and 2 on bad input, which leaves every file
untouched.

The options are listed in the following table. ``analyze`` takes none.
Relative file names count from the folder the command is started in, and
the defaults lie in the configuration's ``out_dir``.

===========  ==================  =======================  ==========================================
Command      Option              Default                  Value
===========  ==================  =======================  ==========================================
``relieve``  ``-output ODB``     ``relieved.odb``         the tool's own result database, with every
                                                          kept change applied
``relieve``  ``-changes FILE``   ``changes.tcl``          change list to write
``relieve``  ``-lookahead 0|1``  1                        0 leaves both look-aheads out (7.7), 1
                                                          keeps the configuration's ``enable``
``replay``   ``-changes FILE``   ``changes.tcl``          change list to replay
``replay``   ``-output ODB``     ``replayed.odb``         replayed database to write
``verify``   ``-changes FILE``   ``changes.tcl``          change list to replay in a fresh process
``verify``   ``-result ODB``     ``relieved.odb``         the tool's own result, which the fresh
                                                          replay must match
``verify``   ``-output ODB``     ``verify_replayed.odb``  database that the fresh replay writes
===========  ==================  =======================  ==========================================

``verify`` therefore reads by default the result that ``relieve`` wrote.
Without the look-ahead there is no final check (7.7), the map stays
uncalibrated (7.2), and ``relieve`` exits with 0 whatever the report's
status. The lists that the final check builds (7.7) are made by
``relieve`` in a child process with five more options: ``-out_dir DIR``
for the list's own folder, ``-rebuild FILE`` for the judged list and the
changes it drops, ``-exclude FILE`` for the changes barred from new
trials, ``-calibration FILE``, the initial look-ahead's figures, so that
the child's map is calibrated like the run's own, and ``-limits FILE``,
the run's trial counts, caps and deadline, which the child shares (8.3).
A child given ``-limits`` leaves ``summary.tcl`` beside its outputs, from
which the run reads the list's spots, changes, scenes, area and map
overflow. With the look-ahead on, ``-calibration FILE`` gives the figures
of an initial look-ahead already run on the same input, which then stand
in for the initial look-ahead. The file is the ``metrics.tcl`` that the look-ahead leaves in its folder. It
must hold the look-ahead's run time, which the time guard needs, and the
fingerprint of the database it ran on (6.2), which must equal the input's,
or the run stops with ``LOOKAHEAD``.

4. Run configuration
====================

The run configuration is a Tcl script that returns one dictionary, so that
a flow can compute paths in it. Relative paths count from the file's own
folder, and ``$env(NAME)`` is expanded by Tcl. Unknown keys are an error.
The keys are listed in the following table.

========================  ========  ===============================================================
Key                       Needed    Value
========================  ========  ===============================================================
``db``                    yes       input database, placed and globally routed (3_6_groute.odb)
``guides``                no        guide file; default: the guides saved in ``db``
``tech_lef``              no        only for ``verify``'s fresh process; default: from ``db``
``corners``               yes       dict of ``slow`` and ``fast``, each a dict with ``liberty`` (list)
``modes``                 yes       dict of mode name to a dict with ``sdc`` (one file) and
                                    ``vars`` (optional dict of Tcl globals set before reading)
``rc_script``             yes       script that sets layer and via RC (``set_layer_rc``,
                                    ``set_wire_rc``)
``route_script``          no        script run before every global route (layer adjustments,
                                    routing layers); default: none
``floorplan``             no        dict with ``rows``, ``taps`` and ``pdn`` scripts, used to rebuild
                                    around a moved macro; without it macro guides are only
                                    recommended
``rtl_hierarchy``         no        Yosys JSON of the elaborated hierarchy before flattening
``rtl_gates``             no        Yosys JSON of the same hierarchy in simple gates (7.4); only
                                    with ``rtl_hierarchy``
``out_dir``               yes       folder for the report and change list, made if missing
``lookahead``             no        dict: ``script`` (clock tree and global route script run in a
                                    separate ``openroad``, 7.7), ``enable`` (0 or 1, default 1),
                                    ``detail`` (0 or 1, default 0: 1 adds the detailed step of
                                    7.7) and ``vars`` (dict of environment variables set for the
                                    script); without ``script`` the look-ahead is off
``thresholds``            no        dict, section 8; default values from section 8
``budgets``               no        dict, section 8; default values from section 8
``caps``                  no        dict of class to trial cap, section 8
``dont_touch``            no        extra instance and net name patterns to leave alone
``dont_use``              no        cell name patterns the flow may not use, left out of the hold
                                    limit (8.2) and of buffer edits; default: none
``global_padding_sites``  no        the flow's global padding in sites on each side, added to every
                                    legalization (7.5); default: 0
========================  ========  ===============================================================

No key names the SDC of the flow's global route. The clock nets that
route took as clocks are read from the database, which the route marks
(7.1), and ``route_script`` holds its other settings.

The flow writes the run configuration of each design and variant with
``flow/relief_config.tcl`` (``make router_relief_config`` or
``make router_small_relief_config``), as
``build/<design>/results/asap7/<design>/<variant>/relief.cfg`` beside the
``3_6_groute.odb`` that it names. Its ``dont_use`` entry is the flow's
``DONT_USE_CELLS``, its ``global_padding_sites`` the flow's
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``, and its ``lookahead`` entry names
``flow/lookahead.tcl``, with the ``vars`` given in the following table.

====================  ==========================================================
Variable              Value
====================  ==========================================================
``LOOKAHEAD_DESIGN``  flow configuration to run (``noc_router`` or
                      ``noc_router_small``)
``LOOKAHEAD_SDC``     constraints of the global route stage, used for a database
                      that has no SDC beside it
``FLOW_HOME``         the ORFS ``flow`` folder
====================  ==========================================================

5. Report
=========

The report is written twice, as ``report.txt`` for engineers and
``report.json`` for scripts, with the same content. Its JSON form is one
object whose keys are listed in the following table.

=================  ===================================================================
Key                Value
=================  ===================================================================
``tool``           ``{name congrelief version V}``
``input``          database path and fingerprint (section 6.2)
``grid``           GCell size in um, origin, columns, rows, and per layer its name,
                   direction and total capacity
``scenes``         list of ``{mode corner when setup_wns_ns setup_tns_ns hold_wns_ns
                   hold_tns_ns slew_violations cap_violations}``, ``when`` being
                   ``before`` or ``after``
``hotspots``       list of hot spots, keys below
``changes``        list of changes tried, keys below, those of the children that
                   built the adopted list (7.7) included
``caps``           per class: ``cap``, ``tried``, ``kept``
``lookahead``      ``initial`` and ``final``, each with the look-ahead's
                   ``overflow``, ``scenes`` (setup and hold per scene),
                   ``area_um2`` and ``seconds``, and ``detailed`` (true when
                   ``scenes`` come from the detailed step of 7.7),
                   ``route_scenes`` (the same figures at the global route) and
                   ``violations`` (the detailed route's violations, null
                   without the detailed step). ``final`` is the check of the list
                   that the outputs hold, named in its ``list``, with its
                   ``losses``, each ``{loss kind changes}`` with the changes
                   responsible (7.7), empty when it holds. ``relief``, ``rounds``
                   and ``cut_back`` give every list judged, in the order judged,
                   with the keys below; ``stopped``, why the rounds or the cut-back
                   ended early; ``outcome`` (``held``, ``round``, ``cut_back`` or
                   ``lost``); and ``adopted`` ``{list changes closed
                   overflow_removed note}``, the list that the outputs hold, with
                   its count of kept changes, spots closed and overflow removed,
                   and a sentence saying why it was adopted
``area``           ``before_um2`` and ``after_um2``, the cell area before and after,
                   and ``growth_pct``
``runtime``        seconds, trial count, peak memory in MB, trial times,
                   ``time_stopped``, ``time_min`` and ``trial_loop_seconds``, the
                   wall time from the first trial's start to the last trial's
                   end, 0 without a trial (section 8.3); the trials of every
                   child run (7.7) are counted and timed with the run's own
``provisional``    the thresholds and budgets that the run took from provisional
                   defaults (section 8), each as ``thresholds.NAME`` or
                   ``budgets.NAME``; empty when every one was given
``hold_limit``     ``{ns buffer source}``: the hold limit of section 8.2 in ns, the
                   buffer that sets it (null when the configuration gives it), and
                   ``source``, ``liberty`` or ``configuration``
``calibration``    ``{calibrated k b m r hold_sites sinks expected_hold_buffers
                   clock_tracks tree_sites hold_buffers hold_tracks local}``: the
                   factors of 7.2, the width of an expected hold buffer in sites,
                   and the totals they were matched to; ``local`` is
                   ``{gcell_layers added removed}`` in tracks. Uncalibrated,
                   ``calibrated`` is false and the look-ahead totals and ``local``
                   are null
``status``         ``clean``, ``listed`` (only unfixable spots left), or ``open``,
                   which it always is when the final look-ahead's outcome is ``lost``
=================  ===================================================================

Each hot spot has the keys listed in the following table.

======================  ==============================================================
Key                     Value
======================  ==============================================================
``id``                  ``H1``, ``H2`` … in rank order
``class``               ``dense_logic``, ``macro_channel``, ``spread_net`` or ``pin_access``
``bbox_um``             ``{x0 y0 x1 y1}``
``gcells``              count, and list of ``{col row}``
``layers``              layers that overflow or pass the high-water ratio, or for a
                        macro pin edge the layers of its hazard pins
``overflow``            ``{before after}`` in tracks, summed over GCells and layers
``peak_ratio``          ``{before after}``: highest usage over capacity on any
                        routing layer of the spot's GCells, at the start and end
                        of its relief
``pin_density``         ``{before after}``: most pins in one GCell
``modules``             list of ``{path share named net_name connectivity inferred}``
``channel``             the channel that the spot is charged to (7.4), keys below,
                        or empty
``nets``                list of ``{name share fanout}``, the largest first
``changes``             ``{tried kept}``, the ids of the changes tried and of those
                        kept, each a list (``["C7","C8"]``) written even when empty
``result``              ``relieved``, ``reduced``, ``unfixable`` or ``open``
``reason``              a sentence for anything left
``arithmetic``          the unfixable test of 7.7 for a spot left ``open`` or
                        ``unfixable``, keys below; null for any other result
======================  ==============================================================

Once the final check adopts a list other than the relief run's own (7.7),
every spot's figures after relief, ``changes``, ``result`` and ``reason``
describe that list as its build measured it, the figures before being
those of analysis. A spot that keeps none of the changes it kept in the
relief run is then an open spot, whose result the unfixable test decides
and whose reason names the changes that the final check dropped.

A channel has the keys listed in the following table.

=================  ===================================================================
Key                Value
=================  ===================================================================
``id``             ``CH1``, ``CH2`` …
``edges``          ``{macro side other side}``, the two facing edges, ``other`` being
                   a macro or ``core``
``width_um``       the gap between the edges
``length_um``      the length over which the edges face
``tracks``         for each routing layer of the map whose preferred direction runs
                   along the channel, the tracks of its track grid that lie strictly
                   between the two edges, counted once across the channel
``buses``          the ten buses with the most nets, each ``{stem nets from to
                   tracks}``
``hazard_pins``    ``{before after}`` for a macro pin edge (7.3), null otherwise
``hazards``        the list of ``{inst pin net layer spacing_um distance_um}`` found at
                   analysis for a macro pin edge, empty for other channels
=================  ===================================================================

A bus gives its name stem, its count of nets, the module of their drivers
(``(port)`` when a port drives them) and the modules of their loads. Its
``tracks`` are the tracks that it needs along the channel, one for each of
its nets, so they compare with the channel's ``tracks`` on the same basis.

The arithmetic has the keys listed in the following table. Sums run over
the spot's GCells and its layers, and every figure is in tracks except
those of ``clearance``, which are in um.

========================  ============================================================
Key                       Value
========================  ============================================================
``fixed_demand``          F, summed
``capacity``              C, summed
``excess``                E, the sum of max(0, F - C)
``terms``                 the sums of ``pins``, ``fixed_clock_sinks`` and
                          ``dont_touch_nets``, the three terms of F, and of
                          ``blocked_tracks`` (router usage that no net accounts for,
                          taken from C) and ``movable_macro_tracks`` (the part of it
                          under a macro that a guide may move, given back to C)
``gcells``                list of ``{gcell layer fixed_demand capacity terms}`` for
                          each GCell and layer where F > C, ``gcell`` being
                          ``{col row}`` and ``terms`` holding the three terms of F
``clearance``             for a macro pin edge ``{needed_um shift_um room_um}``, the
                          clearance missing, the shift that opens it and the most
                          room of a side that may move, 0 when neither may (7.7);
                          null for any other spot
========================  ============================================================

Each change has ``id`` (``C1`` …), ``kind``, ``args``, ``hotspot``,
``gain`` (overflow, ratio and pins for pin access, or ``hazard_pins`` for
a macro pin edge), ``cost`` (setup WNS
and TNS per scene in ns, hold delta in ns, area in um2), ``slew_ok``,
``moved_neighbours``, ``verdict`` (``kept`` or ``undone``) and ``reason``.

A change of the adopted list's build takes the verdict and figures of its
trial there. A change that the list drops is ``undone``, with a reason
that names the final check and the list.

Each list in ``relief``, ``rounds`` and ``cut_back`` has the keys listed
in the following table. ``relief`` is one such object, the others are
lists of them.

=======================  ==============================================================
Key                      Value
=======================  ==============================================================
``name``                 ``relief``, ``round1`` …, ``prefix0`` … or ``cut1`` … (7.7)
``round``                the round's number, for a round only
``from``                 the list it was built from, null for ``relief``
``excluded``             for a round, the changes of ``from`` that it barred
``dropped``              for a cut-back list, the changes of ``from`` it leaves out
``batch``                for a cut-back list, its batch (1, 2 or 3)
``early``                for a cut-back list, true when it was judged side by side with
                         the final look-ahead of ``relief`` (7.7), else false
``changes``              the count of its kept changes
``kept``                 the ids of its kept changes, in list order
``refused``              changes applied again by its build and refused there, or
                         left out by the time guard
``closed``               the count of its spots whose result is ``relieved``
``overflow_removed``     tracks by which its map at placement has less overflow
                         than the input's
``overflow``             its final look-ahead's overflow, and likewise ``scenes``,
                         ``area_um2``, ``seconds``, ``detailed``, ``route_scenes`` and
                         ``violations``, as for ``final``
``losses``               each ``{loss kind changes}``, naming its own changes;
                         empty when it holds
``built``                false when its build, replay or look-ahead failed, and its
                         one loss, of kind ``build``, then names the step; false
                         also for the empty list adopted unbuilt, whose figures
                         and losses are then those of the initial look-ahead
=======================  ==============================================================

6. Change list
==============

6.1 Form
--------

The change list is a Tcl file of one command for each step, in the order
the tool applied them, evaluated in the ``congrelief::cl`` namespace by
``replay_congestion_changes``. Kept changes only are written, and every new
instance and net is named explicitly. The commands are listed in the
following table.

====================================================================  =======================================================
Command                                                               Effect
====================================================================  =======================================================
``header -fingerprint F -version V -dbu N``                           first line; replay stops unless F matches the database
``change -id C -kind K -hotspot H``                                   opens a change; the following steps belong to it
``pad -insts L -left S -right S``                                     sets legalizer padding, in sites, on the instances
``unpad -insts L``                                                    clears that padding
``legalize -insts L``                                                 legalizes with the listed instances free, others locked
``place -inst I -location {X Y} -orient O``                           places one instance exactly, in DBU
``expect -inst I -location {X Y} -orient O``                          fails replay if the instance is elsewhere
``blockage -name N -box {X0 Y0 X1 Y1} -soft 0|1 -max_density D``      creates a placement blockage, in DBU
``macro -inst I -location {X Y} -orient O``                           moves a macro and rebuilds rows, taps and grid
``swap_pins -inst I -pins {A B}``                                     exchanges the nets of two symmetric input pins
``insert_buffer -net N -loads L -cell M -location {X Y} -name B``     inserts buffer B, output net ``-net_name NN``
``remove_buffer -inst B``                                             removes a buffer, joining its nets
``reroute -nets L``                                                   incremental global route of the listed nets
====================================================================  =======================================================

``expect`` lines follow every legalization step and give the result the
tool saw. A replay that lands anywhere else stops, so a replay either
reproduces the tool's database or fails.

A ``reroute`` list never names a clock net of either mode, whatever the
kind of change, because clock nets are never edited (7.8) and are held on
their old routes during trials. A replay still accepts a list that names
one, as lists written by earlier versions may.

6.2 Fingerprint
---------------

The fingerprint is the SHA-1 of a canonical text of the database: each
instance's name, master, location and orientation, each signal net's name
and its pins, sorted by name, and the die area. Routing is left out, so
the same database read back after a write keeps its fingerprint.

7. Method
=========

Each step of a run is described below in the order the tool takes it.

7.1 Load and check
------------------

The database must be placed and legal, every routable signal net must have
guides, every master except taps, end caps and fillers must have Liberty
at both corners, and each mode's
SDC must read without error. The corner named ``fast`` must be faster
than the one named ``slow``, so ``relieve`` stops with ``LIBERTY`` when
any buffer (8.2) held at both corners and not marked ``dont_use`` in
Liberty has a larger delay at the fast corner, both read at the slow
corner's input pin capacitance and smallest input transition, or when no
such buffer is held at both. ``analyze``, which
changes nothing, logs that finding and goes on. Any failure stops the run
with one message of
the form ``congrelief: CHECK: detail`` before anything is changed, CHECK
being the name of the check that failed (``DATABASE``, ``PLACEMENT``,
``GUIDES``, ``LIBERTY``, ``SDC``, ``TIMER``, ``CONFIG``, ``CHANGES``,
``OUTPUT``, ``USAGE``). The
timer is set as the sign-off scripts set it: clock reconvergence pessimism
removal, recovery and removal checks and clock-gating checks are enabled
explicitly, since reading an SDC no longer sets them. Four scenes are
defined with ``define_scene``: ``func_slow``, ``func_fast``,
``slow_slow`` and ``slow_fast``.

The routes are restored by one global route with the configuration's
``route_script``, which reproduces the saved guides when the settings and
the clock nets are those the guides were made with. Any net whose
restored route differs from its saved guides stops the run with
``GUIDES``, since the map would otherwise describe another route.

The global router takes the clock nets of the timer's command mode as
clocks at every full route. It marks them as clocks in the database,
routes them ahead of the other nets and keeps them to the clock layers.
The command mode is the mode read last, whereas the flow routed with its
one SDC, whose clock nets its route marked in the database. Every global
route of the tool, the restore and the trials' full and incremental
routes alike, is therefore made with the first mode whose clock nets are
all marked in the database as the command mode. A clock of another mode
alone (the slow clock before its multiplexer) then stays a signal net, as
it was in the flow's route, and the order of the modes in the run
configuration does not matter. If no mode qualifies, the mode with the
fewest unmarked clock nets is taken and the log names them. The clock
nets that the guards of 7.8 and the map of 7.2 leave alone are those of
every mode, each mode being made the command mode in turn to find its
own.

7.2 Congestion map
------------------

The routes are restored from the guides saved in the database, or from the
guide file of the run configuration, and the capacity and usage of every
GCell and routing layer are read back from the global router. Capacity is
never recomputed by the tool. The map is read again after every
incremental reroute, in the same way.

Before the clock tree, each clock is one unbuffered net, which the tree
stage will replace. Clock nets of both modes are therefore taken out of
the map, and their guides give back one track on every GCell and layer
they cover. Two allowances are added in their place, in tracks for each
GCell and layer:

- The tree allowance is k (``clock_tracks_per_sink``) times the clock
  sinks in the GCell, for each routing direction. It is spread over the
  layers that the look-ahead's clock routes use in that direction, in the
  same proportion. It also takes from the GCell's free sites the room of
  the tree buffers, at b sites for each sink.
- The hold allowance holds the buffers that the stock hold repair will
  add. An endpoint whose hold slack h at the fast corner, in either mode,
  is below ``hold_short_ns`` is expected to take
  ceil((``hold_short_ns`` - h)/d) buffers, where d is the hold buffer delay
  of section 8.2, scaled by a factor m. Each expected buffer takes its width
  in sites from the free sites of the endpoint's GCell and adds r
  (``hold_buffer_tracks``) tracks there, split evenly between the two
  lowest routing layers.

Allowances may be fractional. The initial look-ahead (7.7) sets k, b, m and
r by matching the clock-net usage, the tree and hold buffers added and
their usage in its post-tree route with the allowances predicted on the
input. The calibrated prediction still misses the look-ahead locally,
because the tree's wires run between its buffers rather than at the sinks.
Each GCell and layer therefore keeps the difference between the
look-ahead's usage and the calibrated prediction as a local allowance, of
either sign, so that the map of the input equals the look-ahead's. Spots
that appear only after the tree are then found and relieved like any
other, and a GCell that the prediction overfills while the tree leaves it
free is not a spot. The local allowance stays fixed while relief moves
cells, and the sink, tree and hold allowances follow the moved cells. The
look-ahead's GCell grid must equal the input's, or the run stops with
``LOOKAHEAD``. Usage in the map never falls below zero.

The factors are matched over the whole block. k is the look-ahead's
clock-net tracks divided by twice the input's clock sinks. The tree
allowance of each direction is spread over the layers of that direction
in proportion to the look-ahead's clock tracks on them. Without the
look-ahead the input's clock routes set the proportion, and a direction
without clock routes takes its lowest layer. b is the sites of the cells
that the look-ahead added on clock nets, divided by the input's clock
sinks. m is the number of hold buffers that the look-ahead added (the
cells that the hold repair names ``hold1``, ``hold2`` and so on) divided
by the number expected on the input. When no endpoint is short of hold on
the input, m stays 1 and those buffers are held by the local allowance
alone. The hold repair places each buffer midway along the net it splits,
so r is the growth in tracks of the nets on the hold buffers' pins over
the same nets of the input, a new net counting in full, divided by the
look-ahead's hold buffers. All expected buffers of an endpoint are counted
in the endpoint's GCell. An expected buffer is as wide as the look-ahead's
hold buffers on average, or, without the look-ahead, as the buffer that
sets the hold limit. A route uses one track on every GCell edge it
crosses. Free sites are the row sites of a GCell that no cell and no hard
blockage covers, each row counting in the GCell that holds its centre. With the
look-ahead disabled, k and r keep their configured values, m is 1 and b is
0, and the report marks the map uncalibrated.

7.3 Hot spots and classes
-------------------------

A GCell is marked when its usage exceeds capacity on any routing layer
(overflow), or when on one of the two lowest routing layers its usage
ratio reaches ``high_water`` while its pins reach ``pin_density``
(pin access). Pins are counted for every instance and block pin whose
access shapes lie in the GCell. Marked GCells that touch, at an edge or a
corner, form one hot spot, merged across layers. A spot's overflow is the
sum over its GCells and layers of the usage above capacity, in tracks.

Spots are ranked by their overflow plus the excess over the high-water
ratio, the sum over their GCells and the two lowest layers of
max(0, usage - ``high_water`` x capacity). They are numbered ``H1``,
``H2`` … in that order and keep their numbers for the whole run.

Each spot takes the first class that fits, in the order of the following
table. The class chooses the actions tried first (7.5) and the measure by
which a trial gains.

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 20

   * - Class
     - Fits when
     - A trial gains when
     - Closed when
   * - ``pin_access``
     - no GCell of the spot overflows
     - the peak usage ratio on the two lowest layers falls, or the most
       pins in one GCell falls, and neither rises
     - no GCell of the spot passes both thresholds
   * - ``macro_channel``
     - the spot overlaps a macro channel (7.4), or it is a macro pin edge
     - the spot's overflow falls by at least one track, or for a macro pin
       edge its count of hazard pins falls
     - overflow is zero, or for a macro pin edge no hazard pin is left
   * - ``spread_net``
     - spread nets (7.4) carry at least ``spread_share`` of the spot's
       traced usage
     - as above
     - as above
   * - ``dense_logic``
     - any other spot
     - as above
     - as above

A spot whose overflow reaches zero while some of its GCells still pass
both pin-access thresholds becomes a ``pin_access`` spot under the same
number and is relieved on. A spot that overflows again when its changes
are taken back returns to its first class. A pin-access GCell is closed
when its usage ratio is below ``high_water`` or its pins are below
``pin_density``.

Macro pin edges are found from the placement and the technology, because
the global router sees no overflow there. Every pair of macros whose
facing edges abut, or lie closer than the largest spacing of any routing
layer, is checked for hazard pins. A hazard pin is a signal pin of either
macro, connected to a net, one of whose shapes lies nearer to an
obstruction of the other macro, or to a pin shape of the other macro on
another net (supply pins and unconnected pins included), on the same
routing layer, than the spacing that rule
requires between the two shapes. That spacing is read from the layer's
``SPACINGTABLE PARALLELRUNLENGTH`` (or ``TWOWIDTHS``) rule at the width of
the wider shape and at the two shapes' parallel run length, so a pin next
to a macro's obstruction is held to the wide-metal row. A layer without
such a table falls back to its minimum spacing, and the log names it. Each
pair with at least one hazard pin is one hot spot of class
``macro_channel``, whatever its overflow. Its GCells are those that hold
the centres of its hazard pins, and its overflow and ratios are read from
the map like any other spot's. These spots are ranked after the map's
spots by their count of hazard pins, the most first, with ties in the
order of the two macro names, and are numbered on from the last of the
map's spots.

The following table works the test for the pin ``rd_out[0]`` of a
fakeram7_128x64 on ASAP7, placed directly on another fakeram7_128x64 in the
same orientation. Its LEF gives an M4 obstruction over the whole macro.

============================================  ==========================
Quantity                                      Value
============================================  ==========================
Pin shape on M4, in the upper macro           0.000 0.048 0.024 0.072 um
Distance to the lower macro's M4 obstruction  0.048 um
Width of that obstruction                     16.72 um
M4 spacing for width 0.025 um or more         0.072 um
Clearance missing                             0.024 um
Shift, rounded up to the M4 pitch             0.048 um
============================================  ==========================

7.4 Tracing
-----------

Each spot gets the nets whose guides cross its GCells on a layer that
overflows, or whose usage ratio reaches ``high_water``, in that GCell.
Every routing layer is tested. Each net is weighted by
the tracks it uses there, and its share is that weight over the spot's
total. Clock nets are not traced.

A net's share is split evenly among the instances on its pins, and each
instance is charged to a module path, found in the first of the following
ways that applies.

1. ``named``: from the instance's own hierarchical name. Separators ``/``
   and ``.``, escaped names and generate scopes are parsed, and the path is
   the name less its last element.
2. ``net_name``: from the path of its output net's name, or else the
   longest path common to the names of its input nets. Clock nets are
   left out, and the input nets count only when every one of them carries
   a path and their common path is not the top.
3. ``connectivity``: from the RTL's module connectivity, when the run
   configuration gives ``rtl_hierarchy``. The elaborated RTL is read as a
   graph of bits, and flat nets whose names are RTL signals (module
   boundary signals included), registers, memory bits, SRAM pins and
   ports are matched to it. The cell's sources and sinks among those
   matched points are found in the flat netlist. The candidates are the
   module instances in which each sink is reached by some RTL logic that
   every source reaches. The logic that reaches one sink need not be the
   logic that reaches another, because synthesis merges logic that the RTL
   repeats, so one cell can stand for several copies in one instance. For
   a cell with one signal input, the instance's wires count as its logic
   too, so a buffer that synthesis or repair put on an RTL wire is placed
   in the instance that holds the wire. A single candidate owns the cell.
4. ``inferred``: otherwise the cell is charged to the common parent of its
   fan-in and fan-out register groups.

A memory write port counts as logic of its instance ahead of the memory,
since synthesis builds its address decoding and enables there.

Two or more candidates in step 3 are a tie, which arises when
combinational modules sit in series (a crossbar followed by a decoder), or
when a register's own module has logic at its port ahead of the next
module. Signals between such modules are found on the flat nets by
simulation when the run configuration gives ``rtl_gates``, and each flat
net found this way counts in step 3 as the RTL signal it carries. A tie
that remains is never broken by a guess. The cell is reported as ``inferred``
with all its candidates, and its share is split evenly among them. Cells
that synthesis or repair named (``_1234_``, ``rebuffer12``) take steps 2
to 4. The report gives, for each module of a spot, its share and how many
of its cells were found each way.

The simulation runs 256 random vectors through both netlists, each vector
one bit of a word. The gate-level RTL is the flow's own synthesis passes
stopped before flattening and technology mapping, so that its registers,
memory words and state machines take the names and encodings that the flat
netlist has. Every register of the flat netlist takes the value of the RTL
register that its name finds, through its Liberty next-state function, so
that a register with an inverted output is read correctly. An RTL register
with no flat register of its name takes the value of a present register
whose data, enable and reset inputs have the same signatures, and
otherwise its reset value, because synthesis removes a register that it
finds constant and merges one that equals another. Macro outputs and the
block's inputs take random words as well. Logic is evaluated with a known
mask, because the RTL leaves some bits undefined (an index out of range),
and synthesis may give those any value.

A flat net driven by logic carries an RTL signal (a port bit of a module
instance or a named signal inside one) when their words agree on every
vector that the RTL defines, as they are or inverted. Each RTL signal must
hold at least 8 ones and 8 zeros on those vectors. A fully defined one must
differ from every other RTL signal outside the instance that drives it,
unless it lies in the fan-in of every RTL signal equal to it, because
synthesis computes an equal function once and the first of a chain is
where it is computed. Every flat net that agrees with it must carry one and the same flat
signal, and a flat net that agrees with two RTL signals is left out. The
net then counts as the shallowest node of the coarse RTL graph that stands
for that signal, which for a port is the wire of the parent.

A macro channel is the strip between two facing macro edges, or a macro
edge and the core edge, with a gap of at least one routing track pitch and
at most ``channel_width_um``, both limits included, and a facing length
above zero. The pitch is the smallest LEF pitch of the map's routing
layers across their preferred direction (0.036 um on ASAP7, 0.42 um on
IHP SG13G2). A spot that overlaps a channel is charged to it,
to the one it overlaps most if there are several. The overlap is the area
that the channel's strip shares with the spot's GCells, so a narrow strip
that straddles two GCell rows does not outweigh a wider one inside a
single row. On a tie the channel found first is taken.

A macro pin edge (7.3) is a channel of its own, numbered after the others.
Its record gives the two facing edges, the gap as its width (0 where the
macros abut) and the length over which they face. Its buses are the nets on
its hazard pins, grouped as below, and those nets are also the spot's nets,
each weighted by its hazard pins, so that its modules are those of the
instances on them. A spot found on the map is never charged to a macro pin
edge. A net crosses any other channel when its route uses, on any layer,
a GCell that the channel's strip overlaps. Clock nets are left out. The
nets that cross a channel are grouped into buses by name stem (the name
less its bit index) and by the modules of their driver and loads. A net
whose fanout exceeds ``fanout_limit`` and whose guides cross two or more
spots is a spread net.

Tracing is scored against a hierarchical synthesis of the same RTL, in
which every cell keeps its module's name. It is scored on both sizes of the
router, and also on the scratchpad in the release that adds it. Each cell
of the netlist falls into one of three classes, judged against the module
that holds it there (its true module):

- ``exact``: the cell is charged to its true module;
- ``ancestor``: the cell is charged to a module above its true module, the
  top included, or it is a tie whose candidates include its true module;
- ``wrong``: any other cell, charged to a module below or beside its true
  module, or a tie whose candidates miss it.

A block owner acts on the module that leads a spot's shares. A module that
truly holds a share s of a spot is shown with at least e x s, where e is the
exact fraction, and the rest of its cells go to a parent, to a tie's
candidates or to another module. For the leader to stay ahead of a
runner-up with two thirds of its share, e x s must exceed 2/3 x s plus the
wrong fraction w. For a leader with half of the spot and w = 5% that needs
e above 0.77. Cells charged to a parent add entries that name no block the
owner can act on, and together they must stay below the 40% that such a
leader then keeps (0.8 x 0.5), with room to spare. The bars are given in
the following table as shares of every cell of the netlist.

=============  ==============
Class          Bar
=============  ==============
``exact``      at least 80%
``ancestor``   at most 15%
``wrong``      at most 5%
=============  ==============

At 5% wrong, wrong cells can change which module leads a spot only where
the two leading shares are within 10 points. Every tie must also include
its true module. Every module instance that holds at least 1% of the cells
must be traced exactly for at least half of them, so that no module of
that size, a combinational one in series included, is left without a share
of its own.

7.5 Relief actions
------------------

The actions are listed in the following table, with the classes each
serves. The legalizer of the later stages treats every hard blockage as
full, whatever its maximum density, and ignores soft ones, so no action
depends on a density limit being honoured later.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - Action (kind)
     - Serves
     - Applied as
     - Survives the stock flow because
   * - Cell padding (``padding``)
     - dense logic, pin access
     - Legalization of the spot's cells with padding on each side. The
       tool legalizes with the flow's global padding added, and clears its
       own padding after the legalization.
     - The cells stand apart in the database. The tree stage's
       legalization, with the same global padding, finds nothing illegal
       to move.
   * - Partial blockage (``blockage``)
     - dense logic, macro channel
     - Cells moved out of a region until its cell density meets the
       target. The region then gets a soft blockage
       ``congrelief_soft_<n>`` at that density, as a marker for any later
       global placement.
     - The moved cells stay where they are put.
   * - Gap reservation (``gap``)
     - macro channel, pin access
     - A hard blockage ``congrelief_gap_<n>`` over empty sites only, at a
       channel mouth or a macro pin edge. In every GCell it covers, the
       reserved sites and the sites that the tree and hold buffers are
       expected to take (7.2) must fit in the free sites.
     - The legalizer honours it through the clock tree, global route and
       detailed route stages. The flow hook ``PRE_FILLCELL_TCL``
       (``flow/remove_gaps.tcl``) deletes every ``congrelief_gap_*``
       blockage after detailed routing's antenna repair, which is the last
       legalization, and before filler insertion, so the fillers close the
       reserved sites.
   * - Macro guide (``macro``)
     - macro channel
     - A macro shifted or flipped (R0, R180, MX or MY, its pin edge still
       facing its logic). Rows, end caps, taps and the supply grid around
       the old and new footprints are rebuilt with the floorplan scripts of
       the run configuration, and the cells in the new footprint are
       legalized out.
     - All of it is stored in the database.
   * - Pin swap (``pin_swap``)
     - pin access, dense logic
     - Exchange of the nets on two input pins that the Liberty function
       shows are symmetric.
     - It is in the netlist.
   * - Buffer edit (``buffer``)
     - spread net, macro channel, dense logic
     - Insertion, removal or move of a buffer, or a split of a net among
       clusters of loads by location. New instances are named
       ``congrelief_buf_<n>`` and new nets ``congrelief_net_<n>``.
     - It is in the netlist. The repair after the tree may resize or
       remove the buffer, which the final look-ahead shows.

A macro guide is kept only if placement is legal, the tap rule holds,
every supply net passes the grid check and the macro's supply pins reach
the grid. A supply pin shape that the grid left without a via before the
change's first macro step is not held against the move, because pdngen
puts no via on a strap along an edge that abuts, or nearly abuts, another
macro. A guide moves a stack one macro at a time, and an intermediate
place of a neighbour does not count.

The macro guide of a channel moves the macros on one side of it away from
the channel and keeps their orientation. A macro that faces the core edge
moves away from that edge. Every net that crosses the channel (7.4) needs
one track along it, and the tracks along the channel are counted in its
gap as in section 5, on the macros' places at the time of the guide. The
shift is the least whole number of rows, or of sites for a vertical
channel, at which the tracks along the widened channel cover the tracks
its buses need. It is at least one row or site. The macros that move with
the side and the room of the side are found as for a macro pin edge
(below), so a macro beyond that would come closer than the shift plus the
clear gap of its pair moves too.

Candidate moves are screened by the channel's track arithmetic first: a
move is tried only if the tracks along the widened channel cover the
tracks its buses need. A side is therefore tried only when its room covers
the shift and none of its moving macros is dont-touch. The candidate of
the side that moves fewer macros is made first, then that of the side
with more room. At most two moves are tried for each channel.
Without floorplan scripts, or where the rebuild fails for the kit, the move
is reported as a recommendation with its arithmetic and is not applied.
The recommendation names each macro to move, its direction, the shift and
its new place, and gives the gap and the tracks along the channel before
and after the move, the tracks its buses need and the spot's overflow.
Where no side passes the screen, the reason gives the same figures for each
side, with its room or the macro that may not move.

The macro guide of a macro pin edge opens the abutment along its stacking
axis by the largest clearance that its hazard pins miss, rounded up to a
whole pitch of every hazard layer in that direction and to the
manufacturing grid, so that the pins stay on their tracks. One side of the
abutment moves away from the other. Each pair of facing macros has a
clear gap, the gap at which none of its pins is a hazard by the spacing
rule of 7.3. It depends only on how deep the pins and shapes lie behind
the facing edges, so it is known whatever the pair's gap is now. The
macro on the moving side moves, and so does every macro that faces a
moving macro beyond it closer than the shift plus the clear gap of their
pair, all by the same amount. Every other abutment that the move
approaches therefore keeps at least its clear gap, and a pair that already
has hazard pins keeps its gap. The room of a side is the free distance
beyond its moving macros to the core edge, or to the next macro less the
clear gap of that pair. A side is a candidate when none of its macros is
dont-touch and its room covers the shift. The side that moves fewer
macros is tried first, then the one with more room. Where a dont-touch
macro would have to move only to keep its pair's clear gap, the reason
names it and the gap that the pair would be left with. The change holds one
``macro`` step for each moving macro, the farthest first, so that no step
overlaps another macro, and each step rebuilds the floorplan. The trial
gains when the count of hazard pins, taken from the placed shapes after
the move, falls. A macro guide of any spot is refused when a pair of
macros other than the spot's own abutment has more hazard pins after the
move than before it. The hazard pins of every pair within the largest
spacing are counted again on the placed shapes, as at analysis, and the
reason names the pair. Only the macro guide is tried at a macro pin edge,
since no other action moves a macro pin.

A project check on the final database, ``flow/check_fill.tcl``
(``make router_fill_check`` or ``make router_small_fill_check``), fails on
any row site covered by neither a cell nor a filler. It catches a gap
blockage that the flow hook missed.

Each class tries the actions in the order of the following table. Within
each action, candidates are ordered by expected gain, which is the usage in
the spot carried by the nets and pins that the candidate moves or rewires.
A net counts with the tracks it uses in the spot's GCells, and a pin inside
the spot counts as one track. Ties keep the order in which the candidates
were made.

=================  ==========================================================
Class              Actions, in order
=================  ==========================================================
``dense_logic``    padding, blockage, pin swap, buffer edit
``macro_channel``  gap, blockage, macro guide, buffer edit; only the macro
                   guide at a macro pin edge
``spread_net``     buffer edit
``pin_access``     padding, pin swap, gap
=================  ==========================================================

7.6 Trial and acceptance
------------------------

Spots are relieved in rank order. A spot's candidates are tried one at a
time until the spot is closed, its candidates run out, its class reaches a
cap (section 8.3), or the time guard of section 8.3 stops the loop. Each
trial runs the following steps.

1. The change is applied.
2. The touched cells are legalized, with every other cell locked.
3. The touched nets are rerouted incrementally, while untouched nets keep
   their guides. The map is read again, and the untouched nets whose
   routes moved are counted as moved neighbours.
4. The rewired and moved nets get parasitics from their global routes,
   with their real layers and vias. Their slews and capacitances are
   checked against Liberty and the SDC.
5. Setup is timed in the worst setup scene, which is the slow-corner scene
   with the lower setup WNS at the start of the spot.

The change is kept only if every one of the following holds, and is
otherwise undone exactly. Undo restores the database, the global routes,
the legalizer's padding and the name counters.

- The spot gains by its class's measure (7.3).
- No GCell outside the spot's region has more overflow, on any layer,
  than before the trial. The region is the spot's GCells, the GCells that
  they enclose, and a ring one GCell wide around them. Inside the ring a
  GCell may gain overflow only when it belongs to no other spot and the
  region's total overflow falls by more than the ring gains, because a
  spot surrounded by full GCells cannot be spread at all under a stricter
  rule (relief of a cluster in unit test ``relief.test``). A GCell of any
  other spot, open or closed, may never gain overflow. A macro guide
  routes the whole block again, and routes that shift near its moved pins
  can fill a GCell far from the spot by a track. When a final look-ahead
  will judge the change list, growth from a macro guide in GCells of no
  other spot therefore does not refuse it. Those GCells are recorded with
  the change and named in its reason, and the final look-ahead holds the
  guide responsible for overflow in or next to them (7.7).
- No GCell becomes a pin-access GCell, and no pin-access GCell outside the
  spot gets a higher usage ratio or more pins.
- Placement is legal and no slew or capacitance limit is newly broken.
- The setup WNS and TNS of the worst setup scene have lost no more than
  the setup budgets against the input's figures, compared at 1 ps.
- On every touched path, the minimum data-path delay at the fast corner has
  lost no more than ``hold_delta_ns`` against the input's, so the losses
  of all kept changes on one path add up.
- The gain of the spot's class, except for a gap reservation when a final
  look-ahead will judge the change list.
- The cell area added by the kept changes is within ``area_pct``.

When relief ends, the hazard pins of every macro pin edge are counted
again on the placement as it then stands, because a later spot's guide can
move the macros of a spot already judged. That count is the spot's hazard
pins after, and it sets the result: ``relieved`` at zero, ``reduced``
below the count at analysis, and ``open`` otherwise. A count that differs
from the one at the end of the spot's own trials is given in its reason.

The input's hold figures are read once, at the start of relief, for every
endpoint in each fast-corner scene: the data arrival of its worst hold
path and the clock that launches it. After a trial the endpoints in the
fan-out of the touched pins are read again. A loss is the fall of that
arrival, or the fall of hold slack where another clock now launches the
worst path. A gap reservation changes no route, so a trial cannot show its
gain. It is kept without gain when a final look-ahead will judge the
change list (the look-ahead is on, or the run builds a list for the final
check, 7.7), and without a look-ahead it must gain like any other change.

When a spot is done, the block is routed again in full and all four
scenes are timed. If either mode at the slow corner is then over a setup
budget, the spot's kept changes are undone, the last kept first, each
followed by a full route, until both modes are within it, and the spot's
reason counts the changes taken back. If the block stays over the budget
once no kept change of the spot can be undone, relief stops there and the
report says so.

The setup budgets are cumulative (8.2), so a change kept at a later spot
can gain the setup that an earlier spot's change was refused for. Once
every spot has been relieved, each spot that kept no change, that is not
relieved, and whose trials were all refused by the setup budgets alone
is therefore relieved once more, in rank order, if a change was kept after
its own relief ended. Its candidates are made again on the placement as
it then stands, its tried changes count both attempts, and its reason
begins with ``tried again after the other spots``.

7.7 Look-ahead, feedback rounds and unfixable spots
---------------------------------------------------

The look-ahead runs the stock clock tree stage (tree, hold repair and
legalization) and then the stock global route stage, with the flow's own
settings, on a scratch copy in a separate ``openroad`` process started
with the ``lookahead`` script. The script finds the database to start from
in the environment variable ``CONGRELIEF_LOOKAHEAD_IN``, together with the
``vars`` of the run configuration, and must leave its routed result as
``lookahead.odb`` in the folder named by ``CONGRELIEF_LOOKAHEAD_OUT``.
Where the script takes a stage's result from an earlier run of the same
stage on a database of the same content with the same settings, it writes
the seconds that run took, as one number, into a file ``reused_seconds``
in that folder. The tool adds them to the look-ahead's measured time, so
that T_LA (8.3) stands for a look-ahead that runs, and stops with
``LOOKAHEAD`` when the file holds anything else. Gap
reservations stay in the copy, as they stay in the stock flow until filler
insertion (7.5). From the result the tool reads the usage and overflow of
every GCell and layer, the clock-net usage of every GCell and layer, the
tree cells and hold buffers added with their GCells and widths in sites,
the tracks of the nets on the hold buffers' pins, setup at the slow corner and hold at the fast corner in both
modes, and cell area.

The result is timed as sign-off times a block with a built tree. Each
mode's constraints are read alone, in a session of their own on the
look-ahead's database with both corners, with the Tcl variable
``::clock_tree_built`` set to 1 and every clock that is not virtual
propagated, and written back with ``write_sdc``. Constraints that compute
port delays from the tree's clock arrivals while they are read (such as a
``-reference_pin`` at the register nearest the mean arrival) are thereby
resolved as in sign-off's one-mode sessions, which a session holding both
modes does not do. The four scenes are then timed from the written files,
and a clock that is still ideal in any mode stops the run with
``LOOKAHEAD``, as does a mode whose constraints cannot be read or written
so.

With ``detail`` set to 1 in the ``lookahead`` entry, a look-ahead has a
second, detailed step, which times the block on its detailed route and
extracted parasitics, as sign-off does, instead of on its global route.
The same script is started again with the same two folders and
``CONGRELIEF_LOOKAHEAD_STAGE`` set to ``detail`` (the first start has it
set to ``route``). It must carry on from the route it left, through the
flow's own detailed route and the extraction of its final stage, and
leave in the output folder ``detailed.odb``, the database routed in
detail; ``detailed.spef``, its parasitics, read for every scene; and
``detailed_violations``, the detailed router's count of violations as one
whole number. A stage taken from an earlier run is reported in
``reused_seconds`` as in the first step, and counts likewise. Each corner
is timed on ``detailed.odb`` in a session of its own, which reads that
corner's Liberty alone and then the parasitics, and each mode's
constraints are resolved there as above. Sign-off times a block so, and
both points matter at full size. Reference pins picked from the clock
arrivals follow the parasitics and the corner, and a session that read
both corners' Liberty and gave both scenes one SPEF timed hold at FF
3 ps worse than sign-off on the router's baseline, since the fast scene
then takes the slow scene's pin capacitances
(``runs/router_scene_parasitics.rst``). A missing or unreadable
file, a count that is not a whole number, or a failed script stops the
run with ``LOOKAHEAD``. Where detailed timing is meant, T_LA (8.3) is the
time of both steps.

The detailed step judges the timing that the bars judge. Global-route
timing differs from the sign-off figures by several picoseconds, and the
budgets of a flow that repeats itself exactly are zero, so the error of
the global-route estimate alone can decide a list; the detailed step
removes that error except for what the flow's own extraction and
sign-off's differ by, which the initial and the final steps share.

The initial look-ahead runs on the input. Its result is the baseline at
the same stage, and it calibrates the allowances of 7.2. With ``detail``
set, the initial look-ahead always takes the detailed step, and figures
given with ``-calibration`` must hold it (``detailed`` true), or the run
stops with ``LOOKAHEAD``. The final
look-ahead runs on a fresh copy of the input onto which the change list
has been replayed, so it also checks the replay. It loses if any of the
following holds:

- a GCell overflows outside the spots listed as unfixable;
- a spot that the list closed is open again: a spot of the map, of any
  class, overflows on the look-ahead's route or has a GCell there that
  passes both pin-access thresholds, or a macro pin edge has a hazard pin
  (7.3) in the look-ahead's database;
- setup WNS or TNS at the slow corner, in either mode, is worse than the
  initial look-ahead's by more than the setup budgets;
- hold WNS or TNS at the fast corner, in either mode, is worse than the
  initial look-ahead's by more than the hold budgets;
- cell area exceeds the initial look-ahead's by more than
  ``lookahead_area_pct``;
- with the detailed step, its detailed route leaves more violations than
  the initial look-ahead's.

The first, second and fifth items are the route losses, judged on the
global route, the second only without the detailed step (below). With ``detail`` set, a judged list takes the detailed step
only when it has no route loss. Its setup and hold are then compared with
the initial look-ahead's detailed figures, and its ``scenes`` are the
detailed ones. A list with a route loss loses whatever its timing, so its
detailed step is left out, and its setup and hold are compared at the
global route with the initial look-ahead's global-route figures, for the
blame and the report. Without ``detail``, every list is judged at the
global route.

With ``detail`` set, a spot open again (the second item) is not a loss.
A closed spot stands for demand that the detailed router or the global
route would fail on, and with the detailed step the check counts those
failures directly, as overflow outside the unfixable spots and as
detailed-route violations, which are what the bars judge. A list that
meets both is not refused for the map's own measure. The adopted list's
spots that are open again are instead reported with the result ``open``,
and the reason of each gives the figures that the loss would have given,
so the report never calls a spot relieved that the final check found
open.

Each list is judged with its own spots, those it closed and those it
lists as unfixable. The unfixable test below is therefore made on the
list's own placement before its check.

The changes responsible for each loss of a list are found among its own
kept changes:

- for overflow or a reopened spot, the kept changes whose moved cells or
  rerouted nets have pins or guides in the lost GCells or next to them;
- for setup or hold, the kept changes that touched a cell or net on the
  worst path to an endpoint of the lost scene whose slack is worse than in
  the initial look-ahead, both taken from the step the list was judged at;
- for area, the kept changes that added the most area, largest first,
  until the excess is covered;
- for detailed-route violations, none, since the violations are not
  placed on the map; the cut-back's prefixes and the empty list then
  answer that loss.

These are the list's blamed changes. Overflow that no kept change is near
is added to the map as a local allowance and forms a new spot, numbered
after every other spot.

A list that leaves out some changes of a judged list is built in a child
run (``-rebuild``, section 3). The child loads and analyses the input as
the run did, replays the judged list up to its first dropped change, and
then applies each later change that is not dropped again as a trial
(7.6), in list order and under its own id. Such a trial writes new
``expect`` lines and may now be refused. It does not count against the
caps, and it starts only while the time guard allows, so a change that the
guard stops is left out as well. The block is then routed in full and
timed, and every spot is measured, so the built list's report describes
that list alone. A prefix of the judged list needs no trial. Every built
list is judged by a final look-ahead on a fresh replay of it.

When the relief run's list loses, up to ``rounds`` feedback rounds follow.
A round builds the last judged list with its blamed changes barred, so
that they are dropped and never tried again, and then relieves the spots
of the barred changes and the new spots, in rank order, within the caps
and the time left (8.3). A round is run only when it bars a change or has
a new spot, and only while the time left allows it. Its list is adopted
when its final look-ahead does not lose, with the outcome ``round``, and
otherwise becomes the judged list of the next round.

When the rounds are spent, or the time left allows none, the list is cut
back. Candidate lists are built from the last judged list L, whose blamed
changes are B, in the batches of the following table, each in the order
given. A candidate that leaves out the same changes of L as one already
judged is not judged again, and neither is L itself. A prefix of k changes
is named ``prefix<k>``, the empty list ``prefix0``, and every other
candidate ``cut<n>``, numbered in the order judged.

=====  ===============================================================
Batch  Candidates
=====  ===============================================================
1      L without each change of B alone, in list order; L without
       every change of B, when B holds two or more; the prefix of L
       ahead of its first change in B
2      prefixes of L by bisection, below
3      the empty list
=====  ===============================================================

The bisection keeps lo, the length of the longest prefix of L known to
hold (0 at first), and hi, the length of the shortest one above lo known
to lose (L's own length at first), counting every prefix judged so far in
the cut-back. With p = ``lookahead_parallel``, each step judges the
lengths lo + i x (hi - lo) / (p + 1), for i = 1 … p, rounded to the
nearest whole number with halves up, that lie strictly between lo and hi
and were not judged before. The bisection ends when no such length is
left.

A batch's candidates are built and judged side by side, p at a time, each
build, replay and look-ahead in processes of its own, and each candidate
starts only while the time left allows it (8.3). A candidate whose
build, replay or look-ahead fails loses, by a loss of kind ``build``. The
next batch starts only when no candidate of the batches before holds. Among the candidates
that hold, the one adopted closes the most spots (result ``relieved``),
then has the least overflow in its map at placement after its build, then
the fewest kept changes, and is then the one judged first. The outcome is
``cut_back``.

For example, with L = (C2, C4, C5, C7), B = {C4, C7} and p = 2, batch 1
judges ``cut1`` = (C2, C5, C7) and ``prefix3`` = (C2, C4, C5) side by
side, and then ``cut2`` = (C2, C5) and ``prefix1`` = (C2). If none of
them holds, batch 2 has no length between lo = 0 and hi = 1, and batch 3
judges the empty list.

With ``lookahead_early`` = e above 0, the final check does not wait for
the relief run's list L to lose before it builds candidates. It judges L
together with the prefixes of L whose lengths the bisection would take
first with p = e: round(i x \|L\| / (e + 1)), i = 1 … e, halves up, those
strictly between 0 and \|L\| and each once. They are built and judged as
the cut-back's candidates are, each in a job process of its own, and L by
its replay and look-ahead in a job process of its own, all side by side;
they are named ``prefix<k>``, reported as batch 2 with ``early`` true, and
their detailed steps take turns with L's on the flow's one detailed route.
When L holds, it is adopted with the outcome ``held``, as without them,
whatever its prefixes give: so when L's look-ahead ends and holds while
prefixes still run, those are stopped at once, each with its job
process and every process under it (the build, the replay and the
look-ahead's stage flow) ended, and they are left unjudged. They appear
in no list of the report; ``stopped`` names them and says that the
relief list held. They are not counted in ``time_stopped``, and their
folders keep whatever their steps wrote. A prefix whose job ended before
L's losses were worked out stays judged and reported as above. When L
loses, every prefix runs to its end.
When L loses, the cut-back follows with them already judged: the
bisection counts them and never judges them again, and they stand as a
batch judged before batch 1, so when one of them holds no batch starts
and the one adopted is ranked among those that hold, as above. The early
group is started only while the time left to the run's end holds its
look-aheads (8.3), and otherwise L is judged alone and the cut-back
follows as above. Feedback rounds build from L's blamed changes, which the
early group is started without, so a configuration that sets both
``lookahead_early`` and ``rounds`` above 0 is refused (``CONFIG``).

For example, with L = (C2, C4, C5, C7, C9) and e = 2, L, ``prefix2`` =
(C2, C4) and ``prefix3`` = (C2, C4, C5) are judged side by side. If L
loses and ``prefix3`` holds, ``prefix3`` is adopted with the outcome
``cut_back`` and no batch starts. If neither prefix holds, the cut-back
starts with batch 1 from L's blamed changes; its bisection then has
hi = 2 and judges ``prefix1`` alone.

The empty list replays to the input itself. When no candidate has held
and the time left allows no further build, the empty list is adopted
unbuilt: the initial look-ahead stands for its check, the outputs are a
change list of its header alone and a copy of the input, and every spot
takes its figures from analysis and the result ``open``, without the
unfixable test. When the empty list loses as well, no list that the tool
can build meets the bars. The outputs then keep the relief run's own
list, the outcome is ``lost``, and the run ends with exit status 1.

The report gives every list judged with its losses and the changes each
loss names, and says which list was adopted and why (section 5). Once a
list other than the relief run's own is adopted, the outputs hold it and
the relief run's own list is kept beside them as ``relief_changes.tcl``.

A spot still open after relief is listed as unfixable only when demand
that no permitted change can remove exceeds the capacity that no permitted
change can add. For each GCell and layer of the spot, in tracks:

- fixed demand F is the pins of macros that no guide may move, of fixed
  cells and of the block, one track each on their pin layer; the tree
  allowance of fixed sinks only; and one track for each dont-touch net
  whose pins are all on fixed objects, counted only in the GCells that hold
  its pins;
- capacity C is the router's capacity, plus the tracks that the
  obstruction of any macro a guide may move takes from the GCell.

The allowance of sinks that may move, the hold allowance, dont-touch nets
that can take another route, the pins of a macro that a guide may move, and
every pin of a movable cell are not fixed demand. The spot's fixed excess
is E, the sum of max(0, F - C). With R the spot's overflow after relief,
the spot is listed as ``unfixable`` when 0 < R <= E, and its report gives
the terms of F and C for each GCell and layer where F > C. When R > E the
spot is ``reduced`` or ``open``, and its reason names the cap, budget or
guard that stopped relief. A ``pin_access`` spot is listed as unfixable
when the pins of fixed objects alone reach ``pin_density`` in one of its
GCells. That listing excuses only the spot's closure, never a
detailed-route violation there.

A macro pin edge left open is listed as unfixable when no side of its
abutment that may move has room for its shift (7.5), and its arithmetic
then gives the clearance missing, the shift and the room of the better
side under ``clearance``. Its reason names any dont-touch macro that holds
a side. That listing excuses the spacing at its hazard pins, never
overflow in its GCells. The figures are taken from the placement as it
stands at the end of relief. For example, ten fakeram7_128x64 macros in
two stacks of five, abutted, with 0.54 um free above each stack and none
below, need 4 x 0.048 = 0.192 um of that room, so none of their abutments
is unfixable.

The following table works the test for one GCell of Metal2 (vertical,
0.42 um pitch) under the control pins of an RM_IHPSG13_1P_256x48 macro on
IHP SG13G2. Eleven of the macro's signal pins lie along 6.6 um of its
bottom edge, from ``A_BIST_CLK`` at x = 291.0 um to ``A_BIST_REN`` at
x = 297.6 um, and fall in one GCell of 7.2 um. The tree allowance is
taken as k = 0.5 track per sink for the example.

==========================================================  ======  =========
Term                                                        Tracks  Fixed
==========================================================  ======  =========
Pins of the macro, which is dont-touch                      11      yes
Tree allowance for the macro's clock pin                    0.5     yes
Tree allowance for six registers that may move              3       no
Dont-touch net with both pins in this GCell                 1       yes
Dont-touch net that can route through the next GCell        1       no
Usage left after relief (the sum of the above)              16.5
==========================================================  ======  =========

Where the router reports a capacity of 14, R = 2.5 and F = 12.5, so E = 0.
The spot is not unfixable, because moving the registers and rerouting the
second net remove 4 tracks. Counting every term as fixed would give
E = 2.5 and list it wrongly. Where the same GCell also holds a via stack of
the supply grid and the router reports 11, E = 1.5. After the registers
and the second net are moved, R = 1.5 <= E, and the spot is listed as
unfixable with those terms. If the macro were one that a guide may move,
its 11.5 tracks would not count, E would be 0 there too, and the spot
would stay open with the guide as its remaining action.

7.8 Guards
----------

The following objects are never edited, moved or rewired: clock nets of
either mode and the cells that drive them (clock buffers, gaters and the
mode multiplexer); dont-touch instances and nets, from the constraints and
the ``dont_touch`` patterns of the run configuration; standard cells
placed FIRM, LOCKED or COVER; end caps and taps, which only a macro
guide's rebuild may replace; and supply nets. Registers may move, because
their clock pins are connected by the tree built later.

Every macro is fixed in the database once macro placement is done, so
placement status cannot tell which macros may move. A guide may move any
macro that is not dont-touch, and a block owner pins a macro down by
naming it in ``dont_touch``.

A cell on a path whose setup slack at the slow corner, in either mode, is
below ``guard_band_ns`` is not moved, and its nets are not rewired or
swapped. Hold before the tree is not a guard, because ideal clocks make it
meaningless and the stock flow repairs it after the tree.

8. Thresholds and budgets
=========================

The defaults are given in the tables below, each in the dictionary of the
run configuration that overrides it. A value marked as set from a run is
filled in from that run's record, and the table then names the record.
Until then the tool uses a provisional value, and the report marks every
provisional value that the run used.

8.1 Thresholds
--------------

The thresholds are given in the following table.

==========================  =============  ========================================================
Name                        Default        Meaning
==========================  =============  ========================================================
``high_water``              0.90           usage ratio on the two lowest routing layers for a
                                           pin-access GCell (starting value; the 82% baseline
                                           gives no pair, ``runs/router_baseline.rst``
                                           section 6, so runs take 0.7 from CI)
``pin_density``             16             pins in one GCell for a pin-access GCell (CI's
                                           value, for the same reason)
``channel_width_um``        1.14           widest gap still called a macro channel (set from
                                           ``runs/router_baseline.rst``, section 6)
``fanout_limit``            32             fanout above which a net crossing two or more spots is
                                           a spread net
``spread_share``            0.25           share of a spot's traced usage on spread nets for the
                                           ``spread_net`` class
``guard_band_ns``           0.249          setup slack at the slow corner below which cells and
                                           nets are frozen, in either mode (set from
                                           ``runs/router_baseline.rst``, section 6)
``clock_tracks_per_sink``   0.25           tree allowance k in tracks per sink and direction,
                                           replaced by the initial look-ahead's figure
``hold_buffer_tracks``      1.0            routing demand r of one expected hold buffer, replaced
                                           by the initial look-ahead's figure
``hold_short_ns``           0.0            fast-corner hold slack below which an endpoint is
                                           expected to take hold buffers
==========================  =============  ========================================================

The high-water ratio and the pin density are set together on the router's
baseline. The GCells they mark are compared with the detailed-route
violations of the stock run, and the pair chosen marks the fewest GCells
while at least 90% of the violations outside overflowing GCells fall in
marked ones. The remaining 10% is left for violations of other causes
(vias next to macro pins, end-of-line rules), which no pin-access action
serves.

The channel width is the widest gap in the baseline floorplan, between
facing macro edges or a macro edge and the core edge, that shows overflow
or detailed-route violations in the stock run, rounded up to whole GCells.
It is at least two GCells. A strip that crosses another macro, or that is
wider than the length over which its edges face, is logic area rather than
a channel and is not counted.

Above 32 loads a net is a broadcast (a select, enable or reset) rather than
one bit of a bus, and a split among clusters of loads can shorten it. A
net of smaller fanout that crosses two spots is a bus or a long wire,
which the channel and dense-logic actions serve. A spot whose spread nets
carry less than a quarter of its usage is better served by those actions,
since even removing the spread nets entirely would leave three quarters
of the usage in place. Buffer edits remain candidates there.

The guard band covers the error of the placement-time timing. On the
baseline, each of the 1000 worst setup endpoints at the slow corner, in
either mode, is compared between the placement stage (ideal clocks,
global-route parasitics) and the final extracted database. The guard band
is the 95th percentile of the slack lost, and zero if no slack is lost.
The 1000 endpoints are the worst by final slack, each compared in the
mode where its final slack is worst, and every setup-type check counts
(recovery and maximum delay included). ``make router_thresholds`` derives
all four values from a baseline run (``flow/thresholds.tcl``).

8.2 Budgets
-----------

The budgets are given in the following table.

========================  ===============  ======================================================
Name                      Default          Meaning
========================  ===============  ======================================================
``setup_wns_ns``          0                cumulative setup WNS loss allowed at the slow corner,
                                           each mode (set from ``runs/router_noedit.rst``)
``setup_tns_ns``          0                cumulative setup TNS loss allowed at the slow corner,
                                           each mode (set from ``runs/router_noedit.rst``)
``hold_wns_ns``           0                hold WNS loss allowed at the fast corner in the
                                           look-ahead (set from ``runs/router_noedit.rst``)
``hold_tns_ns``           0                hold TNS loss allowed at the fast corner in the
                                           look-ahead (set from ``runs/router_noedit.rst``)
``hold_delta_ns``         from Liberty     loss of minimum data-path delay allowed on a touched
                                           path, at the fast corner
``area_pct``              0.94             cell area the tool may add, in percent of its input's
                                           cell area, 1/(1+g) with g = 0.064 (set from
                                           ``runs/router_baseline.rst``, section 6)
``lookahead_area_pct``    3.0              cell area the final look-ahead may add over the
                                           initial one, in percent, 3 - 2 g_late with
                                           g_late = 0 (set from ``runs/router_baseline.rst``,
                                           section 6)
``rounds``                1                feedback rounds after a lost final look-ahead
``lookahead_parallel``    2                cut-back lists built and judged side by side (7.7),
                                           each with its own tool run and look-ahead, from 1
                                           to 16
``lookahead_early``       0                prefixes of the relief run's list judged side by
                                           side with its final look-ahead (7.7), from 0 to 15;
                                           above 0 only with ``rounds`` 0
``time_min``              120              wall time of one run, look-aheads included
``trial_min``             20               wall time that the trial loop keeps from its first
                                           trial, whatever the look-aheads cost (8.3)
========================  ===============  ======================================================

Cell area, wherever the budgets, the report and the look-ahead use it, is
the area of the standard cells. Macros, end caps, taps and fillers (LEF
classes BLOCK, ENDCAP, CORE WELLTAP and CORE SPACER) are left out, as in g.

The bars allow no timing loss beyond the noise of a rerun with no edits.
That noise is measured by the forced no-edit run, as the difference of each
figure from the baseline's, and each setup and hold budget is the smaller
of its two modes' differences. If the no-edit run is identical to the
baseline, every one of these budgets is zero, and a change is then kept
only if the running setup WNS and TNS of the worst scene are no worse than
the input's. The setup budgets are cumulative, against the input's
figures, because the bar judges the sum of all kept changes. A change that
gains timing can therefore pay for another that loses. The trial figures
are placement-time estimates, and the look-ahead and sign-off judge the
real ones.

Setup WNS, in the budgets and in the report, is the worst slack as the
timer reports it, unclamped. It is positive when every endpoint meets
timing, so a change that uses up positive slack is charged with that loss
like any other.

Before the tree, hold slack says nothing about the routed block, so a
trial is judged by the minimum data-path delay it takes from each touched
path. The limit is the delay of one hold buffer: the smallest fast-corner
delay of any buffer the flow may use, driving a load equal to its own
input capacitance. Unless the run configuration gives ``hold_delta_ns``,
the tool computes it at load from the Liberty of the ``fast`` corner. A
buffer is a cell with one input and one output whose function is that
input, and cells marked ``dont_use`` in Liberty or matched by the
configuration's ``dont_use`` are left out. Each buffer's delay is the
larger of its rise and fall cell delays, read at a load equal to its own
input pin capacitance and at the table's smallest input transition, which
gives the least delay the buffer can have. A load below the table's first
index is extrapolated linearly, as the timer does. The limit is the
smallest of these delays, 10.79 ps on ASAP7 RVT at FF with the platform's
dont-use list (BUFx6f) and 39.51 ps on IHP SG13G2 at 1.32 V and -40 C
(sg13g2_buf_1). The report gives the limit and the buffer that sets it.
Like the setup budgets, the limit is compared at 1 ps, so 10.79 ps
refuses a loss of 11.5 ps or more. A path that loses less than this costs
at most one more hold buffer at its endpoint, which the hold allowance
already holds.

The bar lets the relieved block's final cell area exceed the baseline's by
3%. Of that, 1% is the tool's own share. The other 2% is held for the
difference in repair after the tool between the two runs, which cannot be
predicted at placement and moves by whole points when timing is lost. The
cells the tool adds are grown by the later repair like any others, by the
factor 1 + g, where g is the baseline's cell-area growth from placement to
the final database. To keep their final area within 1% of the input's
cell area, the tool may add at most 1%/(1+g) of it. For example, g = 8%
gives a cap of 0.93%. The final look-ahead sees the tool's share and the
repair difference up to the end of the global route stage. Only antenna
repair adds cells after that stage, so its limit is the 3% bar less twice
the baseline's own growth after the stage (g_late), which allows the
relieved run up to twice the baseline's antenna diodes.

8.3 Trial caps and time
-----------------------

The trial caps for each kind of change are given in the following table.
They are starting values, scaled once the trial times are measured.

=============  ==================  ===========================================
Kind           Cap                 Counted
=============  ==================  ===========================================
``padding``    40                  over the run
``blockage``   20                  over the run
``gap``        10                  over the run
``macro``      2                   for each channel
``pin_swap``   200                 over the run
``buffer``     60                  over the run
=============  ==================  ===========================================

The run must fit in ``time_min``. The look-aheads run once on the input,
once on the result, and once more in each feedback round, and all are
taken to last as long as the initial one, T_LA. The cut-back (7.7) needs
at least one group of candidates, built, replayed and judged side by side,
which takes::

  T_group = T_build + T_replay + T_LA,   T_build = 2 x T_load

since a build loads the input and writes its outputs. Where the flow lets
only one detailed route run at a time, the detailed steps of candidates
judged side by side take turns, so a group of p candidates lasts up to
(p - 1) times the detailed route longer; a run configuration that takes
the detailed step on such a flow sets ``lookahead_parallel`` to 1. The trials of every
round share the caps. The trial loop therefore has::

  T_trial = time_min - T_load - (2 + rounds) x T_LA - T_out - rounds x T_replay - T_group

where T_load covers loading, the map and tracing, T_out the outputs, and
T_replay one replay of the list. With the look-ahead off, the T_LA,
T_replay and T_group terms are zero. The caps hold when::

  sum over kinds of cap x t_kind + N_spots x t_scenes <= T_trial

where t_kind is the serial time of one trial of that kind on the full
router, and t_scenes the time to time all four scenes once. The times are
measured on the reduced router and multiplied by its cell ratio,
48,000 / 6,000 = 8. Linear scaling is an upper bound, because legalization
and rerouting stay local while the timer's update grows with the fan-out
cone. The times are set from ``runs/router_small.rst``, and T_LA and T_load
from ``runs/router_relief.rst``.

With the starting figures (T_LA about 20 minutes, T_load, T_out and
T_replay about 10 minutes together, one round) T_group is about
30 minutes and T_trial about 20 minutes. The 330 trials capped over the
run, and two for each of N channels, then fit only if the average trial,
the four-scene timing of each spot included, takes at most about
1200 / (330 + 2N) seconds. With ten channels that is 3.4 s. If the
measured times do not fit, every cap is scaled down by the same factor,
except the macro cap, which stays at two. With two rounds the look-aheads
and the cut-back's group would take the whole run, so one round is the
default.

While it runs, the tool also guards the time directly. It starts no new
trial once the time left is less than the reserve::

  T_reserve = (1 + rounds) x T_LA + T_out + rounds x T_replay + T_group   (look-ahead on)
  T_reserve = T_out                                                       (look-ahead off)
  T_reserve = T_out + T_group + e x T_DS                                  (lookahead_early e above 0)

where T_LA is measured on the initial look-ahead, and T_out and each
T_replay are taken as the measured load time. With early candidates
(7.7) the rounds are zero, and the final look-ahead of the relief run's
list is judged side by side with its prefixes, whose builds are covered
by T_group. Their trees and global routes run at once, but their
detailed steps take turns on the flow's one detailed route, so the group
ends up to e detailed steps later than one list alone would. T_DS is the
initial look-ahead's detailed step, its ``detail_seconds``, and zero when
the look-ahead takes no detailed step. No group of the cut-back is
reserved beyond the early one, which takes its place; a later group
starts only while the time left allows it, as below. At full size, with
T_LA of 88 minutes, T_DS of 33, T_load of 2.5 and e = 2, the reserve is
about 164 minutes against 186 for the final look-ahead and one group
judged one after the other (T_LA - e x T_DS = 22 minutes less), and it
judges three lists instead of two. That is T_load as the run
measures it, the wall time from the start of loading to the first trial
without the initial look-ahead. With the look-ahead off no final check or
feedback round follows the trials, so only the outputs are reserved.
The reserve is taken from measured times, so on a slower machine it can
take the whole run. The 73% router's initial look-ahead counted 6,289 s of
recorded stage times on a machine about a quarter slower than the one that
set its configuration, its reserve then exceeded the 200 minutes of the
run, and the run tried nothing and handed back its input. The trial loop
therefore keeps ``trial_min`` of its own. The guard fires only once the
time left is below T_reserve and at least ``trial_min`` has passed since
the first trial started, so a run with open spots always tries changes,
and a slow run ends up to ``trial_min`` past ``time_min``. Everything after
the trials still counts from ``time_min``: a run that used its trial time
past the reserve starts the early group only while the time left holds its
look-aheads, and otherwise judges its relief list alone, and it starts a
cut-back candidate only while the time left allows it, as below.
A child run of a feedback round and the re-applied trials of a cut-back
build stop at the deadline they are handed, without ``trial_min``. With
``trial_min`` 0 the guard is the reserve alone. The report gives the run's
``seconds`` beside ``time_min`` and the trial loop's own wall time, and a
run over ``time_min`` is over the specification's limit whatever the
reason.

Once the guard has fired, no more candidates are made, because making
them takes about as long as a short trial at full size. The report
counts the candidates left untried by this guard, and each action whose
candidates were not made as one (``time_stopped``), and a spot that it
stopped says so in its reason.

Feedback round r hands its child run a deadline of the run's own end
(its start plus ``time_min``) less (rounds - r + 1) x (T_LA + T_replay)
and less T_group, which leaves this round's replay and look-ahead, those
of the later rounds and one group of the cut-back to the run. The child's
guard counts the time left to that deadline, not from its own start, and
reserves its own T_out only, since it runs without the look-ahead. The
child is started only while at least 2 x T_load is left to the deadline,
which covers its own load and that reserve. With less time left the round
is not run, and the cut-back follows (7.7).

The early group of the final check is started only while the time
left to the run's end is at least T_LA + e x T_DS, its look-aheads
without their builds and replays. The guard stops the trials at
T_reserve, but the last trial may start just above it and end after,
and the outputs, with the unfixable test, are written before the final
check, so a run that spent its trial time reaches the final check with
T_group + e x T_DS less that overrun left. A start rule of the whole
group would refuse it in every such run; the look-aheads alone refuse it
only when the time left cannot hold them, in which case the group would
run past the end by at least its detailed steps. Started at that limit,
the group runs past the end by at most its builds and replays,
3 x T_load. The deadline handed to its builds is that of a candidate,
below. A candidate of the cut-back is started only while the time left to the
run's end is at least T_group + T_out, and its build is handed the
deadline of the run's end less T_out, T_replay and T_LA, which leaves it
T_build at least. Its re-applied trials are stopped by the same guard as a
round's. Candidates started together take about one T_group side by side.
When the time left allows no further candidate, the cut-back stops: the
candidate that ranks first among those that held is adopted, and when
none held, the empty list is adopted unbuilt (7.7). ``stopped`` in the
report then says how many candidates were left unjudged, and each of them
counts once in ``time_stopped``.
