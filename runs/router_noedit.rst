=====================================
No-edit run on the full router
=====================================

1. Run
======

The forced no-edit run measures the noise of the stock flow that a
relief run is judged against. A change list with its header only was
written for the 82% variant's ``3_6_groute.odb`` (``flow/noedit_changes.tcl``)
and replayed through the same ``replay`` as a relief run's list, and the
stock flow continued from the result (``u82_noedit``) with the
baseline's settings and stage scripts. The tree stage ran on 4 threads
and the route on 7, as the baseline's route did.

2. Results
==========

The comparison with the baseline (``u82_baseline``) is given in the
following table.

==============================  ==============================================
Stage                           No-edit against baseline
==============================  ==============================================
Replayed database               identical in every byte to the input
                                (``cmp``), 0 steps, 28 s, 0.86 GB
Tree stage (``4_cts.odb``)      identical in every byte, 1,975 s, 1.5 GB
Detailed route, passes 0 to 16  the same violation counts in every pass
                                (15,748, 2,591, 2,140, 126, 19, 9, then 8
                                with one pass at 14)
Detailed route                  the same 48 passes, each with the same
                                count, ending at the same eight violations
                                (identical report), 8,480 s, 14.6 GB
``5_route.odb`` to              identical in every byte
``6_final.odb``, ``6_final.v``
``6_final.spef``                identical except its ``*DATE`` line
``6_final.gds``                 same size; 840 bytes differ, all in the
                                library and structure date records
                                (``BGNLIB``, ``BGNSTR``)
==============================  ==============================================

The stock flow on this machine is deterministic for this block: the
no-edit run repeats the baseline exactly, although its tree stage ran on
4 threads against the baseline's 6. Its sign-off figures are therefore
the baseline's (``runs/router_baseline.rst``, section 6), and it was not
signed off again. By section 8.2 of the specification every timing
budget is zero: a change is kept only if the running setup WNS and TNS of
the worst scene are no worse than the input's. The run configurations of
the full-size runs so far still carried the provisional budgets, which
the report lists under ``provisional``.
