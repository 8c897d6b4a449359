=====================================================
Scratchpad ramp: the stock flow after the clock tree
=====================================================

1. Runs
=======

The scratchpad ran on the RTL of commit a371ed8 (unchanged since) with the
mission SDC of commit ea3a000, whose Gray pointer registers are bounded by
the smaller period of each mode (``doc/test_blocks.rst`` section 2.5).
Steps 1 and 5 of the ramp (section 2.14) ran as ``make scratchpad_groute
VARIANT=NAME FLOW_ARGS=SPM_LOGIC_ROWS=N`` through the global route at
placement, and on from there as ``make scratchpad_continue`` into the
variant ``NAME_baseline``. The machine was shared with the router's runs
and with testbench builds (load 7 to 14 on 15 cores), so stage times are
loose. The runs are listed in the following table.

==============  ====  =========  =====================================================
Variant         Rows  Cores      Stages
==============  ====  =========  =====================================================
r115            115   6          synthesis to the global route at placement
r115_baseline   115   6          clock tree, then the global route of the route stage
r104            104   4          synthesis to the global route at placement
r104_baseline   104   4          clock tree, then the global route of the route stage
r115_allow      115   8          r115's tree, then the route stage with
                                 ``-allow_congestion`` added to ``GLOBAL_ROUTE_ARGS``
==============  ====  =========  =====================================================

2. Results
==========

The floorplan stage's estimate equals section 2.14's (860,493.7 um2 of
final cells, 70.6% and 78.0% of the band), so the SDC change moved no
cell. The placement and routes gave the figures of the following table.
Overflow is the global router's total, in tracks.

==============  ===========  =======  ============  ===============================
Variant         Fill, est.   Place    Overflow at   Route stage's global route
                after place           placement
==============  ===========  =======  ============  ===============================
r115            66.9%        501 s    116           stopped with 845 (GRT-0116)
                                                    after 83 min
r104            73.1%        643 s    2,192         stopped by hand after 160 min,
                                                    in its sixth round
r115_allow      66.9%        (r115)   (r115)        stopped by hand after 85 min,
                                                    in its fifth round
==============  ===========  =======  ============  ===============================

The route stage's global route of r115 ended as follows::

    Metal2          158814         88676           55.84%             0 /  1 / 185
    Metal3          279829        193144           69.02%             3 /  1 / 178
    Metal4          393059        129365           32.91%             0 /  2 / 364
    Metal5          473048        241751           51.10%             2 /  0 / 118
    Total          1304750        652936           50.04%             5 /  4 / 845
    [ERROR GRT-0116] Global routing finished with congestion.

The router ran its 30 extra iterations six times, disabling the
non-default rule of five clock nets between the rounds, before it gave
up. Of the 820 congested GCells in ``congestion.rpt``, 652 have a
capacity of 0: wires laid over a bank on a layer that the bank blocks.
They lie in the two stacks (y from 150 to 300 um and from 700 to 850 um),
over the inner banks next to their pin edges and in the horizontal
channels, and most between x = 1,000 and 1,600 um, around the inner
channel of the middle two columns. The band itself holds few
(``runs/scratchpad_r115_grt_overflow.png``, congested GCells red over
the banks in grey with their pin edges). The nets named there are mostly
``bank_rdata`` and the banks' ``dout`` buses with their buffers.

3. Cause
========

Adding band rows does not reach this congestion, since the stacks and
channels are the same at every step (section 2.10). The channels were
sized by the rule of section 2.9, one track for each pin on the layers
along the channel at the global router's adjusted capacity, and the route
after the tree needs more than that near the middle columns, where the
read data of the outer banks and the arbiters' buses meet. The layer
adjustment of section 2.13 (Metal2 at 35% and Metal3 at 50% of their
tracks) leaves the global router less room than the detailed router has.
r115_allow was to let the route stage go on past the overflow, to see
whether the detailed router closes it. Its global route ran as slowly as
r115's, and it and r104 were stopped by hand before the router's layout
reached its detailed route: a scratchpad route has no measured peak on
this machine, so it would have run alone and held both of the router's.

4. What was not done
====================

No step reached a detailed route, so the ramp has no freeze, baseline,
no-edit run, thresholds, relief run or tracing score. The channel widths
and the layer adjustment were not changed, since either changes the
floorplan or the kit settings that sections 2.8 to 2.14 derive and
freeze before the ramp.

5. Cause of the overflow
========================

