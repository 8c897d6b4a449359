#==============================================================================
# slow.sdc  Scratchpad constraints, slow mode
#==============================================================================

# Both modes share one body, so that each period is set in one place.
set ::spm_mode slow
source [file join [file dirname [file normalize [info script]]] func.sdc]
