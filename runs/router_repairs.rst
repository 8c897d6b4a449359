==============================================
Router at 73% on the repaired RTL
==============================================

1. Run
======

The router's RTL was repaired in commits ea3a000 to 5db9b98: a cut host
message keeps its destination, a mesh VC streams one flit per cycle, the
reorder buffer gives up a number below a waiting head after a reset, and
each reset reaches running logic only through its own clock. The baseline
and no-edit parts of ``make router_release ROUTER_FREEZE=73`` then ran on
commit 5db9b98 by the same commands as ``flow/release.sh``, with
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
30 minutes, and no figure of them judges a bar.

The interface was then restructured (commit 90d0919). Each flit moves
from the FIFO into a one-flit front register, whose window check is
worked out a cycle ahead, a head is stored only when that check and the
current one agree, and each source's next number is worked out ahead of
the arbiter. The stock synthesis timed with OpenSTA at SS without
parasitics gives the worst ``clk_ni`` paths of the following table.

=========================  ==========================  ===========  ==========
RTL                        Worst ``clk_ni`` path        Arrival      Slack
=========================  ==========================  ===========  ==========
d1729c4, before repairs    FIFO read pointer to an     3,255.4 ps   -724.0 ps
                           expected number
5db9b98                    the same                    4,297.5 ps   -1,761.7 ps
5c2c344, front register    ``host_tx_valid`` (input    1,867.9 ps   +668.0 ps
                           delay 1,040 ps) to a
                           transmit credit
=========================  ==========================  ===========  ==========

4. Second run, on the front register
====================================

The same two runs started again on commit 5c2c344 at 13:09, beside a CI
run. Synthesis gave 45,909 cells, and the global route at placement ended
in 31 minutes with no overflow. The tree stage's setup repair then began
at -41.968 ps on 14 endpoints, none in the interface, and ended at
-8.961 ps on one::

       0*   |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -41.968 |    -1250.8 |     -242.0 |     14 | u_router.g_mesh_out\[3\].u_output.credit\[13\]...
    final   |       0 |       9 |        7 |      0 |     5 |    +0.0% |   -8.961 |      -24.2 |       -9.0 |      1 | u_router.g_mesh_out\[3\].u_output.credit\[13\]...

Its hold repair followed on 1,337 endpoints, and the tree stage took 11
minutes. The route stage's global route ended with no overflow, and its
setup repair began at -424.9 ps on 694 endpoints and stood at -185.0 ps
(TNS -19.5 ns) after 270 iterations::

       0*   |       0 |       0 |        0 |      0 |     0 |    +0.0% | -424.901 |   -53486.1 |   -56200.5 |    694 | u_router.g_mesh_in\[1\].u_input.g_sram.u_buffer.stored\[6\]...
     270*   |      13 |     131 |       53 |      2 |    61 |    +0.1% | -185.041 |   -19458.1 |   -11722.4 |    694 | u_router.g_mesh_in\[1\].u_input.g_sram.u_buffer.stored\[6\]...

The worst path at the tree stage's database, with placement parasitics,
runs from a link input (640 ps of input budget) through the flit's VC
decode and the stored count's adder to ``stored[6]`` of a mesh buffer,
whose count the streaming read of item 5 now updates from its fetch stage
(slack -333.1 ps). Release 1.0's block ended at -155 ps, and whether this
repair ends near that was not seen. Both runs were stopped by hand at
14:24, in the route stage's repair, so that the session ends with no run
in flight. Their stamps keep every stage that ended for a later start.

5. Not run
==========

No detailed route, final stage or sign-off ran on the repaired RTL, and
no relief run, so the figures of release 1.0 (commit e8e68fc) are still
the router's last signed-off layout.
