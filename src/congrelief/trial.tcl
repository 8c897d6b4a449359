#==============================================================================
# trial.tcl  Apply, legalize, reroute, judge, keep or undo
#==============================================================================

namespace eval congrelief::trial {
  variable baseline   {}
  variable tried      {}
  variable kept       {}
  variable steps      {}
  variable open       0
  variable incremental 0
  variable next_id    1
  variable check_undo [expr {[info exists ::env(CONGRELIEF_CHECK_UNDO)] && $::env(CONGRELIEF_CHECK_UNDO)}]
  variable seconds    {}
  variable run_start  0
  variable deadline_ms ""
  variable first_trial 0
  variable last_trial 0
  variable load_seconds 0.0
  variable time_stopped 0
  variable spot_scene ""
  variable routes     {}
  variable timing     fresh
  variable clock_hold {}
  variable spot_drift 0
  variable phases     {}
  variable lap_start  0
  variable guide_cache {}
  variable repeating  {}
  variable blamed     {}
  variable hold_reference {}
  variable spot_peaks {}
  variable spot_cells {}
  variable refused_by ""
}

proc congrelief::trial::reset {} {
  variable baseline
  variable tried
  variable kept
  variable steps
  variable open
  variable incremental
  variable next_id
  variable seconds
  variable routes
  variable timing
  set baseline {}
  set tried {}
  set kept {}
  set steps {}
  set open 0
  set incremental 0
  set next_id 1
  set seconds {}
  variable time_stopped
  variable spot_scene
  set time_stopped 0
  set spot_scene ""
  set routes [dict create undo_drift 0 resyncs 0 resync_drift 0 \
                resync_seconds 0.0 full_route_seconds 0.0]
  set timing fresh
  variable guide_cache
  variable spot_drift
  set guide_cache {}
  set spot_drift 0
  variable repeating
  variable last_table
  variable blamed
  set repeating {}
  set blamed {}
  unset -nocomplain last_table
  variable hold_reference
  variable spot_peaks
  set hold_reference {}
  set spot_peaks {}
  variable deadline_ms
  variable first_trial
  variable last_trial
  set deadline_ms ""
  set first_trial 0
  set last_trial 0
}

#------------------------------------------------------------------------------
# Names
#------------------------------------------------------------------------------

proc congrelief::trial::next_name {prefix} {
  set block [ord::get_db_block]
  while 1 {
    set number 1
    if {[dict exists $::congrelief::counters $prefix]} {
      set number [dict get $::congrelief::counters $prefix]
    }
    dict set ::congrelief::counters $prefix [expr {$number + 1}]
    set name $prefix$number
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
      return $name
    }
  }
}

#------------------------------------------------------------------------------
# Routes
#------------------------------------------------------------------------------

# The full route at load leaves the router holding every net, and each trial
# then reroutes only the nets whose pins it moved or rewired. Clock nets are
# marked special for the length of an incremental session, so that a moved
# register does not send a net of thousands of sinks back through the maze
# router; their routes stay as they were, and the map replaces them by the
# tree allowance anyway.
proc congrelief::trial::full_route {{config ""}} {
  variable routes
  if {$config ne "" && $::congrelief::config eq ""} {
    set ::congrelief::config $config
  }
  set start [clock milliseconds]
  ::congrelief::grid::route_settings
  ::congrelief::grid::global_route -allow_congestion
  if {[info exists routes] && $routes ne ""} {
    dict set routes full_route_seconds [expr {[dict get $routes full_route_seconds] \
                                              + ([clock milliseconds] - $start) / 1000.0}]
  }
}

proc congrelief::trial::hold_clock_routes {} {
  variable clock_hold
  set clock_hold {}
  set block [ord::get_db_block]
  foreach name [dict keys $::congrelief::grid::clock_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setSpecial
      lappend clock_hold $net
    }
  }
}

proc congrelief::trial::release_clock_routes {} {
  variable clock_hold
  foreach net $clock_hold {
    $net clearSpecial
  }
  set clock_hold {}
}

# The router writes the guides of a few nets again on top of their own at
# the end of each incremental session (nets of block ports among them), so
# their guide count doubles with every trial and the trial time with it.
# Exact repeats are deleted after every session.
proc congrelief::trial::drop_repeated_guides {} {
  variable repeating
  set block [ord::get_db_block]
  dict for {name -} $repeating {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset repeating $name
      continue
    }
    set seen {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set key [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                 [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      if {[dict exists $seen $key]} {
        odb::dbGuide_destroy $guide
      } else {
        dict set seen $key 1
      }
    }
  }
}

# Guides are kept as the router wrote them and compared by the GCells and
# layers they cover, because the same route comes back in another form
# once the router has restored it from the database's guides.
proc congrelief::trial::guide_table {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set table {}
  foreach {all name body} [regexp -all -inline {(?n)^(\S+)\n\(\n((?:[^)].*\n)*)\)} $text] {
    dict set table $name $body
  }
  return $table
}

# A net whose guides differ from the last table written is checked for
# repeated guides
proc congrelief::trial::write_guide_table {} {
  variable last_table
  variable repeating
  set file [::congrelief::scratch_file guides_[clock microseconds].txt]
  [ord::get_db_block] writeGuides $file
  set table [guide_table $file]
  file delete $file
  if {[info exists last_table]} {
    dict for {name body} $table {
      if {![dict exists $last_table $name] || [dict get $last_table $name] eq $body} {
        continue
      }
      set lines [split [string trim $body] \n]
      if {[llength [lsort -unique $lines]] < [llength $lines]} {
        dict set repeating $name 1
      }
    }
  }
  set last_table $table
  return $table
}

proc congrelief::trial::guide_cells {body} {
  set cells {}
  foreach {x0 y0 x1 y1 layer} [regexp -all -inline {\S+} $body] {
    set c1 [::congrelief::grid::column_of [expr {$x1 - 1}]]
    set r1 [::congrelief::grid::row_of [expr {$y1 - 1}]]
    for {set c [::congrelief::grid::column_of $x0]} {$c <= $c1} {incr c} {
      for {set r [::congrelief::grid::row_of $y0]} {$r <= $r1} {incr r} {
        dict set cells "$layer $c $r" 1
      }
    }
  }
  return [lsort [dict keys $cells]]
}

proc congrelief::trial::same_route {a b} {
  return [expr {$a eq $b || [guide_cells $a] eq [guide_cells $b]}]
}

proc congrelief::trial::changed_nets {before after} {
  set changed {}
  dict for {name body} $after {
    if {![dict exists $before $name] || ![same_route [dict get $before $name] $body]} {
      lappend changed $name
    }
  }
  dict for {name body} $before {
    if {![dict exists $after $name]} {
      lappend changed $name
    }
  }
  return $changed
}

