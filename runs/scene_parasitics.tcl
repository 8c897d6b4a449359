#==============================================================================
# scene_parasitics.tcl  Fast-corner hold with one or two corners in a session
#==============================================================================
# Times the mission mode's hold at the fast corner of a database in one
# session, with the fast Liberty alone (SCENES fast) or with both corners'
# Liberty and a slow scene defined first (SCENES both), and parasitics
# from the extraction shared by the scenes (PARASITICS spef), read once for
# each scene (spef_each), or estimated (placement, global_route). It
# prints the three worst hold endpoints of the fast scene and the worst
# path from an input port, for comparing the two kinds of session
# (README known issue 60). Run with openroad -exit -no_init.
#
# Environment: DB, SDC (the mode's constraints), SLOW_LIBS and FAST_LIBS
# (lists of Liberty files), SPEF (for spef and spef_each), PLATFORM_DIR
# (its setRC.tcl, for the estimates), SCENES, PARASITICS.

foreach name {DB SDC SLOW_LIBS FAST_LIBS SCENES PARASITICS} {
  if {![info exists ::env($name)]} {
    error "scene_parasitics.tcl: $name is not set"
  }
}
set scenes $::env(SCENES)
set parasitics $::env(PARASITICS)
if {$scenes ni {both fast}} {
  error "scene_parasitics.tcl: SCENES must be both or fast, got '$scenes'"
}
if {$parasitics ni {spef spef_each placement global_route}} {
  error "scene_parasitics.tcl: PARASITICS must be spef, spef_each, placement or global_route"
}
set slow_libs $::env(SLOW_LIBS)
set fast_libs $::env(FAST_LIBS)

# The corners differ arc for arc in this kit, which the timer reports once
# per cell and which does not bear on the comparison
suppress_message STA 1111
suppress_message STA 1212
set read {}
foreach file [expr {$scenes eq "both" ? [concat $slow_libs $fast_libs] : $fast_libs}] {
  if {$file ni $read} {
    read_liberty $file
    lappend read $file
  }
}
read_db $::env(DB)
set slow_spef {}
set fast_spef {}
if {$parasitics eq "spef"} {
  read_spef -name shared $::env(SPEF)
  set slow_spef {-spef shared}
  set fast_spef {-spef shared}
} elseif {$parasitics eq "spef_each"} {
  read_spef -name for_slow $::env(SPEF)
  read_spef -name for_fast $::env(SPEF)
  set slow_spef {-spef for_slow}
  set fast_spef {-spef for_fast}
}
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
if {$scenes eq "both"} {
  define_scene func_slow -mode func -liberty $slow_libs {*}$slow_spef
}
define_scene func_fast -mode func -liberty $fast_libs {*}$fast_spef
if {$parasitics in {placement global_route}} {
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    set_routing_layers -signal M2-M7 -clock M2-M7
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
}
foreach end [find_timing_paths -path_delay min -scenes func_fast -group_path_count 1 -endpoint_path_count 1] {
  puts [format "fast hold %.4f ns at %s" [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
}
report_checks -path_delay min -scenes func_fast -from [all_inputs] -fields {cap slew} -digits 4
