==============================================================================
Decks on the 73% router's baseline and relieved block
==============================================================================

1. What ran
===========

Release 1.0 was signed off without the decks (DRC and LVS of the streamed
layout). After it, sign-off ran again in fresh processes with the decks
added, on the three final databases of the 73% router in the working
build::

    signoff run signoff/noc_router.toml --only timing,layout,logic,decks \
        -D variant=u73 -D final=u73_<run> --out build/signoff/decks_full_<run>

The baseline and the no-edit run are those of ``runs/router_noedit.rst``,
and the relieved block is the one of ``runs/router_early.rst`` section 3,
with the same five changes as release 1.0. Each database differs from the
release run's in 60 bytes, all in the RTL source paths that it stores
(the clone's folder name), so the figures below hold for release 1.0's
databases too. The decks alone (``--only decks``) ran first on the
baseline and the relieved block, and gave the same deck figures.

The first relieved sign-off ran beside the other two and beside unit
tests, and the kernel ended one of its routing-rule tiles for lack of
memory (``openroad exited with -9``, an ``Out of memory`` line in the
kernel log). That check was reported as an error, not a pass, and the
sign-off ran again alone and passed it.

2. Deck figures
===============

The deck figures are given in the following table. The ASAP7 DRC deck ran
on 36 of the die's 144 windows of 10 um, drawn by sign-off with the
windows that hold more wires favoured.

=======================================  ==========  ============
Item                                     Baseline    Relieved
=======================================  ==========  ============
drc items passed                         3 of 3      3 of 3
drc violations judged                    0           0
drc markers in stock rules, not judged   22,998      23,136
lvs items passed                         7 of 7      7 of 7
lvs nets open                            0 of 49770  0 of 49770
lvs shorts                               0           0
=======================================  ==========  ============

Sign-off does not judge the 16 rules that stock ASAP7 blocks break too.
Their markers are given by rule in the following table, from each run's
``drc/violations.txt``. The relieved block has 142 more on ``M4.S.5`` and
24 more on ``M5.S.5``, and fewer on six other rules.

==================  ========  ========
Rule                Baseline  Relieved
==================  ========  ========
GATE.ACTIVE.S.4     67        67
LIG.LISD.S.7        3522      3514
LIG.S.4-5           1989      1989
LIG.SDT.S.8         875       875
M1.S.2              221       217
M1.S.4-5            2         1
M1.S.6              52        55
M4.S.3              14        9
M4.S.4              12        9
M4.S.5              1636      1778
M5.S.5              128       152
V0.S.1              1756      1754
V1.S.4              3776      3773
V2.M3.AUX.2         2159      2159
V4.M5.AUX.2         4400      4400
V5.M6.AUX.2         2389      2384
==================  ========  ========

``fakeram7_128x64`` has no layout and was taken as a black box with its
LEF pins in both decks. ASAP7 has no LVS deck, so LVS traced the GDS's
metal and vias to the cells' pins and extracted no device.

3. Bars
=======

``flow/judge_bars.py`` now needs both decks in the baseline's and the
relieved block's reports and counts a grown deck item as another class
grown. On these reports it gave::

    detailed-route violations  pass  0 (baseline 0)
    global-route overflow      pass  0
    setup WNS func SS          pass  -0.1126 ns against -0.1552 ns, noise 0.0000 ns
    setup TNS func SS          pass  -7.6000 ns against -9.2780 ns, noise 0.0000 ns
    hold WNS func FF           pass  -0.0082 ns against -0.0084 ns, noise 0.0000 ns
    cell area                  pass  6623.1 um2, -0.04% (at most +3.0%)
    no other class grown       pass  none
    judge_bars: 14 of 14 bars met

4. Not checked
==============

The DRC windows are drawn from each layout's own wires, so the baseline
and the relieved block may have been checked on different windows, and a
rule count can differ between them through the draw alone. The markers of
the stock rules are not compared by any bar. Neither was run with another
``--seed``.
