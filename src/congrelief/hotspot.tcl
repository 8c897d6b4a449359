#==============================================================================
# hotspot.tcl  Hot-spot detection, ranking and classes
#==============================================================================

namespace eval congrelief::hotspot {}

proc congrelief::hotspot::reset {} {}

proc congrelief::hotspot::thresholds {} {
  return [dict get $::congrelief::config thresholds]
}

# A pin-access GCell holds at least pin_density pins and reaches the
# high-water ratio on one of the two lowest routing layers
proc congrelief::hotspot::pin_access_at {key count {grid ""}} {
  if {$count < [dict get [thresholds] pin_density]} {
    return 0
  }
  set high_water [dict get [thresholds] high_water]
  foreach layer [::congrelief::grid::low_layers] {
    if {[::congrelief::grid::ratio_at $layer $key $grid] >= $high_water} {
      return 1
    }
  }
  return 0
}

# GCells that overflow on any layer, or that pass both pin-access
# thresholds, each with its layers
proc congrelief::hotspot::flagged_cells {} {
  set grid $::congrelief::grid
  set high_water [dict get [thresholds] high_water]
  set flagged {}

  dict for {key layers} [::congrelief::grid::overflow_cells $grid] {
    dict for {layer over} $layers {
      dict lappend flagged $key $layer
    }
  }
  dict for {key count} $::congrelief::grid::pins {
    if {![pin_access_at $key $count $grid]} {
      continue
    }
    foreach layer [::congrelief::grid::low_layers] {
      if {[::congrelief::grid::ratio_at $layer $key $grid] >= $high_water} {
        if {![dict exists $flagged $key] || $layer ni [dict get $flagged $key]} {
          dict lappend flagged $key $layer
        }
      }
    }
  }
  return $flagged
}

proc congrelief::hotspot::components {flagged} {
  set seen {}
  set groups {}
  foreach key [lsort -dictionary [dict keys $flagged]] {
    if {[dict exists $seen $key]} {
      continue
    }
    set group {}
    set queue [list $key]
    dict set seen $key 1
    while {[llength $queue]} {
      set queue [lassign $queue current]
      lappend group $current
      lassign [split $current ,] column row
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set next [expr {$column + $dx}],[expr {$row + $dy}]
          if {[dict exists $flagged $next] && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        }
      }
    }
    lappend groups $group
  }
  return $groups
}

#------------------------------------------------------------------------------
# Measures
#------------------------------------------------------------------------------

proc congrelief::hotspot::excess_tracks {keys} {
  set grid $::congrelief::grid
  set high_water [dict get [thresholds] high_water]
  set excess 0.0
  foreach layer [::congrelief::grid::low_layers] {
    foreach key $keys {
      if {![dict exists $grid cap $layer $key]} {
        continue
      }
      set usage 0
      if {[dict exists $grid use $layer $key]} {
        set usage [dict get $grid use $layer $key]
      }
      set capacity [dict get $grid cap $layer $key]
      set excess [expr {$excess + max(0.0, $usage - $high_water * $capacity)}]
    }
  }
  return $excess
}

# Figures of a GCell set on the current map: overflow, peak ratio over all
# layers, peak ratio on the two lowest layers, the most pins in one GCell
# and the excess over the high-water ratio.
proc congrelief::hotspot::measure_cells {keys} {
  set grid $::congrelief::grid
  set layers [dict keys [dict get $grid layers]]
  return [dict create \
    overflow   [::congrelief::grid::overflow_in $keys $layers $grid] \
    peak_ratio [format %.3f [::congrelief::grid::peak_ratio_in $keys $layers $grid]] \
    low_ratio  [format %.3f [::congrelief::grid::peak_ratio_in $keys [::congrelief::grid::low_layers] $grid]] \
    pins       [::congrelief::grid::peak_pins_in $keys] \
    excess     [format %.2f [excess_tracks $keys]]]
}

proc congrelief::hotspot::keys_of {id} {
  set keys {}
  foreach cell [dict get $::congrelief::hotspots $id gcells list] {
    lappend keys [join $cell ,]
  }
  return $keys
}

#------------------------------------------------------------------------------
# Detection
#------------------------------------------------------------------------------

