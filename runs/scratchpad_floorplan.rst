==========================================
Scratchpad floorplan and first ramp steps
==========================================

1. Runs
=======

The scratchpad's flow of ``doc/test_blocks.rst`` sections 2.8 to 2.14 ran
on the RTL of commit 43dbfb0 and the flow, constraints and floorplan check
of the commits that add them. Each step ran as ``make scratchpad_groute
VARIANT=NAME FLOW_ARGS=SPM_LOGIC_ROWS=N``, through the global route at
placement, and none went further. The machine had 15 cores shared with
other flows (load 17 to 31), step 1 ran with ``NUM_CORES=6`` alone and
steps 2 to 4 with ``NUM_CORES=2`` side by side, so stage times are loose.
The runs are listed in the following table.

==========  ====  ==========  ======================================================
Variant     Rows  Clocks, ns  Purpose
==========  ====  ==========  ======================================================
dev         105   4, 6, 8     trial of the flow scripts, RTL copied from its source
                              before it landed (equal to 43dbfb0), banks placed by
                              ``place_macro``
dev_cont    105   4, 6, 8     clock tree stage on dev's placement, stopped
base        112   4, 6, 8     step 1 with the first clocks, its results since
                              overwritten
base        112   6, 10, 12   step 1
step2       109   6, 10, 12   step 2
step3       106   6, 10, 12   step 3
step4       103   6, 10, 12   step 4
rows82      82    6, 10, 12   floorplan one row below step 13, to fail the check
rows83      83    4, 6, 8     the same with the first clocks
rows84      84    4, 6, 8     floorplan only, to compare the cell area
hier        n/a   6, 10, 12   ``make scratchpad_hier``, synthesis only
==========  ====  ==========  ======================================================

2. Synthesis
============

The flat synthesis (``ABC_AREA = 1``, slang front end) gave 43,331 cells
with the sixteen banks, 1,770,958 um2 of which 1,133,598 um2 is banks,
6,404 flops and 10,608 buffers. ABC's area script gave the same netlist at
targets of 4.0 ns and 6.0 ns. A trial with ``ABC_AREA = 0`` gave 32,672
cells and 1,750,977 um2 and was not taken further. The specification's
estimate was 21,550 cells after synthesis and about 25,000 placed, so the
block comes out about 1.7 times larger than planned. The floorplan stage
added 2,032 low and 6,123 high tie cells (one for each tied bank pin, and
one for the reset pin of each flop that has no reset), and the placement's
repair brought step 1 to 47,977 instances. Sign-off's size check passes
(``signoff run signoff/spm_top.toml --only size``, 43,315 synthesis
cells). The hierarchical synthesis (``make scratchpad_hier``) gave 47,770
cells and 1,821,639 um2 in 127 modules, as ground truth for tracing.

3. Floorplan and the row check
==============================

The cells to place came out at 696,597.1 um2 at every step, since the
floorplan stage sees no placement, and at 697,061.6 um2 with the first
clocks (steps rows83 and rows84 agree with step 1). ORFS reported 1,830,196
um2 of cells and banks at the floorplan and 66% utilization at step 1.
Every bank stood at its planned corner, and every bank's supply pins
received vias from the Metal5 stripes (104 on ``VDD!``, 156 to 208 on
``VDDARRAY!`` and 312 on ``VSS!``), and ``check_power_grid`` passed on
VDD and VSS on step 1's placement. The row check stopped the step below
the window, as its lines show::

    rows82  fill final, estimate           96.2 %
            Error: pdn.tcl, 9 check_rows.tcl: estimated final cell area 835916.6 um2
            exceeds 95% of the free rows (869326.2 um2)
    rows83  Error: pdn.tcl, 9 check_rows.tcl: estimated final cell area 836474.0 um2
            exceeds 95% of the free rows (879927.8 um2)

``tests/unit/floorplan_check.test`` fails the check on two overlapping
macros (IHP and ASAP7) and on a step with too few rows, and its first,
second and fifth tests fail on the check without the overlap rule.

4. Placement and global route by step
=====================================

The figures of the four steps are given in the following table, from
``3_5_row_fill.rpt``, the ORFS logs and ``3_6_groute_figures.txt`` (ideal
clocks, global-route parasitics before any repair at route, func mode,
times in ns although the file labels them ps).

==============================  ===========  ===========  ===========  ===========
Figure                          step 1       step 2       step 3       step 4
==============================  ===========  ===========  ===========  ===========
Band rows                       112          109          106          103
Fill at floorplan, estimate     70.4%        72.3%        74.4%        76.6%
ORFS utilization, floorplan     66%          67%          67%          68%
Placement density (LB addon)    0.614        0.632        0.641        0.659
Cells placed, um2               673,209.5    671,868.7    661,702.6    669,136.2
Fill after placement, estimate  68.0%        69.8%        70.7%        73.5%
ORFS utilization, placed        65%          66%          66%          67%
Instances                       47,977       47,936       47,639       47,724
HPWL after detailed placement   3.168 m      3.181 m      3.110 m      3.108 m
Global route wirelength         5.616 m      5.736 m      5.636 m      5.864 m
Overflow, Metal2 / 3 / 4 / 5    37 / 190 /   91 / 256 /   590 / 187 /  1,370 / 496
                                65 / 192     100 / 235    1,406 / 174  / 840 / 327
Overflow, total                 484          682          2,357        3,033
Setup WNS / TNS, slow           -6.5 /       -4.3 /       -2.7 /       -9.3 /
                                -2,325       -3,801       -1,969       -3,411
