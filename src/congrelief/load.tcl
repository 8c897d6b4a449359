#==============================================================================
# load.tcl  Database, Liberty, SDC, scenes and input checks
#==============================================================================

namespace eval congrelief::load {
  variable liberty_cells {}
  variable loaded 0
}

proc congrelief::load::reset {} {
  variable liberty_cells
  set liberty_cells {}
}

proc congrelief::load::block {} {
  set chip [[ord::get_db] getChip]
  if {$chip eq "NULL" || $chip eq ""} {
    ::congrelief::fail DATABASE "no database is loaded"
  }
  return [$chip getBlock]
}

proc congrelief::load::peak_memory_mb {} {
  if {[catch {open /proc/self/status r} channel]} {
    return 0
  }
  set text [read $channel]
  close $channel
  if {[regexp {VmHWM:\s+(\d+)\s+kB} $text -> kb]} {
    return [expr {$kb / 1024}]
  }
  return 0
}

#------------------------------------------------------------------------------
# Liberty
#------------------------------------------------------------------------------

# Each file is read once, even when it is listed at both corners (a macro
# with a single view), and the cells it brought are kept per corner.
proc congrelief::load::read_liberty_files {config} {
  variable liberty_cells
  set read_files {}
  set cells_of_file {}
  dict for {corner entry} [dict get $config corners] {
    set corner_cells {}
    foreach file [dict get $entry liberty] {
      if {![dict exists $cells_of_file $file]} {
        set before [get_names [get_libs -quiet *]]
        if {[catch {read_liberty $file} message]} {
          ::congrelief::fail LIBERTY "cannot read $file: $message"
        }
        set names {}
        foreach library [get_libs -quiet *] {
          set library_name [get_name $library]
          if {$library_name in $before} {
            continue
          }
          foreach cell [get_lib_cells -quiet $library_name/*] {
            lappend names [get_name $cell]
          }
        }
        dict set cells_of_file $file $names
      }
      foreach name [dict get $cells_of_file $file] {
        dict set corner_cells $name 1
      }
    }
    dict set liberty_cells $corner $corner_cells
  }
}

proc congrelief::load::get_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_name $object]
  }
  return $names
}

proc congrelief::load::master_needs_liberty {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

#------------------------------------------------------------------------------
# Input checks
#------------------------------------------------------------------------------

proc congrelief::load::check_placement {block} {
  set unplaced {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend unplaced [$inst getName]
    }
  }
  if {[llength $unplaced]} {
    ::congrelief::fail PLACEMENT "[llength $unplaced] instances are not placed\
      (first: [lindex $unplaced 0])"
  }
  if {[catch {::check_placement} message]} {
    ::congrelief::fail PLACEMENT "placement is not legal: $message"
  }
}

proc congrelief::load::routable_net {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  if {[$net isConnectedByAbutment]} {
    return 0
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  return [expr {$terminals >= 2}]
}

proc congrelief::load::guide_file_nets {file} {
  set names {}
  set channel [open $file r]
  set previous ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "("} {
      dict set names $previous 1
    }
    set previous $line
  }
  close $channel
  return $names
}

proc congrelief::load::check_guides {block config} {
  set guide_file [dict get $config guides]
  set listed {}
  if {$guide_file ne ""} {
    set listed [guide_file_nets $guide_file]
  }
  set missing {}
  foreach net [$block getNets] {
    if {![routable_net $net]} {
      continue
    }
    if {$guide_file ne ""} {
      if {![dict exists $listed [$net getName]]} {
        lappend missing [$net getName]
      }
    } elseif {[llength [$net getGuides]] == 0} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    set source [expr {$guide_file eq "" ? "the database" : $guide_file}]
    ::congrelief::fail GUIDES "[llength $missing] routable signal nets have no guides in\
      $source (first: [lindex $missing 0])"
  }
}

proc congrelief::load::check_liberty {block} {
  variable liberty_cells
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    if {![master_needs_liberty $master]} {
      continue
    }
    foreach corner {slow fast} {
      if {![dict exists $liberty_cells $corner $name]} {
        ::congrelief::fail LIBERTY "master $name has no Liberty cell at the $corner corner"
      }
    }
  }
}

proc congrelief::load::read_mode_sdc {mode entry} {
  dict for {name value} [dict get $entry vars] {
    set ::$name $value
  }
  set file [dict get $entry sdc]
  if {[catch {read_sdc -mode $mode $file} message]} {
    ::congrelief::fail SDC "mode $mode: $file does not read: $message"
  }
}

#------------------------------------------------------------------------------
# Timer settings
#------------------------------------------------------------------------------

# The sign-off scripts time with these three analyses on, and reading an
# SDC does not switch them on in this OpenSTA, so they are set and read back.
proc congrelief::load::set_timer_options {} {
  sta::set_crpr_enabled 1
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  foreach getter {crpr_enabled recovery_removal_checks_enabled gated_clk_checks_enabled} {
    if {![sta::$getter]} {
      ::congrelief::fail TIMER "sta::$getter stays off after it was set"
    }
  }
}

#------------------------------------------------------------------------------
# Load
#------------------------------------------------------------------------------

proc congrelief::load::run {} {
  variable loaded
  set config $::congrelief::config
  if {$config eq ""} {
    ::congrelief::fail CONFIG "no run configuration has been read"
  }
  if {$loaded} {
    ::congrelief::fail DATABASE "the design is already loaded in this session"
  }
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL" && $chip ne ""} {
    ::congrelief::fail DATABASE "a database is already loaded in this session"
  }

  # The two corners do not match arc for arc in some kits, which the timer
  # reports once per cell and which says nothing about this design.
  suppress_message STA 1111
  suppress_message STA 1212
  read_liberty_files $config

  if {[catch {read_db [dict get $config db]} message]} {
    ::congrelief::fail DATABASE "cannot read [dict get $config db]: $message"
  }
  set block [block]

  check_placement $block
  check_guides $block $config
  check_liberty $block

  # The report and the change list name the input as it was read
  set ::congrelief::changes::input_fingerprint [::congrelief::changes::fingerprint $block]

  # Scenes
  set scenes {}
  dict for {mode entry} [dict get $config modes] {
    read_mode_sdc $mode $entry
  }
  dict for {mode entry} [dict get $config modes] {
    foreach corner {slow fast} {
      set name ${mode}_$corner
      if {[catch {define_scene $name -mode $mode \
                    -liberty [dict get $config corners $corner liberty]} message]} {
        ::congrelief::fail SDC "scene $name cannot be defined: $message"
      }
      dict set scenes $name [dict create mode $mode corner $corner]
    }
  }
  set ::congrelief::scenes $scenes

  if {[catch {uplevel #0 [list source [dict get $config rc_script]]} message]} {
    ::congrelief::fail CONFIG "rc_script failed: $message"
  }
  set_timer_options

  if {[dict get $config guides] ne ""} {
    read_guides [dict get $config guides]
  }
  set loaded 1
  return $block
}
