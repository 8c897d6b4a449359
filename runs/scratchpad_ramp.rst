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
