=====================================================
Scratchpad request and response paths at placement
=====================================================

1. Runs
=======

The first placements (``runs/scratchpad_floorplan.rst``) put the bank
clock's limit in the arbitration loop, from a request FIFO's read pointer
through its head word to the arbiters of all sixteen banks and back
through the pop, across the 2.8 mm band twice in one bank cycle. The RTL
was restructured as ``doc/test_blocks.rst`` section 2.1 describes and
measured at placement with the stock flow, the clocks at 6.0, 10.0 and
12.0 ns and a band of 112 rows, each run as ``make scratchpad_groute
VARIANT=NAME FLOW_ARGS="SPM_LOGIC_ROWS=112" NUM_CORES=4``. No clock tree,
route repair or detailed route ran. The worst paths were read with
OpenSTA on each ``3_6_groute.odb`` and its SDC, slow corner, with
placement parasitics and with global-route parasitics before any repair
at route. The machine was shared with other flows, so stage times are
loose. Runs s1 to s3 measured steps of the RTL that were not kept. The runs
are listed in the following table.

=======  ===================================================================
Variant  RTL
=======  ===================================================================
base     commit 43dbfb0, the figures of ``runs/scratchpad_floorplan.rst``
s0       commit 13292d5, the RTL before the restructuring
         (``SPM_RTL_DIR`` pointed at a copy), whose request gate on the
         link reset joins the loop
s1       head queue of whole words drained against credits, grant
         registered beside the arbiters, issue register, response register
         ahead of the decoder and encoder on the bank side, with requests
         still gated by the link reset
s2       the queue's banks split into a tag queue, the gate removed and the
         bank's read tag reset by either reset instead
s3       the word queue read by the tag queue's registered pointer, and the
         arbiter's last port kept as a mask
s4       committed: the request FIFO keeps each word until its grant, a
         fetch pointer fills the tag queue, and ``spm_issue`` reads the
         oldest word from the FIFO
=======  ===================================================================

2. Timing
=========

The worst setup path of each clock is given in the following table as
its delay and its slack against the clocks of 6.0 and 10.0 ns.

=======  ====================  ====================  ====================  ====================
Variant  Port, placement       Bank, placement       Port, global route    Bank, global route
=======  ====================  ====================  ====================  ====================
base     6.43 ns (-0.74)       8.82 ns (+0.89)       6.16 ns (-0.49)       16.14 ns (-6.46)
s0       6.14 ns (-0.46)       10.73 ns (-1.04)      8.04 ns (-2.44)       12.77 ns (-3.08)
s1       5.21 ns (+0.45)       8.60 ns (+1.06)       5.17 ns (+0.48)       7.26 ns (+0.47)
s2       6.66 ns (-1.10)       7.39 ns (+2.08)       12.08 ns (-6.52)      16.59 ns (-7.14)
s3       5.59 ns (+0.10)       6.88 ns (+2.76)       5.70 ns (-0.06)       12.91 ns (-3.24)
s4       5.61 ns (+0.05)       7.97 ns (+1.72)       6.24 ns (-0.58)       8.66 ns (+1.03)
=======  ====================  ====================  ====================  ====================

The paths of base and s4 with placement parasitics are these::

    base  port  req_wdata[36] -> encoder -> g_port[1].u_req_fifo.mem[4][38]   6.425  -0.737
          bank  g_port[1].u_req_fifo.u_rd_ptr.bin_q[2] -> arbiters -> pop
                -> g_port[0].u_req_fifo.u_rd_ptr.gray[4]                     8.816   0.890
    s4    port  req_valid[1] -> write enables
                -> g_port[1].u_req_fifo.mem[13][24]                          5.614   0.050
          bank  g_port[2].u_head_tag.returned -> read multiplexer -> encoder
                -> g_port[2].u_issue.issued[38]                              7.970   1.723
                g_bank[0] macro A_DOUT[13] -> g_bank[0].u_bank.rdata[13]     7.029   2.350