# GCell window {c0 r0 c1 r1} that holds every guide of the named nets in
# any of the tables, or empty when they have none
proc congrelief::trial::guide_window {tables names} {
  set c0 1e9
  set r0 1e9
  set c1 -1
  set r1 -1
  foreach table $tables {
    foreach name $names {
      if {![dict exists $table $name]} {
        continue
      }
      foreach {x0 y0 x1 y1 layer} [regexp -all -inline {\S+} [dict get $table $name]] {
        set c0 [expr {min($c0, [::congrelief::grid::column_of $x0])}]
        set r0 [expr {min($r0, [::congrelief::grid::row_of $y0])}]
        set c1 [expr {max($c1, [::congrelief::grid::column_of [expr {$x1 - 1}]])}]
        set r1 [expr {max($r1, [::congrelief::grid::row_of [expr {$y1 - 1}]])}]
      }
    }
  }
  if {$c1 < 0} {
    return ""
  }
  return [list [expr {int($c0)}] [expr {int($r0)}] $c1 $r1]
}

proc congrelief::trial::reroute_touched {nets} {
  variable incremental
  if {!$incremental} {
    ::congrelief::fail TRIAL "reroute outside an open trial"
  }
}

# After each hot spot that kept a change, one full route takes the place of
# the incremental state, and the nets whose guides it changes are counted as
# the drift of the incremental routes.
proc congrelief::trial::resync {} {
  variable routes
  set start [clock milliseconds]
  set before [current_guides]
  full_route
  variable guide_cache
  set guide_cache [write_guide_table]
  set drift [llength [changed_nets $before $guide_cache]]
  ::congrelief::grid::reread_map
  ::congrelief::timer::update
  set_timing fresh
  dict incr routes resyncs
  dict incr routes resync_drift $drift
  dict set routes resync_seconds [expr {[dict get $routes resync_seconds] \
                                        + ([clock milliseconds] - $start) / 1000.0}]
  ::congrelief::log "routes re-synchronized by a full route, $drift nets moved"
  return $drift
}

#------------------------------------------------------------------------------
# Map and timing of a trial
#------------------------------------------------------------------------------

# The router's grid is read again without the per-net segments: clock nets
# are not rerouted during trials, so their usage is subtracted as last read.
proc congrelief::trial::read_map {} {
  set grid [::congrelief::grid::read_router_grid]
  set grid [::congrelief::grid::subtract_clock_usage $grid]
  dict for {layer entries} $::congrelief::grid::allowance {
    dict for {key parts} $entries {
      set extra 0.0
      dict for {part value} $parts {
        set extra [expr {$extra + $value}]
      }
      set current 0
      if {[dict exists $grid use $layer $key]} {
        set current [dict get $grid use $layer $key]
      }
      dict set grid use $layer $key [expr {max(0, $current + int(round($extra)))}]
    }
  }
  set ::congrelief::grid $grid
  return $grid
}

# The router's usage is read back inside a window only, and the rest of
# the map is kept from the reading before
proc congrelief::trial::read_window {grid window} {
  if {$window eq ""} {
    return $grid
  }
  return [::congrelief::grid::read_window $window $grid]
}

# GCells and layers inside a window whose usage or capacity differ
proc congrelief::trial::map_differences {a b window} {
  if {$window eq ""} {
    return 0
  }
  lassign $window c0 r0 c1 r1
  set count 0
  foreach name [dict keys [dict get $a layers]] {
    for {set c $c0} {$c <= $c1} {incr c} {
      for {set r $r0} {$r <= $r1} {incr r} {
        foreach part {use cap} {
          set x [expr {[dict exists $a $part $name $c,$r] ? [dict get $a $part $name $c,$r] : 0}]
          set y [expr {[dict exists $b $part $name $c,$r] ? [dict get $b $part $name $c,$r] : 0}]
          if {$x != $y} {
            incr count
            break
          }
        }
      }
    }
  }
  return $count
}

# Guides as the router holds them now, from the last trial when nothing
# has rerouted since
proc congrelief::trial::current_guides {} {
  variable guide_cache
  if {$guide_cache eq ""} {
    set guide_cache [write_guide_table]
  }
  return $guide_cache
}

# Signal pins per GCell of a set of instances, as grid::count_pins counts
# them, so that the pin map is updated for the touched cells only.
proc congrelief::trial::pin_counts {names} {
  set block [ord::get_db_block]
  set counts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict incr counts [::congrelief::grid::pin_gcell $iterm]
    }
  }
  return $counts
}

proc congrelief::trial::update_pins {before after} {
  set pins $::congrelief::grid::pins
  dict for {key count} $before {
    set value [expr {[::congrelief::grid::pins_at $key] - $count}]
    if {$value > 0} {
      dict set pins $key $value
    } else {
      dict unset pins $key
    }
    set ::congrelief::grid::pins $pins
  }
  dict for {key count} $after {
    dict set pins $key [expr {[::congrelief::grid::pins_at $key] + $count}]
    set ::congrelief::grid::pins $pins
  }
  set ::congrelief::grid::pins $pins
}

# Timing is brought up to date with parasitics from the global routes of
# every net only when a trial has passed its map checks, since that is the
# costly step; a rejected trial leaves the figures of the last update.
proc congrelief::trial::set_timing {state} {
  variable timing
  set timing $state
}

proc congrelief::trial::fresh_timing {} {
  variable timing
  if {$timing ne "fresh"} {
    ::congrelief::timer::update
    set timing fresh
  }
}

#------------------------------------------------------------------------------
# Baseline and budgets
#------------------------------------------------------------------------------

# Cell area counts standard cells only: macros, end caps, taps and fillers
# (LEF classes BLOCK, ENDCAP, CORE WELLTAP and CORE SPACER) are left out,
# as in the baseline's growth g that sets the area budget.
proc congrelief::trial::cell_area {} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / $dbu / $dbu}]
}

proc congrelief::trial::start {} {
  variable baseline
  set scenes {}
  foreach name [::congrelief::timer::scene_names] {
    dict set scenes $name [::congrelief::timer::setup_of $name]
  }
  set baseline [dict create scenes $scenes area [cell_area] overflow [::congrelief::grid::overflow_in] \
                  spent [dict create setup_wns_ns 0.0 setup_tns_ns 0.0 area_um2 0.0]]

  # Hold reference of every endpoint at the fast corner
  variable hold_reference
  set hold_reference [::congrelief::timer::min_path_delays [::congrelief::timer::scene_names fast]]
  return $baseline
}

# Losses are compared with their budget at 1 ps
proc congrelief::trial::over_budget {loss name} {
  return [expr {round($loss * 1000.0) > round([budget $name] * 1000.0)}]
}

proc congrelief::trial::budget {name} {
  return [dict get $::congrelief::config budgets $name]
}

proc congrelief::trial::cap_of {class} {
  set caps [dict get $::congrelief::config caps]
  if {[dict exists $caps $class]} {
    return [dict get $caps $class]
  }
  return 0
}

