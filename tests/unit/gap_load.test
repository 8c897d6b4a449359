#==============================================================================
# gap_load.test  Restored routes checked against the saved guides
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  set base [unit::build_block guides_base {seed 4}]
  set base_config [unit::config_for $base asap7]

  # One routable net whose guides all lie in the lower left quarter of the
  # die takes an extra M6 guide in the upper right corner, which no route
  # of that net would use
  set detour [unit::path detour.odb]
  set output [unit::on_db $base [string map [list @OUT@ $detour] {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set chosen ""
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2
          || [llength [$net getGuides]] == 0} {
        continue
      }
      set inside 1
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMax] > 12 * $dbu || [$box yMax] > 12 * $dbu} {
          set inside 0
          break
        }
      }
      if {$inside} {
        set chosen $net
        break
      }
    }
    if {$chosen eq ""} {
      error "no net has its guides in the lower left quarter"
    }
    set box [[lindex [$chosen getGuides] 0] getBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x1 [expr {22 * $dbu}]
    set y1 [expr {22 * $dbu}]
    set layer [[ord::get_db] getTech]
    set layer [$layer findLayer M6]
    odb::dbGuide_create $chosen $layer $layer \
      [odb::new_Rect [expr {$x1 - $width}] [expr {$y1 - $height}] $x1 $y1] 0
    puts "DETOUR [$chosen getName] [llength [$chosen getGuides]]"
    write_db @OUT@
  }] detour]
  if {![regexp {DETOUR (\S+) (\d+)} $output -> detour_net guide_count]} {
    error "the detour guide was not written: [string range $output end-400 end]"
  }

  # Routing layers that the saved guides were not made with
  set narrow_route [unit::write_file [unit::path narrow_route.tcl] \
    "set_global_routing_layer_adjustment M2-M4 0.5\nset_routing_layers -signal M2-M4 -clock M4-M7\n"]

  # Every way in which a run failed to stop on the guide check as bad
  # input: exit status 2, one CHECK line tagged GUIDES, input database
  # unchanged and no output written
  proc guide_stop_problems {result odb md5 config output} {
    set problems {}
    if {[dict get $result status] != 2} {
      lappend problems "exit status [dict get $result status], expected 2"
    }
    set tags [regexp -all -inline -line {congrelief: ([A-Z_]+): } [dict get $result output]]
    set tags [lmap {line tag} $tags {set tag}]
    if {$tags ne "GUIDES"} {
      lappend problems "check tags '$tags', expected exactly GUIDES:\
        [unit::tail_of [dict get $result log] 4]"
    }
    if {[unit::md5 $odb] ne $md5} {
      lappend problems "input database was modified"
    }
    foreach name {report.json report.txt changes.tcl} {
      if {[file exists [file join [dict get $config out_dir] $name]]} {
        lappend problems "$name was written"
      }
    }
    if {$output ne "" && [file exists $output]} {
      lappend problems "result database was written"
    }
    return $problems
  }
}

#------------------------------------------------------------------------------
# Tests
#------------------------------------------------------------------------------

test gap_load-1 {the detour guide is in the database that the stop tests read} -setup unit::ready -body {
  set db [unit::open_db $detour]
  set count [llength [[[unit::block_of $db] findNet $detour_net] getGuides]]
  unit::close_db $db
  expr {$count == $guide_count && $count >= 2}
} -result 1

test gap_load-2 {unedited guides restored with their own settings pass the load} -setup unit::ready -body {
  set config [dict replace $base_config out_dir [unit::path clean_out]]
  set result [unit::tool analyze [unit::write_config clean $config]]
  list [dict get $result status] [unit::check_lines [dict get $result output]] \
    [file exists [file join [dict get $config out_dir] report.json]]
} -result {0 {} 1}

test gap_load-3 {a saved guide that the restored route lacks stops relief with GUIDES} -setup unit::ready -body {
  set config [dict replace $base_config db $detour out_dir [unit::path detour_out]]
  set md5 [unit::md5 $detour]
  set result_odb [unit::path detour_relieved.odb]
  set result [unit::tool relieve [unit::write_config detour $config] -output $result_odb]
  guide_stop_problems $result $detour $md5 $config $result_odb
} -result {}

test gap_load-4 {routing layers other than the guides' stop analysis with GUIDES} -setup unit::ready -body {
  set config [dict replace $base_config out_dir [unit::path narrow_out] route_script $narrow_route]
  set md5 [unit::md5 $base]
  set result [unit::tool analyze [unit::write_config narrow $config]]
  guide_stop_problems $result $base $md5 $config ""
} -result {}

test gap_load-5 {routing layers other than the guides' stop relief with GUIDES} -setup unit::ready -body {
  set config [dict replace $base_config out_dir [unit::path narrow_relief_out] route_script $narrow_route]
  set md5 [unit::md5 $base]
  set result_odb [unit::path narrow_relieved.odb]
  set result [unit::tool relieve [unit::write_config narrow_relief $config] -output $result_odb]
  guide_stop_problems $result $base $md5 $config $result_odb
} -result {}

# Relief with no trials allowed, so that only the load and the outputs run
test gap_load-6 {relief restores the unedited guides with their own settings and goes on} -setup unit::ready -body {
  set config [dict replace $base_config out_dir [unit::path clean_relief_out]]
  dict set config caps {padding 0 blockage 0 gap 0 macro 0 pin_swap 0 buffer 0}
  set result [unit::tool relieve [unit::write_config clean_relief $config]]
  list [dict get $result status] [unit::check_lines [dict get $result output]] \
    [file exists [file join [dict get $config out_dir] changes.tcl]]
} -result {0 {} 1}

unit::end