proc congrelief::hotspot::find {} {
  set grid $::congrelief::grid
  if {$grid eq ""} {
    ::congrelief::fail GRID "the congestion map has not been read"
  }
  set flagged [flagged_cells]
  set spots {}
  foreach group [components $flagged] {
    set layers {}
    foreach key $group {
      foreach layer [dict get $flagged $key] {
        dict set layers $layer 1
      }
    }
    set figures [measure_cells $group]
    set score [expr {[dict get $figures overflow] + [dict get $figures excess]}]
    set class [expr {[dict get $figures overflow] == 0 ? "pin_access" : "dense_logic"}]
    set layer_list [lsort -command ::congrelief::hotspot::layer_order [dict keys $layers]]
    lappend spots [record $score $class $group $layer_list $figures]
  }

  set spots [lsort -real -decreasing -index 1 \
               [lmap spot $spots {list $spot [dict get $spot score]}]]

  # Spots that a feedback round's look-ahead added come last, so that every
  # other spot keeps the id that the round's barred changes name
  set added {}
  set calibration [::congrelief::lookahead::calibration]
  if {$calibration ne "" && [dict exists $calibration new_spots]} {
    foreach key [dict get $calibration new_spots] {
      dict set added $key 1
    }
  }
  set later {}
  set hotspots {}
  set rank 0
  foreach entry $spots {
    set spot [lindex $entry 0]
    set new [expr {[dict size $added] > 0}]
    foreach cell [dict get $spot gcells list] {
      if {![dict exists $added [join $cell ,]]} {
        set new 0
      }
    }
    if {$new} {
      lappend later $spot
      continue
    }
    set id H[incr rank]
    dict set hotspots $id [dict merge [dict create id $id] $spot]
  }

  # Abutments at macro pin edges follow the map's spots, the most hazard
  # pins first
  set edges [lsort -decreasing -command ::congrelief::hotspot::by_hazards \
               [::congrelief::trace::macro_edges]]
  foreach edge $edges {
    set id H[incr rank]
    dict set hotspots $id [edge_spot $id $edge]
  }
  foreach spot $later {
    set id H[incr rank]
    dict set hotspots $id [dict merge [dict create id $id] $spot]
  }
  set ::congrelief::hotspots $hotspots
  return [dict keys $hotspots]
}

proc congrelief::hotspot::by_hazards {a b} {
  return [expr {[llength [dict get $a hazards]] - [llength [dict get $b hazards]]}]
}

# A macro pin edge spot holds the GCells of its hazard pins. Its overflow
# figures are read from the map like any other spot's, and its gain is
# measured by its hazard pins.
proc congrelief::hotspot::edge_spot {id edge} {
  set keys {}
  set layers {}
  foreach hazard [dict get $edge hazards] {
    lassign [dict get $hazard box] x0 y0 x1 y1
    set column [::congrelief::grid::column_of [expr {($x0 + $x1) / 2}]]
    set row [::congrelief::grid::row_of [expr {($y0 + $y1) / 2}]]
    dict set keys $column,$row 1
    dict set layers [dict get $hazard layer] 1
  }
  set figures [measure_cells [dict keys $keys]]
  set count [llength [dict get $edge hazards]]
  set layer_list [lsort -command ::congrelief::hotspot::layer_order [dict keys $layers]]
  set spot [record 0 macro_channel [lsort -dictionary [dict keys $keys]] $layer_list $figures]
  return [dict merge [dict create id $id] $spot [dict create edge $edge edge_pins [list $count $count]]]
}

# A spot's record as analysis leaves it, before tracing and relief
proc congrelief::hotspot::record {score class keys layers figures} {
  set per_um [::congrelief::grid::dbu_per_um]
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  set cells {}
  foreach key $keys {
    lassign [split $key ,] column row
    lappend cells [list $column $row]
    lassign [::congrelief::grid::gcell_box $column $row] bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  set bbox [lmap value [list $x0 $y0 $x1 $y1] {format %.3f [expr {$value / double($per_um)}]}]
  set record [dict create score $score class $class bbox_um $bbox \
                gcells [dict create count [llength $cells] list $cells] layers $layers]
  foreach {key figure} {overflow overflow peak_ratio peak_ratio pin_density pins low_ratio low_ratio} {
    dict set record $key [list [dict get $figures $figure] [dict get $figures $figure]]
  }
  return [dict merge $record [dict create modules {} channel {} nets {} changes {} \
                                result open reason "" arithmetic {}]]
}

proc congrelief::hotspot::layer_order {a b} {
  set order $::congrelief::grid::layer_order
  return [expr {[lsearch $order $a] - [lsearch $order $b]}]
}

# The class follows the tracing: a spot over a macro channel is charged to
# it, a spot whose usage is mostly spread high-fanout nets is a spread-net
# spot, and an overflowing spot otherwise is dense logic.
proc congrelief::hotspot::classify {id spread_share} {
  set spot [dict get $::congrelief::hotspots $id]
  set overflow [lindex [dict get $spot overflow] 0]
  if {$overflow == 0} {
    set class pin_access
  } elseif {[dict get $spot channel] ne ""} {
    set class macro_channel
  } elseif {$spread_share >= [dict get [thresholds] spread_share]} {
    set class spread_net
  } else {
    set class dense_logic
  }
  dict set ::congrelief::hotspots $id class $class
  return $class
}