In s0 the gate on the link reset put the reset synchronizer's whole fanout
tree on the loop (10.73 ns to ``g_bank[15].u_bank.ren_q``), and s1 kept it
(8.60 ns to a head queue's count). Without it the loop fell to 7.39 ns in
s2 and 6.88 ns in s3, the tag queues placed among the arbiters and the
word queues at their FIFOs. In s2 the worst bank path ran on from the
arbiters to the word queue's own read pointer at the port's end, which the
tag queue's registered pointer removed in s3. In s4 the loop takes 6.70 ns
and the worst bank path is the credit return's fanout into the FIFO's read
multiplexer, 3.6 ns of it in a chain of ten ``sg13g2_buf_1`` that
placement's repair built for the select lines. The macro's read path
(7.03 ns) is the next. The periods these give are derived in
``doc/test_blocks.rst`` section 2.12: 8.28 ns for the bank clock, 7.65 ns
for the macro's path, and 5.92 ns for the port clock with its 40% budget,
against 9.11 ns and 7.23 ns at base.

The global-route figures come before the route stage's repair and swing
with single nets that a weak gate drives through a detour: in s2 one
``sg13g2_nand3_1`` on the loop took 6.3 ns to drive a net of about 0.6 mm,
and in s4 the port's worst is the ``bank_up`` synchronizer's fanout to a
port's write enables (6.24 ns), as in s0 to a response register
(8.04 ns).

3. Area and congestion
======================

The following table gives the flat synthesis and the cells to place at
the end of the floorplan stage (``2_4_row_fill.rpt``), with the global
route's overflow.

=======  ==========  ==============  ==============  ==========  =========
Variant  Cells       Area, um2       To place, um2   Instances   Overflow
=======  ==========  ==============  ==============  ==========  =========
base     43,331      1,770,958       696,597.1       47,977      484
s0       43,519      1,767,751       693,371.1       48,602      107
s1       44,420      1,795,036       724,892.7       48,337      28
s2       45,303      1,813,132       744,324.9       49,117      1,250
s3       45,789      1,816,037       747,226.2       49,657      177
s4       43,461      1,789,257       717,078.1       47,370      0
=======  ==========  ==============  ==============  ==========  =========

Queues of whole words (s1 to s3) added 4.5% to 7.8% to the cells to
place. s4 keeps the words in the request FIFO, whose slots are
freed only after the grant, so the port still holds 16 requests, and its
cells to place grow 3.4% over s0. That moves the ramp's window
(``doc/test_blocks.rst`` section 2.14): the first step is 115 rows and the
last 86. The overflow swings from 0 to 1,250 between runs of nearly equal
netlists on one band, so no run here says whether the change relieved
congestion.

4. Checks
=========

``tests/cases/scratchpad/rtl_checks/run.sh`` passes (lint, parameter
rule, synthesis by unit, smoke), and its smoke run now checks that a port
streaming to consecutive banks reaches one bank in every bank cycle and
four ports on banks of their own reach four. With a head queue of two
entries that check fails (27 accesses in 40 bank cycles, and 108 of 160).
``tests/cases/scratchpad/tb/run.sh short`` passes on its 3 seeds,
``selftest`` catches its 4 planted faults, and ``long`` passes on 6 of 8
seeds. Seeds 6 and 7 fail the testbench's own check that no request taken
before a bank reset can still reach its bank at the release ("bank
pipeline window still open at the release", at 4.496 ms). The testbench
holds a reset for 6 to 18 port cycles and closes that window 4 bank edges
after the assertion, and at 4.496 ms its clocks stand at 2.79 ns for the
port and 7.22 ns for the bank, so a hold under 11 port cycles ends inside
the window whatever the design does. The RTL of commit 13292d5 fails the
same check on seed 9 (at 4.530 ms).

5. What was not run
===================

* No clock tree, route repair, detailed route or sign-off ran on s4, and
  no period tighter than the constraints' was tried, so the periods of
  section 2.12 assume that the path delays stay as placed.
* Each variant was placed once. Runs s2 to s4 show how far one placement
  differs from the next (the arbitration loop took 6.70 to 7.02 ns), and
  the table's figures carry that spread.
* The hierarchical synthesis (``make scratchpad_hier``) and the tracing
  score were not rerun on the new RTL.
