#==============================================================================
# make_tracks.tcl  Track grid on the scratchpad cells' pin grid
#==============================================================================

# The kit's tracks miss the cells' pins, which lie on a 0.48 um grid across
# the rows and a 0.42 um grid along them. Every routing layer takes both.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
