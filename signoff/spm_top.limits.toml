#==============================================================================
# spm_top.limits.toml  Scratchpad block limits from the specification
#==============================================================================
kind  = "block"
kit   = "ihp-sg13g2"
cells = 25000

#------------------------------------------------------------------------------
# Corners
#------------------------------------------------------------------------------
# The bank has no view at -40 C, and the fast corner takes its -55 C view
# by its role.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
[timing]
max_delay_ns = 12.0

[[timing.clock]]
name           = "*"
period_ns      = 12.0
uncertainty_ns = [0.03, 0.10]

[[timing.clock]]
name      = "clk_port"
modes     = ["func"]
period_ns = 6.0

[[timing.clock]]
name      = "clk_bank"
period_ns = 10.0

[[timing.clock]]
name      = "clk_slow"
modes     = ["slow"]
period_ns = 12.0

#------------------------------------------------------------------------------
# Port budgets
#------------------------------------------------------------------------------
[[timing.port]]
name       = "*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "sg13g2_buf_4"
load_ff    = 6

#------------------------------------------------------------------------------
# Crossings
#------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["g_port*.u_req_fifo.u_wr_ptr.gray", "g_port*.u_req_fifo.u_rd_ptr.gray",
          "g_port*.u_rsp_fifo.u_wr_ptr.gray"]
reason = "Gray-coded FIFO pointers between the port and bank clocks. The response FIFO's writer never reads its full flag, so that FIFO's read pointer is not synchronised and does not cross"

[[crossing]]
scheme = "synchroniser"
from   = ["g_port*.u_req_fifo.u_wr_ptr.bin_q"]
reason = "synthesis merges the top bit of the request write pointer's Gray code with the binary count's, which is equal, and keeps the binary register, so the synchroniser samples that bit from bin_q. The other pointers keep their Gray register"

[[crossing]]
scheme = "qualified"
from   = ["g_port*.u_req_fifo.mem*", "g_port*.u_rsp_fifo.mem*"]
reason = "FIFO words are read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_link_reset.q"]
reason = "the bank side's release, seen by the port domain"

[[crossing]]
scheme = "reset"
from   = ["rst_port_n", "rst_bank_n"]
reason = "outside resets, one for each clock domain, each also clearing the other domain's side of the FIFOs"

[[crossing]]
scheme = "static"
from   = ["slow_mode"]
reason = "mode strap at the block's pins, changed only while rst_port_n is asserted"
