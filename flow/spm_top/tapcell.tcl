#==============================================================================
# tapcell.tcl  Rows cut back from the scratchpad banks
#==============================================================================

# The kit has no tap cells, and its own script cuts the rows with no halo
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