proc congrelief::trial::count {table class} {
  if {[dict exists $table $class]} {
    return [dict get $table $class]
  }
  return 0
}

proc congrelief::trial::within_cap {class {scope ""}} {
  variable tried
  set key [expr {$scope eq "" ? $class : "$class:$scope"}]
  return [expr {[count $tried $key] < [cap_of $class]}]
}

#------------------------------------------------------------------------------
# Steps
#------------------------------------------------------------------------------

proc congrelief::trial::step {words} {
  variable steps
  set result [::congrelief::changes::run_step $words]
  lappend steps [list {*}$words]
  return $result
}

proc congrelief::trial::legalize {names} {
  if {[llength $names] == 0} {
    return
  }
  step [list legalize -insts $names]
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    step [list expect -inst $name -location [$inst getLocation] -orient [$inst getOrient]]
  }
}

#------------------------------------------------------------------------------
# Measures
#------------------------------------------------------------------------------

proc congrelief::trial::spot_keys {hotspot} {
  set keys {}
  set gcells [dict get $hotspot gcells]
  if {[dict exists $gcells list]} {
    set gcells [dict get $gcells list]
  }
  foreach cell $gcells {
    if {[llength $cell] == 2} {
      lappend keys [join $cell ,]
    } else {
      lappend keys $cell
    }
  }
  return $keys
}

# The ratio is that of the two lowest layers, by which a pin-access spot
# gains, and peak the ratio over every layer, which the report gives.
# Both are kept for each spot as relief first and last measured them.
proc congrelief::trial::spot_measure {hotspot {grid ""}} {
  variable spot_peaks
  set keys [spot_keys $hotspot]
  set low [::congrelief::grid::low_layers]
  set measure [dict create \
    overflow [::congrelief::grid::overflow_in $keys "" $grid] \
    ratio    [::congrelief::grid::peak_ratio_in $keys $low $grid] \
    peak     [::congrelief::grid::peak_ratio_in $keys [dict keys [dict get $::congrelief::grid layers]] $grid] \
    pins     [::congrelief::grid::peak_pins_in $keys]]
  if {[dict exists $hotspot edge]} {
    dict set measure hazards [::congrelief::trace::edge_hazard_count [dict get $hotspot edge]]
  }
  if {$grid eq "" && [dict exists $hotspot id]} {
    set id [dict get $hotspot id]
    set now [list [dict get $measure peak] [dict get $measure ratio]]
    set first [expr {[dict exists $spot_peaks $id] ? [dict get $spot_peaks $id first] : $now}]
    dict set spot_peaks $id [dict create first $first last $now]
  }
  return $measure
}

proc congrelief::trial::gained {class before after} {
  if {[dict exists $before hazards]} {
    return [expr {[dict get $after hazards] < [dict get $before hazards]}]
  }
  if {$class eq "pin_access"} {
    set ratio_down [expr {[dict get $after ratio] < [dict get $before ratio] - 1e-9}]
    set pins_down [expr {[dict get $after pins] < [dict get $before pins]}]
    set ratio_up [expr {[dict get $after ratio] > [dict get $before ratio] + 1e-9}]
    set pins_up [expr {[dict get $after pins] > [dict get $before pins]}]
    return [expr {($ratio_down || $pins_down) && !$ratio_up && !$pins_up}]
  }
  return [expr {[dict get $after overflow] < [dict get $before overflow]}]
}

# Region of a spot: its GCells, the GCells they enclose and a ring one
# GCell wide around both, clipped to the grid. Enclosed GCells are those
# that a 4-connected walk from outside the spot's bounding box cannot reach.
proc congrelief::trial::spot_region {keys} {
  set cols [dict get $::congrelief::grid cols]
  set rows [dict get $::congrelief::grid rows]
  set spot {}
  set c0 $cols
  set r0 $rows
  set c1 -1
  set r1 -1
  foreach key $keys {
    dict set spot $key 1
    lassign [split $key ,] c r
    set c0 [expr {min($c0, $c)}]
    set r0 [expr {min($r0, $r)}]
    set c1 [expr {max($c1, $c)}]
    set r1 [expr {max($r1, $r)}]
  }

  # Walk from the frame around the bounding box
  incr c0 -1
  incr r0 -1
  incr c1
  incr r1
  set outside {}
  set queue {}
  for {set c $c0} {$c <= $c1} {incr c} {
    lappend queue $c,$r0 $c,$r1
  }
  for {set r $r0} {$r <= $r1} {incr r} {
    lappend queue $c0,$r $c1,$r
  }
  while {[llength $queue]} {
    set queue [lassign $queue key]
    if {[dict exists $outside $key] || [dict exists $spot $key]} {
      continue
    }
    dict set outside $key 1
    lassign [split $key ,] c r
    foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
      set nc [expr {$c + $dc}]
      set nr [expr {$r + $dr}]
      if {$nc >= $c0 && $nc <= $c1 && $nr >= $r0 && $nr <= $r1} {
        lappend queue $nc,$nr
      }
    }
  }
  set enclosed {}
  for {set c [expr {$c0 + 1}]} {$c < $c1} {incr c} {
    for {set r [expr {$r0 + 1}]} {$r < $r1} {incr r} {
      if {![dict exists $spot $c,$r] && ![dict exists $outside $c,$r]} {
        dict set enclosed $c,$r 1
      }
    }
  }

  # Ring around the spot and its enclosed GCells
  set ring {}
  foreach key [concat [dict keys $spot] [dict keys $enclosed]] {
    lassign [split $key ,] c r
    foreach dc {-1 0 1} {
      foreach dr {-1 0 1} {
        set nc [expr {$c + $dc}]
        set nr [expr {$r + $dr}]
        if {$nc < 0 || $nr < 0 || $nc >= $cols || $nr >= $rows} {
          continue
        }
        set near $nc,$nr
        if {![dict exists $spot $near] && ![dict exists $enclosed $near]} {
          dict set ring $near 1
        }
      }
    }
  }
  return [dict create spot $spot enclosed $enclosed ring $ring]
}

# GCells of every spot but one, open or closed
proc congrelief::trial::other_spot_gcells {own_id} {
  set cells {}
  dict for {id spot} $::congrelief::hotspots {
    if {$id eq $own_id} {
      continue
    }
    foreach key [spot_keys $spot] {
      dict set cells $key $id
    }
  }
  return $cells
}

