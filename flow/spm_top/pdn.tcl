#==============================================================================
# pdn.tcl  Supply grid of the scratchpad, banks included
#==============================================================================

#------------------------------------------------------------------------------
# Global connections
#------------------------------------------------------------------------------
# The bank's array and periphery supplies both come from VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------
# The kit's own grid: rails on Metal1, straps on the two top metals and a
# ring on them in the core margin
define_pdn_grid -name grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid grid -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
    -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid grid -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins \
    -extend_to_core_ring
add_pdn_stripe -grid grid -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid grid -layer TopMetal2 -width 2.2  -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid grid -layers {TopMetal1 TopMetal2}

#------------------------------------------------------------------------------
# Bank grid
#------------------------------------------------------------------------------
# The stock grid does not reach a bank, whose supply pins run upright on
# Metal4. Metal5 stripes cross them, a VDD and a VSS stripe every 20 um,
# so that both VDD pins (VDD! on one part of the height, VDDARRAY! on the
# other) are crossed in either vertical orientation, and TopMetal1 takes
# them up.
define_pdn_grid -macro -cells $::env(SPM_BANK) -name bank -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe  -grid bank -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
