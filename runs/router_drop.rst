==========================
Router netlist drop
==========================

1. Testbench
============

The drop's parameter set (``MESH_DEPTH`` 128, ``LOCAL_DEPTH`` 8) was run
through the router's testbench on commit 062c710 with this change, which
adds ``run.sh drop`` and ``make router_bench``. The testbench resets each
domain alone in mid-traffic as for the full set, and offers an access in
the first cycle after each reset. ``make router_bench`` gave the results
of ``doc/test_blocks.rst`` section 1.14: seven of eight runs pass, and
the drop with probes at the steady clocks fails::

    router_bench: drop, probes 1, clocks +ni_period_ns=2.6 +slow_period_ns=3.2
    BENCH FAIL: host got message 11451 again or after it was lost (time 44220000)
      also: host got message 11462 again or after it was lost (time 44274000)
      also: host got message 11565 again or after it was lost (time 44740000)
    router_bench: 1 of 8 runs failed

A copy of the testbench with prints (not committed) traced the three
messages. Their neighbour sent all three into port W's VC 3 between
36.67 and 37.01 us, after the core reset of 33.85 us. At 37.97 and
38.02 us the host received later messages of the same two sources (0
and 12), so the testbench counted the three lost within the reorder
window. They had not yet reached the interface when the interface reset
came at 43.54 us, and were delivered at 44.22 to 44.74 us, after the
reorder buffer had resynchronized on them. Both planted faults
(``drop_flit``, ``extra_credit``) fail on the drop as on the full set.

The runs were repeated with ``+verilator+seed+1`` to ``+verilator+seed+20``
as well (binaries of ``run.sh``, 168 runs of about 0.6 s each). Three
failed, two of them away from the committed seed:

======================  ==========  ======  ==================================================
Set and form            Clocks      Seed    First failure
======================  ==========  ======  ==================================================
drop, probes            steady      none    message 11451 delivered after it was counted lost
drop, probes            drifting    9       message 17051, sent with the first credit after a
                                            core reset, not delivered
full, ports only        drifting    12      message 11889 delivered after it was counted lost
======================  ==========  ======  ==================================================

So the same kind of failure reaches the full set, and the drop's deeper
buffers only make it likelier. Message 17051 (source 1, order 84) was the
first flit after the core reset of 65.81 us. Its head reached the
interface at 65.87 us, a later message of the same source was complete
first, and the reorder buffer skipped it within its window, as section
1.8 of the test-block specification allows, while the testbench demands
the first access after each reset. The committed runs keep the default
seed. Neither cause was fixed here, since both lie between the
specification's reset rules and the testbench's checks.