# Overflow may not grow in a GCell outside the spot's region, nor in a GCell
# of another spot. The enclosed GCells and the ring may take some, when they
# belong to no other spot and the region as a whole loses more overflow than
# they gain. Returns the violations, each as text, the first the worst.
proc congrelief::trial::outside_growth {own_id keys before after} {
  set region [spot_region $keys]
  set spot [dict get $region spot]
  set near [dict merge [dict get $region enclosed] [dict get $region ring]]
  set others [other_spot_gcells $own_id]
  set grown {}
  set ring_gain 0
  set ring_cells {}
  dict for {key layers} [::congrelief::grid::overflow_cells $after] {
    if {[dict exists $spot $key]} {
      continue
    }
    dict for {layer over} $layers {
      set old [::congrelief::grid::overflow_at $layer $key $before]
      if {$over <= $old} {
        continue
      }
      set rise [expr {$over - $old}]
      if {[dict exists $others $key]} {
        lappend grown "$key $layer +$rise in [dict get $others $key]"
      } elseif {[dict exists $near $key]} {
        incr ring_gain $rise
        lappend ring_cells "$key $layer +$rise"
      } else {
        lappend grown "$key $layer +$rise outside the region"
      }
    }
  }
  if {$ring_gain > 0} {
    set region_keys [concat [dict keys $spot] [dict keys $near]]
    set fall [expr {[::congrelief::grid::overflow_in $region_keys "" $before] \
                      - [::congrelief::grid::overflow_in $region_keys "" $after]}]
    if {$fall <= $ring_gain} {
      lappend grown "[lindex $ring_cells 0] in the ring, where the region falls by $fall\
        against $ring_gain gained"
    }
  }
  return $grown
}

# Rerouted nets whose new route enters a GCell and layer where overflow
# grew outside the region or in another spot. These, and the nets whose
# slew or capacitance limit a trial breaks, are left alone by the caller's
# narrower retry.
proc congrelief::trial::nets_into {grown moved after} {
  set wanted {}
  foreach item $grown {
    if {[string match "* in the ring, *" $item]} {
      continue
    }
    lassign $item key layer
    lassign [split $key ,] c r
    dict set wanted "$layer $c $r" 1
  }
  set nets {}
  if {[dict size $wanted] == 0} {
    return $nets
  }
  foreach name $moved {
    if {![dict exists $after $name]} {
      continue
    }
    foreach cell [guide_cells [dict get $after $name]] {
      if {[dict exists $wanted $cell]} {
        lappend nets $name
        break
      }
    }
  }
  return $nets
}

proc congrelief::trial::nets_of_pins {pins} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  return [dict keys $nets]
}

proc congrelief::trial::pin_access_cells {grid pins} {
  set cells {}
  dict for {key count} $pins {
    if {[::congrelief::hotspot::pin_access_at $key $count $grid]} {
      dict set cells $key 1
    }
  }
  return $cells
}

# No GCell may become a pin-access GCell, and a pin-access GCell outside the
# spot on trial (spot_cells) may take neither a higher peak ratio on the two
# lowest layers nor more pins. Returns the violations as text, the first
# the one to report. The spot comes in a variable because tests replace
# this proc with two-argument stubs.
proc congrelief::trial::new_pin_access {before_grid before_pins} {
  variable spot_cells
  set old [pin_access_cells $before_grid $before_pins]
  set problems {}
  foreach key [dict keys [pin_access_cells $::congrelief::grid $::congrelief::grid::pins]] {
    if {![dict exists $old $key]} {
      lappend problems "GCell $key passes the pin-access thresholds"
    }
  }

  # Pin-access GCells outside the spot
  set spot {}
  foreach key $spot_cells {
    dict set spot $key 1
  }
  set low [::congrelief::grid::low_layers]
  foreach key [dict keys $old] {
    if {[dict exists $spot $key]} {
      continue
    }
    set ratio_before [::congrelief::grid::peak_ratio_in [list $key] $low $before_grid]
    set ratio_after [::congrelief::grid::peak_ratio_in [list $key] $low]
    set pins_before [expr {[dict exists $before_pins $key] ? [dict get $before_pins $key] : 0}]
    set pins_after [::congrelief::grid::pins_at $key]
    if {$ratio_after > $ratio_before + 1e-9} {
      lappend problems [format "pin-access GCell %s outside the spot rises from ratio %.3f to %.3f" \
                          $key $ratio_before $ratio_after]
    } elseif {$pins_after > $pins_before} {
      lappend problems "pin-access GCell $key outside the spot rises from $pins_before to $pins_after pins"
    }
  }
  return $problems
}

# Slew and capacitance violators on the pins of a set of nets, as a dict of
# "scene check pin" to slack in the report's units. One report per scene
# and check, at both corners, covers the whole block, and only the pins of
# the nets are kept, so that the same pins are compared before and after a
# trial.
proc congrelief::trial::limit_violators {nets} {
  set wanted {}
  foreach name $nets {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      dict set wanted [get_full_name $pin] 1
    }
    foreach port [get_ports -quiet -of_objects $net] {
      dict set wanted [get_full_name $port] 1
    }
  }
  if {[dict size $wanted] == 0} {
    return {}
  }
  return [limit_violators_all $wanted]
}

proc congrelief::trial::limit_violators_all {{wanted ""}} {
  set result {}
  foreach scene [::congrelief::timer::scene_names] {
    foreach check {slew capacitance} {
      dict for {pin slack} [::congrelief::timer::limit_violations $scene -max_$check] {
        if {$wanted eq "" || [dict exists $wanted $pin]} {
          dict set result [list $scene $check $pin] $slack
        }
      }
    }
  }
  return $result
}

# Violators after a trial that were not violators before it
proc congrelief::trial::newly_broken {before after} {
  set broken {}
  dict for {key slack} $after {
    if {![dict exists $before $key]} {
      lappend broken $key
    }
  }
  return $broken
}

proc congrelief::trial::touched_pins {insts nets} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set pins [::congrelief::changes::pin_name $iterm] 1
      }
    }
  }
  # The sinks of a clock net are register clock pins, whose slack is no
  # data-path delay while clocks are ideal, so clock nets are left out.
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [::congrelief::grid::is_clock_net $name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set pins [::congrelief::changes::pin_name $iterm] 1
      }
    }
  }
  return [dict keys $pins]
}

# Minimum data arrival at the fast corner on the endpoints that a set of
# pins reaches, keyed as the reference that start takes from the input
proc congrelief::trial::hold_delays {pins} {
  set endpoints [::congrelief::timer::fanout_endpoints $pins]
  return [::congrelief::timer::min_path_delays [::congrelief::timer::scene_names fast] $endpoints]
}

# Largest loss against the input's figures, as {loss_ns "scene endpoint"}.
# A loss is taken on the data arrival while the worst path keeps its
# launching clock. Once another clock launches it, the launch times
# differ and the hold slack is compared instead, since the requirement at
# the endpoint moves with the clock.
proc congrelief::trial::hold_loss {now} {
  variable hold_reference
  set worst 0.0
  set where ""
  dict for {key figures} $now {
    if {![dict exists $hold_reference $key]} {
      continue
    }
    lassign [dict get $hold_reference $key] arrival clock slack
    lassign $figures now_arrival now_clock now_slack
    if {$clock eq $now_clock} {
      set loss [expr {$arrival - $now_arrival}]
    } else {
      set loss [expr {$slack - $now_slack}]
    }
    if {$loss > $worst} {
      set worst $loss
      set where $key
    }
  }
  return [list $worst $where]
}