The router's own grid (capacity and usage of every GCell and layer, kept
in the database) was read back with ``runs/grid_usage.tcl`` from the
placement of r115 (``3_6_groute.odb``, since ``3_place.odb`` holds no
grid) and from the failed database of the route stage
(``5_1_grt-failed.odb``). A second global route of the same database with
every signal net but one removed (``GRID_EMPTY=1``) gave the capacity that
each GCell keeps after the blockages and the layer adjustment.
``runs/grid_regions.py`` sorts the GCells into regions by the banks'
placement. The route stage's overflow of 845 lies as the following table
shows. The band counts its halo rows.

======================  ======  ======  ======  ======  =====
Region                  Metal2  Metal3  Metal4  Metal5  Total
======================  ======  ======  ======  ======  =====
inner banks, inside     145     129     274     0       548
inner banks, pin row    14      13      27      4       58
outer banks             0       3       3       1       7
vertical channels       11      1       12      0       24
horizontal channels     7       7       12      8       34
band                    8       25      36      105     174
======================  ======  ======  ======  ======  =====

``runs/grid_regions.py`` gives this table exactly from the dumps of
``5_1_grt-failed.odb``.

Over a bank the router leaves no capacity on any layer. The bank's LEF
blocks Metal3 whole and Metal4, with its supply pins, nearly whole, and
the router extends a macro's obstructions to the routing layers at either
end of the range: Metal2 takes those of Metal3, and Metal5, the top
routing layer, those of Metal4. The Metal5 room between the bank grid's
stripes, which section 2.9 set aside, does not exist for the router. The
652 GCells of capacity 0 in ``congestion.rpt`` are therefore not pin
access: 547 of them lie inside the inner banks, more than one GCell from
the pin edge, on the routes of 44 nets that cross a bank, and 56 are the
pin-row GCells. The crossings cluster over banks 5 and 9 at x = 950 to
1,200 um and over banks 6 and 10 at x = 1,450 to 1,550 um, and the nets
are mostly the read data of outer banks 1, 2 and 13
(``g_bank[1].u_bank.u_sram.g_256x48.dout[10]`` to ``[17]`` and ``[35]``)
with their buffers. No standard cell stood outside the band. These counts
from ``congestion.rpt`` and the netlist were read with scripts that were
not kept.

The channels that those nets left were full. At the height of the inner
banks the router granted the following tracks across each vertical
channel, against the rule's 258 for an inner channel. The edge channels
reach into the die's margin, where Metal2 and Metal4 are free.

==============  =========  ==========  ===================  ===================
Channel         Width      Capacity    Used at placement    Used after the tree
==============  =========  ==========  ===================  ===================
west edge       54.24 um   166         157                  160
inner, first    103.36 um  238         225                  232
inner, middle   103.36 um  236         192                  189
inner, last     103.36 um  239         224                  234
east edge       54.40 um   168         142                  147
==============  =========  ==========  ===================  ===================

``runs/grid_regions.py`` gives these figures exactly for the middle GCell
row of the lower inner banks (y = 239.2 um), from ``3_6_groute.odb`` at
placement and ``5_1_grt-failed.odb`` after the tree, each against its own
empty route.

The rule of section 2.9 took 2.500 vertical tracks per um, but the router
rounds each GCell's adjusted count down (Metal2 5 of 15, Metal4 12 of 15,
so 17 per 7.20 um GCell or 2.361 per um), and the GCells that straddle a
bank edge keep only a few tracks. An inner channel of 103.36 um held 236
to 239 tracks for its 257 pins. The tree and its repair added the last few
per cent (the route stage stopped in its global route, before its own
repair), and the router, whose maze search stays near each net's box, took
the read data of pins in the middle of an outer bank straight across the
inner bank instead of several hundred um round through another channel.
The horizontal channels had 119 to 134 tracks for the rule's 135 and
carried at most 114, in 15 columns read with a script that was not kept.

Most of the band's own 174 sit at x = 1,300 to 1,550 um, where the
crossbar's buses cross the middle of the band. 1,177 nets had pins on both
sides of x = 1,350 um. The seven GCell columns there that hold the centre
line of a TopMetal1 strap, whose via stacks take about two Metal5 tracks
in every GCell, had 1,224 to 1,257 horizontal tracks over the band's
height and used 94.5% to 99.5% of them. ``runs/grid_regions.py`` gives
both figures from ``5_1_grt-failed.odb``, with 1,350 um as its cut. This
part did not depend on the channels and was left to the runs.

