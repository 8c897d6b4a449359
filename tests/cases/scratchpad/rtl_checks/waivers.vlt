//==============================================================================
// waivers.vlt  Verilator lint waivers for the scratchpad
//==============================================================================
`verilator_config

// Kit models, read as they are
lint_off -file "*/ihp-sg13g2/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"

// The response FIFO never reports full, because the port's read credits
// keep a slot free for every read in flight
lint_off -rule PINCONNECTEMPTY -file "*/spm_top.sv" -match "*wr_full*"

// The request FIFO's fetch pointer tells when it is empty, so its rd_empty
// stays open, and the response FIFO has no fetch pointer
lint_off -rule PINCONNECTEMPTY -file "*/spm_top.sv" -match "*rd_empty*"
lint_off -rule PINCONNECTEMPTY -file "*/spm_top.sv" -match "*fetch_*"
lint_off -rule UNUSEDSIGNAL -file "*/spm_async_fifo.sv" -match "*fetch_en*"