# A gap holds sites for buffers that do not exist yet, so the map of a
# trial cannot show its gain, and it is left to the final look-ahead. That
# look-ahead also judges every list that the final check builds in a
# child run, which runs with its own look-ahead off. Without any look-ahead
# a gap must gain like every other change.
proc congrelief::trial::judged_later {class} {
  return [expr {$class eq "gap" && [final_check_follows]}]
}

proc congrelief::trial::final_check_follows {} {
  return [expr {[::congrelief::lookahead::enabled] || [llength $::congrelief::relief::exclude]
                || $::congrelief::rebuild::active}]
}

# A macro guide reroutes the whole block, and routes that shift near its
# moved pins can fill a GCell far from the spot by a track. Where a final
# look-ahead follows, growth in GCells of no other spot is left to it and
# recorded with the change, so that the look-ahead can blame the guide
# there. Growth in another spot still refuses the guide.
proc congrelief::trial::defer_growth {grown} {
  set refused {}
  set deferred {}
  foreach item $grown {
    if {[string match "* outside the region" $item] || [string match "* in the ring, *" $item]} {
      lappend deferred [lrange $item 0 2]
    } else {
      lappend refused $item
    }
  }
  return [list $refused $deferred]
}

proc congrelief::trial::placement_legal {} {
  return [expr {![catch {::check_placement} message]}]
}

#------------------------------------------------------------------------------
# Trial
#------------------------------------------------------------------------------