6. Fix
======

The channels are now sized in whole GCells at the capacity that the router
grants after its rounding, 17 tracks in a vertical GCell and 22 in a
horizontal one, with one GCell more than the pins need, since the GCell
grid's phase against a channel is arbitrary (section 2.9). The inner
channels grow from 103.20 to 122.40 um, the edge channels from 54.24 to
64.80 um and the horizontal channels from 42.00 to 57.60 um (61.06 um on
the row grid), so the core is 2,883.36 um wide and each stack takes 80
rows. The layer adjustment of section 2.13 is kept. The band's rows for
each fill were recomputed (section 2.14), and step 1 is now 112 rows at
70.5%.

7. Runs after the fix
=====================

The runs used the flow of commit 9677985 (``NUM_CORES=4`` at low priority,
beside the router's runs), from synthesis through the route stage's global
route with ``flow/stage.py --stages seed,cts,grt``. r115w keeps r115's
band of 115 rows (68.7%), so that only the channels differ. r112w is the
new step 1 (70.5%), r116w the first step below the window (68.1%), and
r127w (62.2%) was run beside r115w in case the band's middle still
overflowed. The figures are given in the following table, overflow per
layer as Metal2 / Metal3 / Metal4 / Metal5.

==========  ====  =================  ===================  =================  ===========================
Variant     Rows  Overflow at        Route stage's        Times, s: place,   Peak, MB: place, groute,
                  placement          global route         groute, cts, grt   cts, grt
==========  ====  =================  ===================  =================  ===========================
r115        115   1 / 34 / 27 / 54   185 / 178 / 364 /    501, 1,064, 144,   757, 1,004, 675, 1,128
                  (116)              118 (845), GRT-0116  4,982
r112w       112   6 / 23 / 6 / 60    6 / 34 / 6 / 77      590, 1,216, 180,   755, 1,001, 674, 1,127
                  (95)               (123), GRT-0116      3,095
r115w       115   0 / 0 / 0 / 0      0 / 0 / 0 / 0        689, 761, 177,     773, 993, 669, 1,406
                                                          1,953
r116w       116   0 / 0 / 0 / 0      0 / 0 / 0 / 0        557, 732, 171,     770, 997, 679, 1,395
                                                          1,436
r127w       127   0 / 0 / 0 / 0      0 / 0 / 0 / 0        674, 599, 185,     771, 994, 681, 1,371
                                                          773
==========  ====  =================  ===================  =================  ===========================

The overflow figures are the router's reports in the stage logs. The
grids that ``runs/grid_usage.tcl`` reads back from the databases of r115,
r112w, r115w and r116w give the same figures, except r115 at placement,
whose stored grid holds 26 tracks on Metal4 (115 in all).

r115w's route stage finished its first global route clean after 30 extra
iterations (9 min), and the incremental routes after ``repair_design``
(656 s) and ``repair_timing`` stayed clean. The stage's metrics give a
setup WNS of +0.040 ns and a hold WNS of +0.019 ns after 44 hold buffers,
and 97 nets still over the antenna ratio after 895 diodes (r116w: +0.185
ns, +0.027 ns, 7 hold buffers, 90 nets). At the height of the inner banks
r115w's first and last inner channels used 241 to 249 of 282 and 285
tracks, the middle one 218 and 222 of 284, and the edge channels 134 to
143 of 185 and 194. The band's middle stayed full: the strap columns at x
= 1,389.6 and 1,540.8 um used 1,227 of 1,227 and 1,228 of 1,233 horizontal
tracks (``runs/scratchpad_r115w_grt_full.png``, GCells whose horizontal or
vertical use reaches the router's capacity red, those of fewer than 10
tracks left out). Of the 1,115 nets with pins on both sides of the middle
of r115w's placement (x = 1,459.0 um), 304 are ``bank_rdata`` nets and 664
are driven by the placement's repair buffers. ``runs/grid_regions.py``
gives the channels and strap columns from the route stage's
``5_1_grt.odb`` and the nets from ``3_6_groute.odb``.

r112w, three rows fewer, overflowed at placement already, and its route
stage stopped after three rounds of 30 extra iterations (51 min) with an
overflow of 123: 101 in the band, most at x = 1,300 to 1,600 um, and 22 on
the inner banks' ends beside the channels. Its strap columns at x =
1,540.8 and 1,389.6 um had 1,199 and 1,191 horizontal tracks and used
1,212 and 1,198, and its first and last inner channels 260 to 264 of 282
and 285, the middle one 204 and 176 of 284 (``runs/grid_regions.py`` on
its ``5_1_grt-failed.odb``). The channels hold at every step, and what
sets the first step is now the band's middle. Section 2.10 therefore adds
steps below the window when the first step stops in the route stage's
global route, and the ramp starts at r116w's 116 rows (section 2.14).

8. What was not run
===================

The variants of section 7 ran only through the route stage's global
route. The timing of section 2.12 was not placed again on the wider core.

9. Detailed route at 116 rows
=============================

r116 ran again in the kept build folder on 6c49198 (the scratchpad's
sources and flow of 5258748), from synthesis through the final stage,
beside the router's runs, at low priority. Its detailed route ran alone,
since the design had no measured peak. The stages are given in the
following table.

==========  ===========  =========  =============================================
Stage       Time         Peak       Result
==========  ===========  =========  =============================================
place       1,890 s      771 MB     stock placement
groute      1,700 s      1,002 MB   0 overflow
cts         325 s        679 MB     no setup violation, 1,188 hold buffers
grt         3,753 s      1,401 MB   0 overflow, no setup violation, 7 hold
                                    buffers
droute      6,764 s      4,695 MB   0 violations, 7 nets over the antenna ratio
final       660 s        1,698 MB   setup WNS -3.23 ns, TNS -57.13 ns (slow)
==========  ===========  =========  =============================================

The detailed route fell from 15,286 violations to none in five passes.
Its antenna repair then ran five rounds of diodes and reroutes, and the
nets over the ratio fell from 120 to 31, 16, 10 and 7, where the round
limit stopped it. The route stage's repair had found no setup violation
with global-route parasitics, but the final stage's extracted timing
misses by 3.23 ns in the bank clock. On its worst path a ``sg13g2_nand2_1``
in a port's head-tag logic drives 0.79 pF, with a slew of 7.43 ns and a
delay of 4.99 ns. Why the routed net differs so much from its global
route was not read.

Sign-off (``--only timing,layout,logic,decks``) was started on the final
database at the end of the session. The checks that had ended when it
was read are given below. Size, placement, structure, grid, parasitics,
corners, macros, equivalence, constraints, exceptions, SDC, RTL,
routing and LVS passed.
The following failed.

- Antenna: the 7 nets, the worst at a macro's ``A_DIN[24]`` on Metal3
  (ratio 324.65, at most 200).
- Electrical: 401 pins over their capacitance limit at the slow corner
  (the worst a placement buffer at 1,261 fF against 600) and 377 over
  the slew limit (the worst 8.59 ns against 2.51 ns, on the net of the
  worst setup path).
- Slack: setup -4.459 ns at the slow corner (57 endpoints in the func
  mode), recovery -0.575 ns on the port FIFOs' pointer synchronizers
  from the port reset, and hold -0.021 to -0.062 ns at an input of the
  request FIFO.
- Crossings: two synchronizer entries of the limits match no crossing
  by name (the response FIFO's Gray pointers and the binary pointers).
- Clocks: a slew of 1,369.5 ps at the clock pin of the bank-up
  synchronizer, against 150 ps.

DRC, power and IR drop had not ended when the run was stopped for the
end of the session, so it wrote no report. The figures above were read
from its log, and their causes were not read.

The final placement is shown below, drawn with ``runs/picture.tcl`` and
``runs/picture.py`` (``runs/scratchpad_r116_final.png``, SRAMs grey with
their pin edges yellow, cells blue).

.. image:: scratchpad_r116_final.png


10. Causes of the 116-row sign-off failures
===========================================

The failures of section 9 were read on r116's stored databases with
OpenROAD probes (``5_1_grt.odb`` with global-route parasitics,
``6_final.odb`` with the final stage's SPEF) and with sign-off's own
reports. No probe ran a detailed route. The causes found are given in the
following table.

==================  ==============================================  ==================================
Failure             Cause read                                      Mend
==================  ==============================================  ==================================
capacitance, slew   333 of the 401 capacitance failures are         cell rows in front of the outer
at SRAM pins        outer-bank ``A_DOUT`` pins (64 fF limit), and   banks (4 rows a stack), off for
                    175 of the 176 SRAM input slew failures are on  global placement and back for
                    outer banks. Their pin edges face the stack     placement repair
                    channel, which held no rows, so the first
                    buffer stood in the logic band, 0.4 to 2.7 mm
                    of wire away.
capacitance, slew   Global routes detour: the median of the         a table fitted to the extraction
and setup at cells  flagged nets is 1.56 times its bounding box     (``flow/spm_top/layer_rc.tcl``),
                    and 146 exceed 2 times. The platform's Metal5   20% capacitance and slew margins,
                    capacitance, 0.086 fF/um, is 41% of the 0.208   and a repair after the route
                    fF/um fitted to the extraction on 970 nets, so  stage's last reroute
                    nets mostly on Metal5 were estimated at 55% of  (``flow/post_grt.tcl``)
                    their load. The route stage repairs before its
                    incremental routes and antenna repair, and
                    ended with 157 capacitance and 36 slew
                    failures by its own estimate, none repaired.
                    The worst path's ``_61120_`` spans 715 um and
                    was routed 4,442 um, 3,521 um on Metal5 (0.43
                    pF estimated, 0.79 pF extracted).
recovery            ``u_port_reset.q`` feeds four levels of         the same repair after the last
                    placement buffers to 300 reset pins. Its net    reroute
                    spans 1,666 um, routed 5,026 um: 533 fF
                    estimated, 992 fF extracted.
hold, func mode     The old table hid a miss of -0.01 to -0.03 ns   the fitted table
                    at the fast corner.
hold, slow mode     The flow does not time this mode. ``clk_slow``  ``clk_slow's`` input buffer takes
                    kept a ``sg13g2_buf_1`` at its port, driving    the root buffer's cell
                    432 fF with 1.68 to 1.85 ns, and an input's     (``MODE_CLOCK_PORTS``), and the
                    hold check gets no credit for the clock path    last repair keeps 0.08 ns of hold
                    it shares with the capture register, so that    (``GRT_HOLD_SLACK_MARGIN``)
                    buffer's 5% derates cost 0.18 ns.
clock pin slew,     The tree builder hung both bank-up              a register clock pin more than two
output setup        synchronizer flops on a level-six net, 1.2 and  buffer distances from its driver
                    0.94 mm from its buffer, routed 4,148 um.       moves to the nearest leaf with
                    Sign-off judges clock pin slew at the typical   room
                    corner only, hence one corner. The late clock   (``flow/spm_top/post_cts.tcl``)
                    also cost ``req_ready[2]`` its output budget.
antenna             All 90 nets left after the route stage and all  the same cell rows, where diodes
                    7 after the detailed route are outer-bank       can stand beside the pins
                    inputs. Their diodes stood about 180 um of
                    wire away in the band, past the net's hop to
                    an upper layer.
crossings           The response FIFO's ``wr_full`` is              the limits name the registers that
                    unconnected, so synthesis removes its read      the netlist has
                    pointer's synchronizer, and the top Gray bit
                    merges with ``bin_q`` only in the request
                    write pointer.
power, IR drop      ``designs/spm_top.json`` named no bench.        the bench, and a workload with a
                                                                    steady 10 ns bank clock
==================  ==============================================  ==================================

The probes gave the following figures for each mend on r116's databases.

- The fitted table on the route stage's database shows setup at -4.34 ns,
  372 capacitance and 372 slew failures (+0.11 ns, 157 and 36 with the
  platform's table), close to sign-off's figures.
- The repair after the last reroute, run on that database, gave setup
  +0.02 ns, hold +0.07 ns, recovery +1.77 ns, ``req_ready[2]`` +0.32 ns,
  and 233 capacitance and 14 slew failures, all at outer-bank SRAM pins.
- The clock pin move moved 4 pins, and the synchronizers' clock slew fell
  from 0.47 and 0.29 ns to 0.07 and 0.08 ns.
- ``clk_slow``'s slew at the clock mux fell from 1.98 to 0.73 ns.
- Two rows of diode sites beside the outer banks' pin edges, added to a
  copy of ``4_cts.odb`` with global routing and five rounds of
  ``repair_antennas``, gave no net over the ratio after the second round,
  against 95 after the fourth without them. That probe skipped the
  repairs, and its rows were not the ones the flow now keeps.
- With the corrected limits, sign-off's crossing check passed 10 of 10 on
  r116. Power and IR drop then ran on r116 and passed, 88.78 mW and a
  static drop of 2.53 mV (0.21%).

The cell rows were not probed: they change the placement, which only a
new layout shows.

11. 116 rows with the mends: stopped in the route stage's global route
=======================================================================

r116c ran the mends of section 10 on 0b05407 (the cell rows, the fitted
table and margins, the clock pin move, the mode clock sizing and the
repair after the last reroute), at 116 rows, from synthesis, in the kept
build folder beside the router's runs. An earlier start on 59a2257 was
stopped in its route stage after its tree stage had moved a repair buffer
on a clock net and a register to leaves 744 and 463 um away; 0b05407
moves registers only, to leaves within two buffer distances. The stages
are given in the following table.

========  =============  ====================================================
Stage     Time           Result
========  =============  ====================================================
place     1,237 s        8 channel rows back for repair, 433 buffers in 289
                         nets, fill 59.9% of all rows
groute    341 s          0 overflow after 5 extra iterations, 4,425,667 um
                         (r116: 25 iterations, 5,201,596 um)
cts       244 s          2 clock pins moved (313.6 and 351.4 um from their
                         driver, to leaves 147.4 and 127.1 um away), one left
                         with no leaf near, ``clk_slow``'s input buffer made
                         ``sg13g2_buf_16``, 1,335 hold buffers (r116: 1,188)
grt       1,169 s        stopped: 2 GCells over after 30 extra iterations,
                         5,240,145 um
========  =============  ====================================================

After placement 1,207 cells (200 of them buffers, 9,879.4 um2) stand in
the channel rows. The two GCells over are in the band, at x = 2,484 to
2,520 um and y = 367 to 374 um, on port 2's FIFO logic, one horizontal
(21 of 20) and one vertical (18 of 17); the band's middle, where r116 was
full, is not among them. The picture below shows them red on the stage's
failed database (``runs/scratchpad_r116c_grt.png``, SRAMs grey with
their pin edges yellow, cells blue).

.. image:: scratchpad_r116c_grt.png

Since the first step now stops in the route stage's global route,
``doc/test_blocks.rst`` section 2.10 adds a step below it at the same
spacing: 120 rows (an estimated fill of 65.8%), r120c, started on the
same commit. Its results are not in this record.

12. 120 rows with the mends: routed and signed off
==================================================

r120c ran the same commit (0b05407) at 120 rows from synthesis, in the
kept build folder. Its detailed route was started again with 12 threads
instead of 6 after 12 minutes, from the stamped route stage. The stages
are given in the following table.

========  =============  ====================================================
Stage     Time           Result
========  =============  ====================================================
place     1,276 s        fill 58.3% of all rows after detailed placement
groute    414 s          0 overflow after 6 extra iterations, 4,368,211 um
cts       272 s          4 clock pins moved (200.6 to 307.0 um from their
                         driver, to leaves 38.7 to 130.9 um away), 1,369
                         hold buffers
grt       1,216 s        0 overflow after 11 extra iterations, 4,630,075 um;
                         antenna 336 to 0 in two rounds; the last repair
                         left 0 capacitance and 1 slew failure, setup -0.01
                         ns and hold +0.07 ns by the fitted estimate
droute    2,091 s        0 violations after 5 passes, then 18 nets over the
                         antenna ratio to 0 in its repair; peak 4.5 GB
final     362 s          setup WNS +0.325 ns, hold WNS -0.069 ns, no
                         capacitance or slew failure
========  =============  ====================================================

Sign-off ran on the final database in a fresh process with ``--only
timing,layout,logic,decks``. Antenna, crossings (10 of 10), clocks,
power, IR drop, routing, LVS, RTL, equivalence, parasitics and the other
layout checks passed, and setup passed in every mode and corner. The
following failed.

- Electrical: one pin over each limit at the slow corner, an outer
  bank's ``A_DIN[7]`` at a slew of 0.6009 ns (at most 0.5952) and an
  outer bank's ``A_DOUT[21]`` at 67.07 fF (at most 64), against 377 and
  401 pins on r116.
- Hold, in both modes: -0.058 ns at the slow corner on 7 endpoints,
  -0.015 ns typical and -0.020 ns fast, all at SRAM ``A_DIN`` pins fed
  from a bank's ``code_q`` registers. On the worst path the SRAM's hold
  time at the slow corner is 0.961 ns, at a clock pin slew of 0.164 ns
  from a leaf buffer driving 241 fF to four loads, and the register's
  path already holds a delay cell.

DRC ran with the kit's deck for 92 minutes and had not ended when it was
stopped at the end of the session, so sign-off wrote no report, and the
figures above were read from its log.

The routed placement before fill is shown below, drawn from
``5_2_route.odb`` (``runs/scratchpad_r120c_final.png``, SRAMs grey with
their pin edges yellow, cells blue; the channel rows are the lines of
cells beside the outer banks' pin edges).

.. image:: scratchpad_r120c_final.png

13. 120 rows with each bank on a clock buffer of its own
========================================================

On r120c's worst hold path the bank's clock came from a leaf of the
tree builder's macro tree that drove four banks (241 fF), 125 ps after
the register that feeds it, and the bank's hold time at the slow corner
is 0.961 ns. The router's hookup (``flow/pre_cts.tcl`` and
``flow/post_cts.tcl``) takes each bank's clock pin off before the tree
and clocks it on a buffer of its own, two levels above the nearest
register leaf. The scratchpad's ``flow/spm_top/pre_cts.tcl`` keeps the
banks' tied-off BIST clock pins on their nets, since the shared hookup
stopped on their tie net at its first start. r120s ran this on d444cad
from r120c's placement, in the kept build folder. The stages are given
in the following table.

========  =============  ====================================================
Stage     Time           Result
========  =============  ====================================================
cts       193 s          16 bank clock pins on buffers of their own, 20 to
                         260 um from the nearest leaf; 1,040 hold buffers
                         (r120c: 1,369)
grt       1,070 s        0 overflow after 7 extra iterations, no antenna
                         net left; the last repair left no capacitance or
                         slew failure, setup -0.17 ns and hold +0.07 ns by
                         the fitted estimate
droute    1,571 s        0 violations after 7 passes, then 403 to 0 in the
                         antenna repair's rounds, no net over the ratio;
                         peak 4.4 GB
final     326 s          setup WNS +0.212 ns, hold WNS -0.013 ns, no
                         capacitance or slew failure
========  =============  ====================================================

Sign-off ran on the final database with ``--only timing`` in a fresh
process. Seven checks passed: slack (42 of 42 items, setup and hold in
both modes and every corner), corners, parasitics, clocks, constraints,
exceptions and SDC. Electrical failed on two SRAM input pins
over the slew limit at the slow corner: ``A_DIN[38]`` of an outer bank at
0.6094 ns and ``A_REN`` of another at 0.598 ns (at most 0.5952 ns), with
no pin over its capacitance limit. The layout, logic and deck checks were
not run on r120s.

14. 120 rows with the bank pins mended
======================================

r120s left two SRAM inputs over the 0.5952 ns slew limit at the slow
corner. Its global-route estimate was read beside the extraction for all
1,459 bank inputs with a slew above 50 ps: the extracted slew was 0.91 of
the estimate at the median, 1.24 at the 99th percentile and 1.34 at worst.
The worst were ``sg13g2_buf_2`` cells driving 513 and 525 um of the dense
bundles into the banks, one of them detoured by 180 um in the detailed
route, and the 20% slew margin of ``repair_design`` had left up to 0.503
ns on those pins. The route stage's repair after the last reroute now
sizes each bank input's driver up the buffer ladder until the estimate is
at most 0.428 ns, 0.72 of the limit. The first try did this after a fresh
estimate and stopped the next repair with EST-0104, and the sizing alone
took the worst bank input's hold slack from +0.080 to +0.013 ns, so the
sizing now runs between ``repair_design`` and ``repair_timing`` in
``flow/spm_top/post_grt.tcl``, which holds the whole repair (b3b3bf6).

r120t ran with the route stage of b3b3bf6 from r120c's placement, in the
kept build folder, beside the router's relief run and the drop's route
stages (load 25 to 46 on 15 cores). The stages are given in the following
table.

========  =============  ====================================================
Stage     Time           Result
========  =============  ====================================================
cts       156 s          1,040 hold buffers, as r120s
grt       1,333 s        78 driver steps, no bank input over 0.428 ns after
                         the repair; setup -0.17 ns and hold +0.074 ns by
                         the estimate; antenna 355 to 0
droute    3,422 s        0 violations, antenna 0; peak 3.8 GB
final     323 s          setup +0.249 ns, hold +0.005 ns, no slew or
                         capacitance failure
========  =============  ====================================================

Sign-off ran the timing, layout, logic and deck checks in a fresh process
(``--only timing,layout,logic,decks``), the kit's extra DRC rules left out
as a release of over 10,000 cells leaves them (``signoff/spm_top.toml``).
Twenty-one checks passed, DRC and LVS among them, with slack passing in
both modes and every corner (setup +0.091 ns, hold +0.017 ns), no SRAM
input over its slew limit, crossings 10 of 10, power 87.7 mW and IR drop.
Electrical failed on one pin: ``A_DOUT[15]`` of ``g_bank[12]`` drove
64.6 fF at the slow corner against the SRAM's 64 fF limit. That load was
estimated at 47.0 fF in the route stage, and over the 617 bank outputs
with a load above 5 fF the extracted load was 0.96 of the estimate at the
median, 1.39 at the 99th percentile and 1.48 at worst. Each bank output
whose estimated load is over 42.9 fF (0.67 of the limit) now gets a
buffer at its pin before the input sizing (c297f5b). On r120t's global
routes this buffered 35 outputs and left no bank output over 42.8 fF.

The placement of r120t after the detailed route is shown below
(``runs/scratchpad_r120t_final.png``, banks grey with their pin edges
yellow, cells blue).

.. image:: scratchpad_r120t_final.png

15. 120 rows with the bank outputs buffered
===========================================

r120u ran with the route stage of c297f5b from r120c's placement, beside
the router's relief run. The stages are given in the following table.

========  =============  ====================================================
Stage     Time           Result
========  =============  ====================================================
cts       198 s          1,040 hold buffers, as r120s
grt       1,078 s        35 bank outputs buffered, 78 driver steps; after the
                         last reroute one bank input at just over 0.428 ns;
                         hold repaired from -0.040 to +0.074 ns by the
                         estimate, the last worst being a register
droute    2,196 s        0 violations, antenna 0; peak 4.2 GB
final     285 s          setup +0.231 ns, hold -0.017 ns, no slew or
                         capacitance failure
========  =============  ====================================================

Sign-off ran the same checks as on r120t. Twenty-one passed, electrical
among them with no SRAM pin over its slew or capacitance limit, and DRC,
LVS, crossings, power (87.8 mW) and IR drop. Slack failed on one hold
path in both modes at the slow corner: ``A_DIN[23]`` of ``g_bank[0]``
missed by 2.7 ps against the SRAM's hold time of 0.921 ns there. The
path runs from the bank's own register through one delay cell and a
``sg13g2_buf_8`` that the sizing had stepped up, and the bank's clock
comes from a tree buffer that drove 249 fF at sign-off. The repair's
last row, +0.074 ns, was read as that of the bank inputs, and the margin
of the repair after the last reroute was raised from 0.08 to 0.12 ns
(a8c65a7). That row was a register's (section 16).

The placement of r120u after the detailed route is shown below
(``runs/scratchpad_r120u_final.png``).

.. image:: scratchpad_r120u_final.png

16. 120 rows with a hold margin of 0.12 ns
==========================================

r120v ran with the route stage of a8c65a7 from r120c's placement. Its
repair after the last reroute found 451 endpoints under 0.12 ns, grew the
area by 0.3% against 0.1% on r120u, and its worst row stayed at +0.074 ns
on a register. The detailed route took 2,213 s and ended with 0
violations and no antenna net, and the final stage gave setup +0.200 ns
and hold -0.017 ns.

Sign-off, with the same checks, failed slack on the same path as r120u,
``A_DIN[23]`` of ``g_bank[0]``, by 2.1 ps at the slow corner in both
modes, and every other check of r120u passed again. The route stage's
estimate had put that path at +0.194 ns, so the margin never reached it.
The path's figures are given in the following table.

==============================  ==============  ==============
Figure at the slow corner       Estimate        Sign-off
==============================  ==============  ==============
Data slew at the bank pin       0.331 ns        0.194 ns
Clock slew at ``A_CLK``         0.043 ns        0.041 ns
SRAM hold time                  0.793 ns        0.919 ns
Clock reconvergence credit      0.181 ns        0.150 ns
Hold slack                      +0.194 ns       -0.002 ns
==============================  ==============  ==============

The estimate overstates the slew of this 128 fF net, and the SRAM's hold
time grows as the data slew sharpens, by 0.126 ns here. The sizing of
the bank input drivers sharpens those slews on purpose. The margin was
set back to 0.08 ns (46ea95f), and the cause is open (known issue 93).

