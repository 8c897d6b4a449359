#==============================================================================
# pre_global_route.tcl  Global-route stage settings of the full router
#==============================================================================
# With global-route parasitics the router's worst setup paths (the reorder
# buffer's expected-sequence registers) read about 110 ps worse than after
# the tree. The stock repair at this stage spent 90 minutes on 1,200 moves
# and stood at -52 ps when it was stopped, and at 5% of the endpoints it
# still took 12 s a move, nearly all of it in the timer's path search. It is
# skipped here, in every run of both router sizes alike
# (runs/router_baseline.rst).
# The variable is set in this hook because only this stage reads it.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
puts "pre_global_route: SKIP_INCREMENTAL_REPAIR $::env(SKIP_INCREMENTAL_REPAIR)"