# A candidate holds: class, kind, hotspot (id), scope (cap scope, may be
# empty), edits (change-list steps before the legalization), free (cells to
# legalize), after (steps after it), nets (nets it rewires or moves), and
# pins (pins whose minimum path delay is watched).
proc congrelief::trial::run {candidate} {
  variable steps
  variable open
  variable incremental
  variable next_id
  variable tried
  variable kept
  variable baseline
  variable check_undo
  variable seconds
  variable routes
  variable guide_cache
  variable spot_cells

  set start [clock milliseconds]
  variable first_trial
  variable last_trial
  if {$first_trial == 0} {
    set first_trial $start
  }
  variable blamed
  variable spot_scene
  variable refused_by
  set blamed {}
  set refused_by ""
  if {$spot_scene eq ""} {
    set spot_scene [dict get [::congrelief::timer::worst_setup] scene]
  }
  set class [dict get $candidate class]
  set scope [expr {[dict exists $candidate scope] ? [dict get $candidate scope] : ""}]
  set key [expr {$scope eq "" ? $class : "$class:$scope"}]

  # A kept change applied again in a built list keeps its id and does not
  # count against the caps, since it was counted when first tried
  if {[dict exists $candidate id]} {
    set id [dict get $candidate id]
  } else {
    dict incr tried $key
    set id C$next_id
    incr next_id
  }
  set candidate [dict remove $candidate id]
  set hotspot_id [dict get $candidate hotspot]
  set hotspot [dict get $::congrelief::hotspots $hotspot_id]
  set keys [spot_keys $hotspot]
  set block [ord::get_db_block]
  set spot_class [dict get $hotspot class]
  set netlist_edit [expr {[lsearch -regexp [lmap words [dict get $candidate edits] {lindex $words 0}] \
                             {^(insert_buffer|remove_buffer)$}] >= 0}]
  set macro_edit [expr {[dict get $candidate kind] eq "macro"}]

  # State before
  set grid_before $::congrelief::grid
  set pins_before $::congrelief::grid::pins
  set counters_before $::congrelief::counters
  set padding_before $::congrelief::cl::padding
  set blockages_before $::congrelief::cl::blockages
  set measure_before [spot_measure $hotspot]
  lap ""
  set guides_before [current_guides]
  lap guides
  set touched [touched_instances $candidate]
  set touched_pins_before [pin_counts $touched]
  set places_before [locations $touched]
  lap state
  fresh_timing
  lap timer_update
  set watched_nets [dict get $candidate nets]
  set violations_before [limit_violators $watched_nets]
  set fingerprint_before [expr {$check_undo ? [::congrelief::changes::fingerprint] : ""}]
  set floorplan_before [expr {$macro_edit ? [::congrelief::relief::floorplan_state] : ""}]
  lap hold_slew_before

  # Apply
  # The resizer updates parasitics after each of its edits, and with
  # parasitics from global routes it would open its own incremental route
  # inside the trial's, so netlist edits run on placement parasitics.
  if {$netlist_edit} {
    ::estimate_parasitics -placement
    set_timing stale
  }
  set steps {}
  set open 1
  set reason ""
  set verdict undone
  set ::congrelief::cl::removed {}
  set record [dict create id $id class $class kind [dict get $candidate kind] \
                args [dict get $candidate args] hotspot $hotspot_id]
  set locked {}
  if {[llength [dict get $candidate free]]} {
    set locked [::congrelief::cl::lock_all_but [dict get $candidate free]]
    set ::congrelief::cl::prelocked 1
  }
  # The journal covers the reroute as well, so that undo gives back the
  # guides and the router restores the old routes from them instead of
  # routing the nets again. A macro guide rebuilds rows, taps and the
  # supply grid, which the journal does not hold, so it is taken back from
  # a copy of the floorplan and routed in full instead.
  if {!$macro_edit} {
    hold_clock_routes
    odb::dbDatabase_beginEco $block
    ::congrelief::grid::global_route -start_incremental
  }
  set incremental 1
  set ::congrelief::relief::last_move {}
  try {
    step [list change -id $id -kind [dict get $candidate kind] -hotspot $hotspot_id]
    foreach words [dict get $candidate edits] {
      step $words
    }
    if {$macro_edit} {
      set macro_moved [dict keys $::congrelief::relief::last_move]
      foreach name [concat [touched_instances $candidate] $macro_moved] {
        set inst [$block findInst $name]
        step [list expect -inst $name -location [$inst getLocation] -orient [$inst getOrient]]
      }
      dict set candidate free $macro_moved
    } else {
      legalize [dict get $candidate free]
    }
    foreach words [dict get $candidate after] {
      step $words
    }
    # A removed buffer takes one of its two nets with it
    set all_nets {}
    set rerouted {}
    foreach name [lsort -unique [concat $watched_nets [nets_of_insts [dict get $candidate free]]]] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      lappend all_nets $name
      if {[$net getSigType] ne "CLOCK" && ![::congrelief::grid::is_clock_net $name]} {
        lappend rerouted $name
      }
    }
    # Clock nets are held on their old routes and never edited, so no
    # change list names them
    step [list reroute -nets $rerouted]
  } on error {message options} {
    set reason "not applied: [regsub {^congrelief: [A-Z_]+: } $message {}]"
  }
  set incremental 0
  set macro_moves $::congrelief::relief::last_move
  lap apply_legalize
  if {$macro_edit} {
    if {$reason eq ""} {
      full_route
    }
  } else {
    ::congrelief::grid::global_route -end_incremental -allow_congestion
    drop_repeated_guides
    odb::dbDatabase_endEco $block
    release_clock_routes
  }
  ::congrelief::cl::unlock $locked
  set ::congrelief::cl::prelocked 0
  lap reroute

  # Judge on the map first, then on timing
  set cost {}
  if {$reason eq ""} {
    set guides_after [write_guide_table]
    set moved [changed_nets $guides_before $guides_after]
    lap guides
    if {$macro_edit} {
      set window [list 0 0 [dict get $grid_before cols] [dict get $grid_before rows]]
      ::congrelief::grid::reread_map
    } else {
      set window [guide_window [list $guides_before $guides_after] $moved]
      set ::congrelief::grid [read_window $grid_before $window]
    }
    if {$check_undo} {
      set full [read_map]
      if {[map_differences $full $::congrelief::grid [list 0 0 [dict get $full cols] [dict get $full rows]]]} {
        ::congrelief::fail UNDO "the map read in window {$window} differs from a full reading"
      }
    }
    if {!$macro_edit} {
      update_pins $touched_pins_before [pin_counts [concat $touched [new_instances $steps]]]
    }
    set measure_after [spot_measure $hotspot]
    lap map
    set neighbours 0
    foreach name $moved {
      if {$name ni $all_nets && $name ni $watched_nets} {
        incr neighbours
      }
    }
    dict set record moved_neighbours $neighbours
    dict set record gain [gain_of $spot_class $measure_before $measure_after]

    set grown [outside_growth $hotspot_id $keys $grid_before $::congrelief::grid]
    if {$macro_edit && [final_check_follows]} {
      lassign [defer_growth $grown] grown deferred
      dict set record deferred_overflow $deferred
    }
    set blamed [nets_into $grown $moved $guides_after]
    set spot_cells $keys
    set access_grown [new_pin_access $grid_before $pins_before]
    if {![gained $spot_class $measure_before $measure_after] && ![judged_later $class]} {
      set reason "no gain in its hot spot ([describe $spot_class $measure_before $measure_after])"
    } elseif {$macro_edit
              && [set closed [::congrelief::relief::closed_abutment $hotspot_id $floorplan_before]] ne ""} {
      set reason $closed
    } elseif {[llength $grown]} {
      set reason "overflow grows at [lindex $grown 0]"
    } elseif {[llength $access_grown]} {
      set reason [lindex $access_grown 0]
    } elseif {![placement_legal]} {
      set reason "placement is not legal"
    }
    lap map_checks
  }
  set timed 0
  if {$reason eq ""} {
    set_timing stale
    fresh_timing
    set timed 1
    set scene $spot_scene
    set worst [dict merge [dict create scene $scene] [::congrelief::timer::setup_of $scene]]
    set reference [dict get $baseline scenes $scene]
    set wns_loss [expr {max(0.0, [dict get $reference wns_ns] - [dict get $worst wns_ns])}]
    set tns_loss [expr {max(0.0, [dict get $reference tns_ns] - [dict get $worst tns_ns])}]

    set hold_pins [touched_pins [dict get $candidate free] [concat $watched_nets [new_nets $steps]]]
    lassign [hold_loss [hold_delays $hold_pins]] hold_loss hold_where
    set area [cell_area]
    set area_added [expr {$area - [dict get $baseline area]}]

    # Cost in every scene, though only the spot's scene is judged
    set wns_by_scene {}
    set tns_by_scene {}
    foreach name [::congrelief::timer::scene_names] {
      set figures [::congrelief::timer::setup_of $name]
      dict set wns_by_scene $name [format %.4f [expr {min([dict get $figures wns_ns], 1e6)}]]
      dict set tns_by_scene $name [format %.4f [dict get $figures tns_ns]]
    }
    set cost [dict create scene $scene setup_wns_ns $wns_by_scene setup_tns_ns $tns_by_scene \
                hold_delta_ns [format %.4f $hold_loss] area_um2 [format %.3f $area_added]]
    dict set record cost $cost
    set violations_after [limit_violators [lsort -unique [concat $watched_nets [new_nets $steps]]]]
    set broken [newly_broken $violations_before $violations_after]
    dict set record slew_ok [expr {[llength $broken] == 0}]
    if {[llength $broken]} {
      lassign [lindex $broken 0] scene_name check pin
      set reason "max $check newly broken at $pin in $scene_name and [expr {[llength $broken] - 1}] more"
      set blamed [nets_of_pins [lmap entry $broken {lindex $entry 2}]]
    } elseif {[over_budget $wns_loss setup_wns_ns]} {
      set reason "setup WNS in $scene would lose [format %.4f $wns_loss] ns, budget [budget setup_wns_ns]"
      set refused_by setup_wns_ns
    } elseif {[over_budget $tns_loss setup_tns_ns]} {
      set reason "setup TNS in $scene would lose [format %.4f $tns_loss] ns, budget [budget setup_tns_ns]"
      set refused_by setup_tns_ns
    } elseif {[over_budget $hold_loss hold_delta_ns]} {
      lassign $hold_where hold_scene hold_endpoint
      set reason "minimum data-path delay to $hold_endpoint in $hold_scene would fall by\
        [format %.4f $hold_loss] ns against the input, limit [budget hold_delta_ns] ns"
      set refused_by hold_delta_ns
    } elseif {$area_added > [dict get $baseline area] * [budget area_pct] / 100.0} {
      set reason "cell area would grow by [format %.2f $area_added] um2, over the area_pct budget"
      set refused_by area_pct
    } else {
      set verdict kept
    }
    lap timing
  }

  # Keep or undo
  if {$verdict eq "kept"} {
    if {!$macro_edit} {
      odb::dbDatabase_commitEco $block
    }
    dict set record steps $steps
    dict set record candidate $candidate
    dict set record restore [dict create places [dict merge $macro_moves $places_before] \
                               padding $padding_before blockages $blockages_before \
                               counters $counters_before floorplan $floorplan_before \
                               removed $::congrelief::cl::removed]
    dict set kept $key [expr {[count $kept $key] + 1}]
    if {[info exists guides_after]} {
      set guide_cache $guides_after
    } else {
      set guide_cache {}
    }
  } else {
    if {![info exists window]} {
      set window [list 0 0 [dict get $grid_before cols] [dict get $grid_before rows]]
    }
    if {$macro_edit} {
      undo_macro [dict merge $macro_moves $places_before] $floorplan_before $grid_before \
        $pins_before $counters_before
    } else {
      undo $guides_before $grid_before $pins_before $padding_before $blockages_before \
        $counters_before [expr {$netlist_edit || $timed}] $window
    }
    dict set record steps {}
  }
  lap undo
  set open 0
  if {$verdict ne "kept" && $check_undo} {
    check_restored $fingerprint_before $guides_before $grid_before
  }

  dict set record verdict $verdict
  if {$verdict eq "kept" && [dict exists $record deferred_overflow]
      && [llength [dict get $record deferred_overflow]]} {
    set reason "overflow growth at [join [lmap item [dict get $record deferred_overflow] {join $item { }}] {, }]\
      left to the final look-ahead"
    dict set record reason $reason
  } else {
    dict set record reason [expr {$verdict eq "kept" ? "" : $reason}]
  }
  foreach field {gain cost slew_ok moved_neighbours} {
    if {![dict exists $record $field]} {
      dict set record $field {}
    }
  }
  dict set ::congrelief::changes $id $record
  set last_trial [clock milliseconds]
  lappend seconds [expr {($last_trial - $start) / 1000.0}]
  ::congrelief::log "$id [dict get $candidate kind] at $hotspot_id: $verdict[expr {$reason ne "" && $verdict ne "kept" ? " ($reason)" : ""}]\
    [format %.1f [lindex $seconds end]] s"
  return $record
}

