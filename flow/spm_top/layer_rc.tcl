#==============================================================================
# layer_rc.tcl  Scratchpad wire parasitics, fitted to the kit's extraction
#==============================================================================

# The platform's table gives Metal5 85.7 aF/um, while the kit's extraction
# rules give about 208 aF/um on this layout, so global-route estimates of
# nets detoured over the banks on Metal5 came out at half their extracted
# load. The capacitances of Metal2 to Metal5 are fitted to the r116 layout's
# extraction; resistances stay the platform's. Cuts take the resistances
# that sign-off's extraction gives them.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.619E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.738E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.821E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.077E-04

set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04

set_layer_rc -via Via1    -resistance 20.0E-3
set_layer_rc -via Via2    -resistance 20.0E-3
set_layer_rc -via Via3    -resistance 20.0E-3
set_layer_rc -via Via4    -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