Hold WNS, fast                  -0.3         -0.3         -0.3         -0.3
Place / global route stage, s   347 / 784    388 / 1,165  380 / 1,134  367 / 1,233
Peak memory, place / route, MB  777 / 1,022  773 / 1,015  765 / 1,010  776 / 1,024
==============================  ===========  ===========  ===========  ===========

The global route ran its 30 extra iterations at every step and left
overflow at all four. The overflowing GCells of each step are divided by
place in the following table (congestion report, by the GCell's center).
A GCell at an inner bank's pin edge straddles the bank and its halo row,
and counts as over the bank.

=====================================  =======  =======  =======  =======
Place, direction                       step 1   step 2   step 3   step 4
=====================================  =======  =======  =======  =======
Band, horizontal                       164      179      139      204
Band, vertical                         2        7        9        12
Over a bank, horizontal                153      212      138      387
Over a bank, vertical                  78       134      1,908    1,958
Horizontal channels                    36       30       75       116
Vertical channels                      17       47       27       129
=====================================  =======  =======  =======  =======

Up to step 2 the overflow lies in two columns of the band on either side
of its middle, where every path between the ports at the west and east
ends and the banks of the other half crosses, and at the mouths of the
inner channels (``runs/scratchpad_step1_place.png``). From step 3 the
router also runs vertical wires over the lower and upper inner banks, on
Metal2 and Metal4, which the banks block, in full-height columns of 17
GCells. Their nets are the outer banks' read data and write data
(``dout``, ``code_q``), which take the short way through the inner bank
instead of the channel (``runs/scratchpad_step4_place.png``). The channels
themselves overflow in 17 to 129 GCells. A GCell's capacity is rounded
down for each layer, so the 103.36 um inner channel holds fewer tracks
than the 258 of the sizing rule, and the rule does not allow for that.

5. Timing at placement and the clocks
=====================================

With the first clocks (4.0, 6.0 and 8.0 ns) the worst paths of step 1 are
given in the following table, with the parasitics that each estimate
gives.

============================  ======================  ======================
Clock                         Placement parasitics    Global-route parasitics
============================  ======================  ======================
port, 4.0 ns                  -1.74 ns (5.43 ns)      -1.39 ns
bank, 6.0 ns                  -3.78 ns (9.48 ns)      -6.73 ns
============================  ======================  ======================

The port path runs from ``req_wdata`` through the encoder to the request
FIFO's storage, after its 40% input budget. The bank path is the
arbitration loop, from a request FIFO's read pointer through its head word
to the arbiters of all sixteen banks and back through the pop to the
pointer, across the band twice. On the trial placement, before repair at
route, one gate drove 0.335 pF there with a slew of 4.5 ns. The clock tree
stage on the trial placement (dev_cont) built the tree and then ran its
repair for about 25 minutes, 1,600 iterations over 5,715 failing
endpoints, without moving the worst slack (-1.577 ns), and was stopped.
The clocks were therefore set at 6.0, 10.0 and 12.0 ns. Step 1 then gives
the figures in the following table.

============================  ======================  ======================
Clock                         Placement parasitics    Global-route parasitics
============================  ======================  ======================
port, 6.0 ns                  -0.74 ns (6.42 ns)      -0.49 ns
bank, 10.0 ns                 +0.89 ns (8.82 ns)      -6.46 ns
============================  ======================  ======================

The global-route figure of the bank clock is before the route stage's
repair, on nets whose detours around the banks the placement's repair did
not see (slews of up to 4.4 ns on bank inputs on the trial placement). The
clock tree stage was not run with these clocks.

6. Kit settings at the first placement
======================================

The track grid put the cells' pins on tracks (the router reported no
standard-cell pin without an access point), while the bank pins were
reached by planar access only, as their pins take every offset on the
grid. The layer adjustments left the overflow mostly on Metal3 and Metal5
up to step 2 and on Metal2 and Metal4 from step 3, where the vertical
routes cross the banks. The trial tree with ``CTS_CLUSTER_SIZE = 8`` and
``CTS_BUF_DISTANCE = 100`` built 767 buffers for the port clock (3,687
sinks, 15 to 16 levels) and 518 for the bank registers (2,833 sinks, 13 to
14 levels), and put the sixteen banks on a tree of their own with 5
levels, so they are clocked well ahead of the registers. The settings are
kept.

7. What failed and what was not run
===================================

* The platform's bank views stopped the placement's ``repair_design``
  (RSZ-0169, a read-data capacitance limit of 6.4e-14 pF), and the flow
  now reads the PDK's views.
* The floorplan snapped the core's origin from 17.64 to 18.90 um
  (IFP-0028), which lost one band row, and the origin is now on the row
  grid.
* ``place_macro`` moved every bank by 0.42 um to catch 9 of its 264 pins
  on the tracks (MPL-0002), which took the east edge channel under its
  width, and the banks are now placed at their corners directly.
* The default synthesis front end refused the RTL's package functions,
  and the flow uses slang.
* No clock tree, route repair, detailed route or sign-off ran on any step,
  so the window's growth is still the kit's 20%. A detailed route's peak
  memory is not measured. The global route at placement peaked at 1.0 GB,
  and by the router's measure (15 to 27 GB for 48,000 cells on nine
  layers) a detailed route of this block, whose die is 2.8 by 0.9 mm on
  four layers, is expected at 8 to 16 GB, to be measured on the first
  route.
* Sign-off's early run (``signoff run signoff/spm_top.toml --early
  build/spm_top/results/ihp-sg13g2/spm_top/base/3_place.odb``) passed
  sdc, constrained and exceptions. The design check fails because the
  block has no testbench yet, and power, gate simulation and the bench
  wait for it.