# The journal takes the database and the guides back, and the router
# restores the routes of every net it had rerouted from those guides. The
# map is read again in the trial's window and must equal the map before
# the trial. Any GCell that differs is counted as drift, and the whole map
# and the guides are then read afresh.
proc congrelief::trial::undo {guides grid pins padding blockages counters netlist_edit window} {
  variable routes
  variable guide_cache
  variable spot_drift
  set block [ord::get_db_block]
  hold_clock_routes
  ::congrelief::grid::global_route -start_incremental
  odb::dbDatabase_undoEco $block
  foreach name $::congrelief::cl::blockages {
    if {$name ni $blockages} {
      set blockage [::congrelief::cl::find_blockage $name]
      if {$blockage ne ""} {
        odb::dbBlockage_destroy $blockage
      }
    }
  }
  set ::congrelief::cl::blockages $blockages
  restore_padding $padding
  set ::congrelief::counters $counters
  ::congrelief::grid::global_route -end_incremental -allow_congestion
  drop_repeated_guides
  release_clock_routes

  set ::congrelief::grid::pins $pins
  set drift [map_differences $grid [read_window $grid $window] $window]
  if {$drift} {
    dict incr routes undo_drift $drift
    incr spot_drift $drift
    set guide_cache {}
    read_map
  } else {
    set guide_cache {}
    set ::congrelief::grid $grid
  }
  if {$netlist_edit} {
    set_timing stale
  }
}

# A macro guide is taken back by putting the macro and the cells it moved
# where they were and restoring the floorplan copy, then routing in full,
# which gives back the routes of the database as it was.
proc congrelief::trial::undo_macro {places floorplan grid pins counters} {
  variable routes
  variable guide_cache
  set block [ord::get_db_block]
  put_back $places
  ::congrelief::relief::restore_floorplan $floorplan
  set ::congrelief::counters $counters
  full_route
  set guide_cache {}
  ::congrelief::grid::reread_map
  set ::congrelief::grid::pins $pins
  set cols [dict get $grid cols]
  set rows [dict get $grid rows]
  set drift [map_differences $grid $::congrelief::grid [list 0 0 $cols $rows]]
  if {$drift} {
    dict incr routes undo_drift $drift
  }
  set_timing stale
}

