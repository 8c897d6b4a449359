==============================================
Router at 73% on the repaired RTL
==============================================

1. Run
======

The router's RTL was repaired in commits ea3a000 to 026bfa0: a cut host
message keeps its destination, a mesh VC streams one flit per cycle, the
reorder buffer gives up a number below a waiting head after a reset, and
each reset reaches running logic only through its own clock. The baseline
and no-edit parts of ``make router_release ROUTER_FREEZE=73`` then ran on
commit 026bfa0 by the same commands as ``flow/release.sh``, with
``NUM_CORES=6``, beside the scratchpad's ramp, the drop's placements and
a CI run (load 9 to 21 on 15 cores). The relief run was left out, since
its look-ahead waits for the baseline's final stage.

2. Results
==========

Synthesis gave 44,737 cells (``doc/test_blocks.rst`` section 1.10), and the
global route at placement ended in 28 minutes with no overflow. The
floorplan stage estimated a final fill of 85.1% and placement 87.0%
(``runs/router_u73_repairs_place.png``, SRAMs grey with their pin edges).
The tree stage's timing repair started from a far worse setup slack than
release 1.0's block, on 835 endpoints, as its log shows::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
         0*   |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1183.363 |  -200625.4 |  -245664.0 |    835 | u_ni.u_rx.expected\[4\]...
       355*   |       1 |      71 |       39 |      8 |    42 |    +0.1% |  -955.947 |  -123518.7 |  -207882.3 |    835 | u_ni.u_rx.expected\[112\]...

Every worst endpoint is an expected number of the reorder buffer, in the
``clk_ni`` domain (2,600 ps). At placement the worst path runs from the
read side of ``u_fifo_to_ni`` through the head's window arithmetic (two
chains of full adders), the source's block, the readiness of every source,
the source arbiter and the start of a delivery to ``grant_seq + 1``, and
arrives at 3,576 ps against a required 2,566 ps (slack -1,010 ps, and
-1,141 ps from the FIFO's read pointer).

3. Cause and fix
================

The give-up rule after a reset (commit 991723b) blocks a source only when
its head is stored in the same cycle (``take``) instead of whenever a head
from it is at the front of the FIFO, so that a waiting head no longer
stops a complete message of its own source. ``take`` depends on the head's
window check against the expected number, which put that check in front
of source selection and the expected numbers' update. The testbench
and the directed tests do not time paths, and the repairs were timed after
synthesis only for the mesh buffer's pop (known issue 78), so the path was
first seen here. Both runs were stopped by hand in their tree stage, after
30 minutes, and no figure of them judges a bar. The interface is being
restructured so that the check and the decisions that follow it are
registered before they reach source selection, and the layout is to be
run again on that RTL.

4. Not run
==========

No route stage, detailed route, final stage or sign-off ran on the
repaired RTL, so the figures of release 1.0 (commit e8e68fc) are still the
router's last signed-off layout.
