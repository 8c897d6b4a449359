#==============================================================================
# noc_router.limits.toml  Router block limits from the specification
#==============================================================================
kind  = "block"
kit   = "asap7"
cells = 48000

#------------------------------------------------------------------------------
# Corners
#------------------------------------------------------------------------------
[[corner]]
name = "SS"
role = "slow"
rc   = "max"

[[corner]]
name = "TT"
role = "typical"
rc   = "nom"

[[corner]]
name = "FF"
role = "fast"
rc   = "min"

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
[timing]
max_delay_ns = 3.2

[[timing.clock]]
name           = "*"
period_ns      = 3.2
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name      = "clk_core"
modes     = ["func"]
period_ns = 1.6

[[timing.clock]]
name      = "clk_ni"
period_ns = 2.6

[[timing.clock]]
name      = "clk_slow"
modes     = ["slow"]
period_ns = 3.2

#------------------------------------------------------------------------------
# Port budgets
#------------------------------------------------------------------------------
[[timing.port]]
name       = "*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

#------------------------------------------------------------------------------
# Crossings
#------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_to_router.wr_gray", "u_fifo_to_router.rd_gray",
          "u_fifo_to_ni.wr_gray", "u_fifo_to_ni.rd_gray",
          "u_credit_to_ni.src_gray", "u_credit_to_router.src_gray"]
reason = "Gray-coded FIFO pointers and credit counts between the router and interface clocks"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo_to_router.mem", "u_fifo_to_ni.mem"]
reason = "FIFO words are read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_credit_to_ni.src_bin", "u_credit_to_router.src_bin"]
reason = "synthesis merges the top bit of each Gray credit count with the binary count's, which is equal, so the synchronizer samples that bit from the binary register"

# The router's copies of the interface's write pointer and credit count
# are cleared while the link is down
[[crossing]]
scheme   = "synchroniser"
from     = ["u_fifo_to_router.wr_gray", "u_credit_to_router.src_gray", "u_credit_to_router.src_bin"]
gated_by = ["u_reset.u_link_up_sync.sync_q"]
reason   = "the second flop of each synchronizer is cleared from link_up, a register of the receiving clock"

# The router side's copy of the interface's read pointer is cleared while
# the link is held in reset
[[crossing]]
scheme   = "synchroniser"
from     = ["u_fifo_to_ni.rd_gray"]
gated_by = ["u_reset.link_rst_n"]
reason   = "the second flop of the pointer's synchronizer is cleared from link_rst_n, a register of the receiving clock"

# The link and interface reset stages are not plain chains. Each is
# taken on its reason and printed as not verified.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ni_n"]
to     = ["u_reset.link_rst_n"]
reason = "its input takes the last link stage, which the same reset clears and which rises two edges after the release at the earliest, so it is released on a steady low"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ni_n"]
to     = ["u_reset.link_stage"]
reason = "the first stage loads its cleared output or purge, both steady at the release, and a high purge holds until link_up returns, so a metastable first stage feeds back a steady high and the second stage resolves it"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ni_n"]
to     = ["u_reset.ni_stage"]
reason = "the first stage feeds the next stage and the first flop of u_ni_sync, both of clk_ni, so the two interface resets can part by one edge only when that stage stays unresolved for a whole clk_ni period, the failure of any two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ni_n"]
reason = "outside resets, one for each clock domain"

[[crossing]]
scheme = "static"
from   = ["node_x", "node_y"]
reason = "mesh coordinates strapped at the block's pins"