proc congrelief::trial::put_back {places} {
  set block [ord::get_db_block]
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $place x y orient
    set status [$inst getPlacementStatus]
    if {$status in {FIRM LOCKED FIXED COVER}} {
      $inst setPlacementStatus PLACED
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}

# End of the run in ms: the deadline that a feedback round is handed, or
# else time_min from this run's start
proc congrelief::trial::deadline {} {
  variable run_start
  variable deadline_ms
  if {$deadline_ms ne ""} {
    return $deadline_ms
  }
  return [expr {$run_start + 60000.0 * [dict get $::congrelief::config budgets time_min]}]
}

# No trial starts once the time left is less than what is still due: the
# outputs at the measured load time and, with the look-ahead on, the final
# look-ahead and each feedback round's look-ahead at the initial one's
# measured length, each round's replay at the measured load time, and one
# group of the cut-back.
# Without the look-ahead no round can follow, so only the outputs are due.
proc congrelief::trial::time_allows {} {
  variable run_start
  variable load_seconds
  if {$run_start == 0} {
    return 1
  }
  if {![trial_time_spent]} {
    return 1
  }
  set budgets [dict get $::congrelief::config budgets]
  set due $load_seconds
  if {[::congrelief::lookahead::enabled] && [::congrelief::lookahead::budget lookahead_early 0] > 0} {
    # The final look-ahead is judged side by side with its early prefixes,
    # whose group takes the place of the cut-back's (8.3)
    set due [expr {$due + [::congrelief::lookahead::early_seconds]}]
  } elseif {[::congrelief::lookahead::enabled]} {
    set rounds [dict get $budgets rounds]
    set due [expr {$due + (1 + $rounds) * [::congrelief::lookahead::initial_seconds] \
                     + $rounds * $load_seconds + [::congrelief::lookahead::group_seconds]}]
  }
  set left [expr {([deadline] - [clock milliseconds]) / 1000.0}]
  return [expr {$left >= $due}]
}

# The trial loop keeps trial_min from the start of its first trial, so a
# reserve measured on a slow machine cannot take every trial's time. A
# child run stops at the deadline it was handed, as the run that started
# it reserved the time after that deadline for itself.
proc congrelief::trial::trial_time_spent {} {
  variable deadline_ms
  variable first_trial
  set trial_min [dict get $::congrelief::config budgets trial_min]
  if {$deadline_ms ne "" || $trial_min <= 0} {
    return 1
  }
  if {$first_trial == 0} {
    return 0
  }
  return [expr {[clock milliseconds] - $first_trial >= 60000.0 * $trial_min}]
}

# Wall time from the first trial's start to the last one's end, 0 without
# a trial
proc congrelief::trial::loop_seconds {} {
  variable first_trial
  variable last_trial
  if {$first_trial == 0 || $last_trial == 0} {
    return 0.0
  }
  return [expr {($last_trial - $first_trial) / 1000.0}]
}

# Time of each phase of the trials, summed over the run
proc congrelief::trial::lap {label} {
  variable phases
  variable lap_start
  set now [clock milliseconds]
  if {$label ne ""} {
    dict incr phases $label [expr {$now - $lap_start}]
  }
  set lap_start $now
}

proc congrelief::trial::locations {names} {
  set block [ord::get_db_block]
  set result {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set result $name [list {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $result
}

# A kept change is taken back only when a hot spot ends over the setup
# budget. Every kind has an exact inverse: a removed buffer is built again
# from the record taken before its removal, and a macro guide from its copy
# of the floorplan.
proc congrelief::trial::revertible {id} {
  set change [dict get $::congrelief::changes $id]
  foreach words [dict get $change steps] {
    set options [lrange $words 1 end]
    switch [lindex $words 0] {
      remove_buffer {
        if {![dict exists $change restore removed [dict get $options -inst]]} {
          return 0
        }
      }
      macro {
        if {[dict get $change restore floorplan] eq ""} {
          return 0
        }
      }
    }
  }
  return 1
}

proc congrelief::trial::revert {id} {
  variable kept
  set change [dict get $::congrelief::changes $id]
  set restore [dict get $change restore]
  set steps [dict get $change steps]
  set macro_edit [expr {[lsearch -exact -index 0 $steps macro] >= 0}]
  if {!$macro_edit} {
    hold_clock_routes
    ::congrelief::grid::global_route -start_incremental
  }
  foreach words [lreverse $steps] {
    switch [lindex $words 0] {
      swap_pins {
        ::congrelief::cl::swap_pins {*}[lrange $words 1 end]
      }
      insert_buffer {
        ::congrelief::cl::unbuffer $words
      }
      remove_buffer {
        set name [dict get [lrange $words 1 end] -inst]
        ::congrelief::cl::rebuffer $name [dict get $restore removed $name]
      }
    }
  }
  put_back [dict get $restore places]
  if {$macro_edit} {
    ::congrelief::relief::restore_floorplan [dict get $restore floorplan]
  }
  foreach name $::congrelief::cl::blockages {
    if {$name ni [dict get $restore blockages]} {
      set blockage [::congrelief::cl::find_blockage $name]
      if {$blockage ne ""} {
        odb::dbBlockage_destroy $blockage
      }
    }
  }
  set ::congrelief::cl::blockages [dict get $restore blockages]
  restore_padding [dict get $restore padding]
  set ::congrelief::counters [dict get $restore counters]
  if {$macro_edit} {
    full_route
  } else {
    ::congrelief::grid::global_route -end_incremental -allow_congestion
    drop_repeated_guides
    release_clock_routes
  }
  variable guide_cache
  set guide_cache {}
  dict set ::congrelief::changes $id verdict undone
  dict set ::congrelief::changes $id reason "taken back: its hot spot ended over the setup budget"
  dict set ::congrelief::changes $id steps {}
  set key [dict get $change class]
  dict set kept $key [expr {[count $kept $key] - 1}]
  set_timing stale
}

proc congrelief::trial::touched_instances {candidate} {
  set names [dict get $candidate free]
  foreach words [concat [dict get $candidate edits] [dict get $candidate after]] {
    set options [lrange $words 1 end]
    if {[lindex $words 0] in {place remove_buffer macro} && [dict exists $options -inst]} {
      lappend names [dict get $options -inst]
    }
  }
  return [lsort -unique $names]
}

proc congrelief::trial::new_instances {steps} {
  set names {}
  foreach words $steps {
    if {[lindex $words 0] eq "insert_buffer"} {
      lappend names [dict get [lrange $words 1 end] -name]
    }
  }
  return $names
}

proc congrelief::trial::gain_of {class before after} {
  if {[dict exists $before hazards]} {
    return [dict create hazard_pins [expr {[dict get $before hazards] - [dict get $after hazards]}]]
  }
  if {$class eq "pin_access"} {
    return [dict create \
      ratio [format %.3f [expr {[dict get $before ratio] - [dict get $after ratio]}]] \
      pins [expr {[dict get $before pins] - [dict get $after pins]}]]
  }
  return [expr {[dict get $before overflow] - [dict get $after overflow]}]
}

proc congrelief::trial::describe {class before after} {
  if {[dict exists $before hazards]} {
    return "hazard pins [dict get $before hazards] to [dict get $after hazards]"
  }
  if {$class eq "pin_access"} {
    return "ratio [format %.3f [dict get $before ratio]] to [format %.3f [dict get $after ratio]],\
      pins [dict get $before pins] to [dict get $after pins]"
  }
  return "overflow [dict get $before overflow] to [dict get $after overflow]"
}

proc congrelief::trial::nets_of_insts {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

proc congrelief::trial::new_nets {steps} {
  set nets {}
  foreach words $steps {
    if {[lindex $words 0] eq "insert_buffer"} {
      set options [lrange $words 1 end]
      lappend nets [dict get $options -net_name] [dict get $options -net]
    }
  }
  return $nets
}

# A cell whose own padding is cleared goes back to the global padding
proc congrelief::trial::restore_padding {saved} {
  set block [ord::get_db_block]
  set cleared [::congrelief::cl::global_padding]
  dict for {name sides} $::congrelief::cl::padding {
    if {![dict exists $saved $name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        dpl::set_padding_inst $inst $cleared $cleared
      }
    }
  }
  dict for {name sides} $saved {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dpl::set_padding_inst $inst {*}$sides
    }
  }
  set ::congrelief::cl::padding $saved
}

# Used by the tests and with check_undo set: the database, the routes and
# the map after an undo must equal those before the trial.
proc congrelief::trial::check_restored {fingerprint guides grid} {
  set now [::congrelief::changes::fingerprint]
  if {$now ne $fingerprint} {
    ::congrelief::fail UNDO "database differs after undo"
  }
  set changed [changed_nets $guides [write_guide_table]]
  if {[llength $changed]} {
    ::congrelief::fail UNDO "routes of [llength $changed] nets differ after undo (first: [lindex $changed 0])"
  }
  set fresh [read_map]
  set differences [map_differences $grid $fresh [list 0 0 [dict get $grid cols] [dict get $grid rows]]]
  if {$differences} {
    ::congrelief::fail UNDO "map differs after undo in $differences GCells and layers"
  }
}

#------------------------------------------------------------------------------
# Run time
#------------------------------------------------------------------------------

proc congrelief::trial::write_runtime {file runtime} {
  set times [dict get $runtime trial_seconds]
  set count [llength $times]
  set total 0.0
  foreach value $times {
    set total [expr {$total + $value}]
  }
  set channel [open $file w]
  puts $channel [format "%-28s %12.1f" run_seconds [dict get $runtime seconds]]
  puts $channel [format "%-28s %12d" trials $count]
  puts $channel [format "%-28s %12.2f" trial_mean_seconds [expr {$count ? $total / $count : 0.0}]]
  puts $channel [format "%-28s %12.2f" trial_max_seconds [expr {$count ? max(0.0, [tcl::mathfunc::max {*}$times]) : 0.0}]]
  foreach key {trial_loop_seconds full_route_seconds undo_drift resyncs resync_drift resync_seconds peak_mb} {
    if {[dict exists $runtime $key]} {
      puts $channel [format "%-28s %12s" $key [dict get $runtime $key]]
    }
  }
  variable phases
  dict for {label ms} $phases {
    puts $channel [format "%-28s %12.1f" phase_${label}_seconds [expr {$ms / 1000.0}]]
  }
  close $channel
}
