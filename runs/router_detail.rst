==============================================================================
Router at 73%: final check on the detailed route
==============================================================================

1. Cause and change
===================

In ``runs/router_lookahead2.rst`` the final check refused a five-change
list for 2.3 ps of slow-mode setup WNS and 0.1 ps of hold at FF lost at
the look-ahead's global route, and the same list met all 14 bars at
sign-off (README known issue 59). The check compared global-route timing
with budgets of zero, since the no-edit run repeats the baseline exactly,
so the estimate's own error decided it.

The look-ahead now has a detailed step (specification 7.7, commits
cc693ab and 8080b3a). A list that holds at the global route in every
figure but timing is carried on by the flow's script through the stock
detailed route and final stage, and its setup and hold are timed on the
extracted database, each corner in a session of its own that reads that
corner's Liberty alone and then the parasitics, as sign-off does. The
initial look-ahead takes the step too, from the baseline's stages where
the stamps match. The continuation takes the adopted list's detailed
route and final stage from its look-ahead by stamp, so a list that holds
costs no second route.

2. The step on the baseline
===========================

The step's timing was run on the 73% baseline's final database and
parasitics and set beside that database's sign-off
(``signoff run --only timing,layout,logic``). Its first form, with both
corners' Liberty in one session, read hold at FF 3.0 ps worse than
sign-off in both modes (README known issue 60). With one corner to a
session the two agree to the reported digit, as the following table
shows.

===========  =============================  =============================
Scene        Setup WNS / TNS (ns)           Hold WNS / TNS (ns)
===========  =============================  =============================
func SS      -0.1552 / -9.2777              0.0386
  sign-off   -0.15523 / -9.278              0.03855
func FF      0.4513                         -0.0084 / -0.0162
  sign-off   0.45127                        -0.008373 / -0.01616
slow SS      -0.0612 / -5.5983              0.0340
  sign-off   -0.061152 / -5.598             0.033961
slow FF      1.0003                         -0.0104 / -0.0202
  sign-off   1.0003                         -0.010388 / -0.02019
===========  =============================  =============================

The two timing children took 203 s together at full size.
