==========================================
Reduced router: module tracing score
==========================================

1. Method
=========

Tracing is scored on a twin of the reduced router. The same RTL is
synthesized hierarchically (``make router_small_hier``), flattened by Yosys
with every cell keeping its instance path, and written out as a flat netlist
in which a cell or net keeps its name only where the stock flat synthesis
(``base/1_2_yosys.v``) has the same name. Every other cell is renamed
``_9nnnnn_``, so the tracer sees about as much naming as it does on the
stock netlist. The instance path that each cell had is kept as the truth
table. The tracer then finds the owner of every cell of the twin from the
elaborated RTL hierarchy (``base/rtl_hierarchy.json``) and is scored by the
rules of section 7.4 of the specification.

The run passes when at most 5% of the traced cells are wrong, every tie
holds the true module, every cell of the truth table is traced, and the
truth table and the twin hold the same cells. Ties are left out of the 5%
count, which is the stricter reading.

The run is started from the top of the checkout with::

  tests/trace_score/run.sh

It takes about 40 s when the hierarchical synthesis is up to date, and
writes ``twin.v``, ``truth.txt``, ``owners.txt`` and ``score.log`` to
``build/trace_score/``. Its exit status is 0 only when the bar is met.

2. Result
=========

The run on checkout 111c28b gave the counts in the following table, one
row for each way a cell was traced.

==============  ======  ======  ======
Method          Cells   Right   Wrong
==============  ======  ======  ======
named           1781    1781    0
net_name        188     177     11
connectivity    4371    4371    0
inferred        1643    1641    2
tie             3239    3239    0
==============  ======  ======  ======

Of the 7983 traced cells outside ties, 13 are wrong (0.16%, limit 5%), and
none of the 3239 ties misses its module. All 11222 cells of the twin are
traced. Finding the owners took 19 s. The run passes.

The run on checkout 3374a82, after tracing took the input nets' common
path as a fallback (specification 7.4, step 2) and chose a spot's nets
for each GCell and layer, gave the counts in the following table.

==============  ======  ======  ======
Method          Cells   Right   Wrong
==============  ======  ======  ======
named           1781    1781    0
net_name        249     238     11
connectivity    4326    4326    0
inferred        1630    1628    2
tie             3236    3236    0
==============  ======  ======  ======

Of the 7986 traced cells outside ties, 13 are wrong (0.16%), and none of
the 3236 ties misses its module. The 61 cells that moved to ``net_name``
are all right. Cells inferred to the top and not judged fell from 1524 to
1514.

An earlier score taken by hand, with a hierarchical synthesis that
predated the last RTL change and an earlier version of the tracer, had
1906 ties of which 31 missed their module, and so failed the bar. The
stage stamps rerun the hierarchical synthesis whenever the RTL changes,
and the driver calls the target on every run for that reason.

3. Checks on bad input
======================

The driver was run on altered truth tables to show that it fails. Each run
is given in the following table.

======================================================  ====================================  ======
Truth table                                             Reported                              Exit
======================================================  ====================================  ======
``u_router/u_crossbar`` renamed in its 270 lines        270 ties miss the true module         1
``u_ni/u_rx`` renamed in its 3457 lines                 35.17% wrong, 662 ties wrong          1
Last line removed                                       11221 cells in the table, 11222 in    1
                                                        the twin
======================================================  ====================================  ======

The altered tables were passed as the driver's argument and then deleted.
The run of section 2 was repeated afterwards with the built table.

4. Not checked
==============

The rules of section 7.4 count a cell ``inferred`` to a parent as right
whenever the true module lies under it. In the run on 111c28b 1524 of the
1643 inferred cells (1514 of 1630 on 3374a82) are charged to the top, so their module is not judged
at all. Most lie in the input buffers (480 in ``u_router/u_local_in``,
147 in each mesh input) and the two clock-crossing FIFOs (185 and 183).
Counted as wrong, they would give 19% wrong.

A tie is right when any of its candidates is the true module. Of the 3239
ties, 2121 have two candidates, and 78 have ten or more (up to 22). Every
cell of the combinational crossbar ``u_router/u_crossbar`` is a tie, so the
score does not show that the crossbar is ever named alone.

The twin has no placement, so only the owner of each cell is scored, not
the shares that a hot spot gives its modules. Clock nets are taken from the
mission-mode constraints only. The stock names kept in the twin come from
the stock netlist after synthesis, not from the placed database, so names
given by repair buffering are not exercised. The scratchpad block is not
scored.
