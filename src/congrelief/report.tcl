#==============================================================================
# report.tcl  Text and JSON hot-spot report
#==============================================================================

namespace eval congrelief::report {}

proc congrelief::report::reset {} {
  variable fixed_objects
  variable fixed_share
  variable movable_boxes
  unset -nocomplain fixed_objects fixed_share movable_boxes
}

#------------------------------------------------------------------------------
# JSON values
#------------------------------------------------------------------------------

proc congrelief::report::str {value} {
  set map [list \\ \\\\ \" \\\" \n \\n \r \\r \t \\t \b \\b \f \\f]
  set text [string map $map $value]
  set out ""
  foreach char [split $text ""] {
    scan $char %c code
    if {$code < 0x20} {
      append out [format "\\u%04x" $code]
    } else {
      append out $char
    }
  }
  return "\"$out\""
}

proc congrelief::report::num {value} {
  if {[string is double -strict $value]} {
    if {$value in {Inf -Inf NaN} || [string match -nocase "*inf*" $value] \
          || [string match -nocase "*nan*" $value]} {
      return null
    }
    return $value
  }
  return [str $value]
}

proc congrelief::report::arr {items} {
  return "\[[join $items ,]\]"
}

proc congrelief::report::obj {pairs} {
  set parts {}
  foreach {key value} $pairs {
    lappend parts "[str $key]:$value"
  }
  return "\{[join $parts ,]\}"
}

proc congrelief::report::strs {values} {
  return [arr [lmap value $values {str $value}]]
}

proc congrelief::report::nums {values} {
  return [arr [lmap value $values {num $value}]]
}

proc congrelief::report::flat_obj {dict} {
  set pairs {}
  dict for {key value} $dict {
    lappend pairs $key [num $value]
  }
  return [obj $pairs]
}

#------------------------------------------------------------------------------
# Unfixable arithmetic
#------------------------------------------------------------------------------

# For each GCell and layer of a spot, fixed demand F is what no permitted
# change removes: the pins of fixed objects (macros that no guide may move,
# fixed cells, block pins), the tree allowance of sinks that cannot move,
# and dont-touch nets whose pins are all on fixed objects. Capacity C is the
# router's capacity less its blockage, with the blockage on the obstruction
# layers of a macro that a guide may move given back. The spot is unfixable
# when its overflow after relief is above zero and no more than the excess
# of F over C.
proc congrelief::report::arithmetic {id} {
  set grid $::congrelief::grid
  set spot [dict get $::congrelief::hotspots $id]
  set keys [::congrelief::hotspot::keys_of $id]
  set layers [dict get $spot layers]
  set net_use [::congrelief::grid::net_usage]
  set fixed [fixed_objects]
  set pin_tracks [dict get $fixed pins]
  set dont_touch [dict get $fixed dont_touch]

  set total_demand 0.0
  set total_capacity 0
  set excess 0.0
  set sums [dict create pins 0 fixed_clock_sinks 0.0 dont_touch_nets 0 blocked_tracks 0 \
              movable_macro_tracks 0]
  set cells {}
  foreach layer $layers {
    foreach key $keys {
      set cap [expr {[dict exists $grid cap $layer $key] ? [dict get $grid cap $layer $key] : 0}]
      set routed [expr {[dict exists $net_use $layer,$key] ? [dict get $net_use $layer,$key] : 0}]
      set blocked [expr {max(0, [router_usage $layer $key] - $routed)}]
      set given_back [expr {[movable_macro_at $layer $key] ? $blocked : 0}]
      set capacity [expr {max(0, $cap - $blocked + $given_back)}]

      set pins [expr {[dict exists $pin_tracks $layer,$key] ? [dict get $pin_tracks $layer,$key] : 0}]
      set nets [expr {[dict exists $dont_touch $layer,$key] ? [dict get $dont_touch $layer,$key] : 0}]
      # The map holds the allowance in whole tracks, so the fixed sinks
      # take their share of that figure. The local allowance is left out,
      # because it belongs to no sink.
      set sinks 0.0
      set parts [dict remove [::congrelief::grid::allowance_at $layer $key] local]
      if {[dict exists $parts tree]} {
        set all 0.0
        dict for {part value} $parts {
          set all [expr {$all + $value}]
        }
        if {$all > 0} {
          set fixed_tree [expr {[dict get $parts tree] * [fixed_sink_share $key]}]
          set sinks [expr {[::congrelief::grid::allowance_tracks $parts] * $fixed_tree / $all}]
        }
      }
      set demand [expr {$pins + $nets + $sinks}]

      set total_demand [expr {$total_demand + $demand}]
      incr total_capacity $capacity
      dict incr sums pins $pins
      dict incr sums dont_touch_nets $nets
      dict incr sums blocked_tracks $blocked
      dict incr sums movable_macro_tracks $given_back
      dict set sums fixed_clock_sinks [expr {[dict get $sums fixed_clock_sinks] + $sinks}]
      if {$demand > $capacity} {
        set excess [expr {$excess + $demand - $capacity}]
        lassign [split $key ,] column row
        lappend cells [dict create gcell [list $column $row] layer $layer \
                         fixed_demand [format %.1f $demand] capacity $capacity \
                         terms [dict create pins $pins fixed_clock_sinks [format %.1f $sinks] \
                                  dont_touch_nets $nets]]
      }
    }
  }
  dict set sums fixed_clock_sinks [format %.1f [dict get $sums fixed_clock_sinks]]

  # A pin-access spot is unfixable when fixed pins alone reach the pin limit
  if {[dict get $spot class] eq "pin_access"} {
    set limit [dict get $::congrelief::config thresholds pin_density]
    set unfixable 0
    foreach key $keys {
      if {[dict exists $fixed cell_pins $key] && [dict get $fixed cell_pins $key] >= $limit} {
        set unfixable 1
      }
    }
  } else {
    set remaining [lindex [dict get $spot overflow] 1]
    set unfixable [expr {$remaining > 0 && $remaining <= $excess}]
  }

  # A macro pin edge is unfixable when no side of the abutment that may
  # move has room for the shift
  set clearance {}
  set pinned {}
  if {[dict exists $spot edge]} {
    set figures [::congrelief::relief::edge_clearance $spot]
    if {$figures ne ""} {
      set clearance [dict create needed_um [dict get $figures needed_um] \
                       shift_um [dict get $figures shift_um] room_um [dict get $figures room_um]]
      set unfixable [dict get $figures unfixable]
      dict for {side stack} [dict get $figures sides] {
        lappend pinned {*}[dict get $stack blocked]
      }
    }
  }
  return [dict create \
    fixed_demand [format %.1f $total_demand] \
    capacity     $total_capacity \
    excess       [format %.1f $excess] \
    terms        $sums \
    gcells       $cells \
    clearance    $clearance \
    pinned       $pinned \
    unfixable    $unfixable]
}

# Pins of fixed objects for each GCell and layer, and for each GCell over
# all layers, and dont-touch nets whose pins are all on fixed objects,
# found once for all spots
proc congrelief::report::fixed_objects {} {
  variable fixed_objects
  if {[info exists fixed_objects]} {
    return $fixed_objects
  }
  set block [::congrelief::load::block]
  set map_layers [dict get $::congrelief::grid layers]
  set lowest [lindex [::congrelief::grid::low_layers] 0]
  set pins {}
  set cell_pins {}
  set fixed_terms {}
  foreach inst [$block getInsts] {
    if {![fixed_inst $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
          || [::congrelief::grid::is_clock_net [$net getName]]} {
        continue
      }
      set key [::congrelief::grid::iterm_gcell $iterm]
      set layer [pin_layer [$iterm getMTerm] $map_layers $lowest]
      dict incr pins $layer,$key
      dict incr cell_pins $key
      dict lappend fixed_terms [$net getName] [list $layer $key]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
        || [::congrelief::grid::is_clock_net [$net getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set key [::congrelief::grid::gcell_of [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer $lowest
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set name [[$shape getTechLayer] getName]
        if {[dict exists $map_layers $name]} {
          set layer $name
        }
      }
    }
    dict incr pins $layer,$key
    dict incr cell_pins $key
    dict lappend fixed_terms [$net getName] [list $layer $key]
  }

  # Dont-touch nets held by fixed pins only
  set dont_touch {}
  dict for {name places} $fixed_terms {
    set net [$block findNet $name]
    if {![$net isDoNotTouch] && ![::congrelief::changes::matches_dont_touch $name]} {
      continue
    }
    if {[llength $places] < [llength [$net getITerms]] + [llength [$net getBTerms]]} {
      continue
    }
    foreach place [lsort -unique $places] {
      lassign $place layer key
      dict incr dont_touch $layer,$key
    }
  }

  set fixed_objects [dict create pins $pins cell_pins $cell_pins dont_touch $dont_touch]
  return $fixed_objects
}

proc congrelief::report::macro_dont_touch {inst} {
  return [expr {[$inst isDoNotTouch] || [::congrelief::changes::matches_dont_touch [$inst getName]]}]
}

# Every macro is FIRM once placed, so a macro is fixed only when it is
# dont-touch. Without floorplan scripts a guide is still recommended, so
# the macro counts as one that a guide may move. A standard cell placed
# FIXED reads back as FIRM.
proc congrelief::report::fixed_inst {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [macro_dont_touch $inst]
  }
  return [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
}

# Layer of a pin's shapes that the map holds, else the lowest map layer
proc congrelief::report::pin_layer {mterm map_layers lowest} {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [dict exists $map_layers [$layer getName]]} {
        return [$layer getName]
      }
    }
  }
  return $lowest
}

# A GCell and layer under the obstruction of a macro that a guide may move
proc congrelief::report::movable_macro_at {layer key} {
  variable movable_boxes
  if {![info exists movable_boxes]} {
    set movable_boxes {}
    foreach inst [[::congrelief::load::block] getInsts] {
      if {[[$inst getMaster] isBlock] && ![fixed_inst $inst]} {
        set layers {}
        foreach shape [[$inst getMaster] getObstructions] {
          set object [$shape getTechLayer]
          if {$object ne "NULL"} {
            lappend layers [$object getName]
          }
        }
        set box [$inst getBBox]
        lappend movable_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort -unique $layers]]
      }
    }
  }
  lassign [split $key ,] column row
  lassign [::congrelief::grid::gcell_box $column $row] x0 y0 x1 y1
  foreach box $movable_boxes {
    lassign $box bx0 by0 bx1 by1 layers
    if {$layer in $layers && $bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 1
    }
  }
  return 0
}

proc congrelief::report::router_usage {layer key} {
  set gcells [[::congrelief::load::block] getGCellGrid]
  lassign [split $key ,] column row
  set layer_object [[ord::get_db_tech] findLayer $layer]
  return [expr {int([$gcells getUsage $layer_object $column $row])}]
}

proc congrelief::report::fixed_sink_share {key} {
  variable fixed_share
  if {![info exists fixed_share]} {
    set fixed_share {}
    set total {}
    foreach iterm [::congrelief::grid::clock_sinks] {
      set gcell [::congrelief::grid::iterm_gcell $iterm]
      dict incr total $gcell
      if {[fixed_inst [$iterm getInst]]} {
        dict incr fixed_share $gcell
      }
    }
    dict for {gcell count} $fixed_share {
      dict set fixed_share $gcell [expr {double($count) / [dict get $total $gcell]}]
    }
  }
  if {[dict exists $fixed_share $key]} {
    return [dict get $fixed_share $key]
  }
  return 0.0
}

#------------------------------------------------------------------------------
# Content
#------------------------------------------------------------------------------

proc congrelief::report::cell_area {} {
  return [::congrelief::trial::cell_area]
}

# The input's fingerprint is taken at load, because relief changes the
# database before the report is written.
proc congrelief::report::fingerprint {} {
  if {![info exists ::congrelief::changes::input_fingerprint] \
        || $::congrelief::changes::input_fingerprint eq ""} {
    ::congrelief::fail REPORT "no fingerprint of the input was taken at load"
  }
  return $::congrelief::changes::input_fingerprint
}

# Thresholds and budgets that the run took from provisional defaults
proc congrelief::report::provisional {} {
  if {[dict exists $::congrelief::config provisional]} {
    return [dict get $::congrelief::config provisional]
  }
  return {}
}

# Limit on the loss of minimum data-path delay, and where it came from
proc congrelief::report::hold_limit_json {} {
  set config $::congrelief::config
  if {![dict exists $config hold_limit] || [dict get $config hold_limit ns] eq ""} {
    return null
  }
  set limit [dict get $config hold_limit]
  set buffer null
  if {[dict get $limit buffer] ne ""} {
    set buffer [str [dict get $limit buffer]]
  }
  return [obj [list ns [num [dict get $limit ns]] buffer $buffer \
                 source [str [dict get $limit source]]]]
}

proc congrelief::report::hold_limit_text {} {
  set config $::congrelief::config
  if {![dict exists $config hold_limit] || [dict get $config hold_limit ns] eq ""} {
    return "hold limit not set"
  }
  set limit [dict get $config hold_limit]
  set text [format "hold limit %.4f ns" [dict get $limit ns]]
  if {[dict get $limit source] eq "liberty"} {
    return "$text from Liberty, set by [dict get $limit buffer]"
  }
  return "$text from the configuration"
}

# Allowance factors of the map and how they were set
proc congrelief::report::calibration_json {} {
  set figures $::congrelief::grid::calibration
  if {$figures eq ""} {
    return null
  }
  set pairs [list calibrated [expr {[dict get $figures calibrated] ? "true" : "false"}]]
  foreach name {k b m r hold_sites} {
    lappend pairs $name [num [format %.4f [dict get $figures $name]]]
  }
  foreach name {sinks expected_hold_buffers clock_tracks tree_sites hold_buffers hold_tracks} {
    lappend pairs $name [expr {[dict exists $figures $name] ? [num [dict get $figures $name]] : "null"}]
  }
  if {[dict exists $figures local]} {
    set local [dict get $figures local]
    lappend pairs local [obj [list gcell_layers [num [dict get $local gcell_layers]] \
                                added [num [format %.3f [dict get $local added]]] \
                                removed [num [format %.3f [dict get $local removed]]]]]
  } else {
    lappend pairs local null
  }
  return [obj $pairs]
}

proc congrelief::report::calibration_text {} {
  set figures $::congrelief::grid::calibration
  if {$figures eq ""} {
    return "map not read"
  }
  set factors [format "k %.3f tracks per sink and direction, b %.2f sites per sink, m %.3f, r %.3f\
    tracks per hold buffer" [dict get $figures k] [dict get $figures b] [dict get $figures m] \
    [dict get $figures r]]
  if {![dict get $figures calibrated]} {
    return "map uncalibrated: $factors"
  }
  set local [dict get $figures local]
  return [format "map calibrated by the initial look-ahead: %s, local allowance +%.1f/-%.1f tracks\
    on %d GCell layers" $factors [dict get $local added] [dict get $local removed] \
    [dict get $local gcell_layers]]
}

# A final look-ahead that still loses leaves the run open, whatever the
# spots' results
proc congrelief::report::status {{lookahead {}}} {
  if {[dict exists $lookahead outcome] && [dict get $lookahead outcome] eq "lost"} {
    return open
  }
  set status clean
  dict for {id spot} $::congrelief::hotspots {
    set result [dict get $spot result]
    if {$result eq "unfixable"} {
      if {$status eq "clean"} {
        set status listed
      }
    } elseif {$result ne "relieved"} {
      set status open
    }
  }
  return $status
}

# A reduced spot takes the unfixable test as an open one does, but keeps
# no arithmetic when it stays reduced. The peak ratio of a spot that
# relief measured is its peak over every layer at the start and the end
# of its relief, and the low-layer ratio by which relief judged it goes
# to low_ratio.
proc congrelief::report::prepare_spots {} {
  set peaks $::congrelief::trial::spot_peaks
  dict for {id spot} $::congrelief::hotspots {
    if {[dict exists $peaks $id]} {
      lassign [dict get $peaks $id first] peak_before low_before
      lassign [dict get $peaks $id last] peak_after low_after
      dict set ::congrelief::hotspots $id peak_ratio [list [format %.3f $peak_before] [format %.3f $peak_after]]
      dict set ::congrelief::hotspots $id low_ratio [list [format %.3f $low_before] [format %.3f $low_after]]
    }
    if {[dict get $spot result] ni {open reduced unfixable}} {
      continue
    }
    set figures [arithmetic $id]
    if {[dict get $spot result] ne "reduced" || [dict get $figures unfixable]} {
      dict set ::congrelief::hotspots $id arithmetic $figures
    }
    if {[dict get $figures unfixable]} {
      dict set ::congrelief::hotspots $id result unfixable
      if {[dict get $figures clearance] ne ""} {
        set clearance [dict get $figures clearance]
        set reason "the abutment must open by [dict get $clearance shift_um] um and the macros\
          that may move have [dict get $clearance room_um] um of room at the end of their stack"
        if {[llength [dict get $figures pinned]]} {
          append reason " ([join [dict get $figures pinned] {, }])"
        }
      } elseif {[dict get $spot class] eq "pin_access"} {
        set reason "pins of fixed objects alone reach the pin density limit in one of its GCells"
      } else {
        set reason "the overflow of [lindex [dict get $spot overflow] 1] tracks left is within\
          the [dict get $figures excess] tracks by which fixed demand exceeds capacity"
      }
      dict set ::congrelief::hotspots $id reason $reason
    } elseif {[dict get $spot reason] eq ""} {
      dict set ::congrelief::hotspots $id reason [untried_reason $id]
    }
  }
}

# A spot that no change was tried on names the caps that stopped it, when
# every action of its class had reached its cap
proc congrelief::report::untried_reason {id} {
  set actions {
    dense_logic   {padding blockage pin_swap buffer}
    macro_channel {gap blockage macro buffer}
    spread_net    {buffer}
    pin_access    {padding pin_swap gap}
  }
  set class [dict get $::congrelief::hotspots $id class]
  set caps [dict get $::congrelief::config caps]
  set reached {}
  foreach kind [dict get $actions $class] {
    set tried 0
    dict for {change entry} $::congrelief::changes {
      set entry_kind [expr {[dict exists $entry kind] ? [dict get $entry kind] : ""}]
      if {$entry_kind ne $kind} {
        continue
      }
      if {$kind ne "macro" || ([dict exists $entry hotspot] && [dict get $entry hotspot] eq $id)} {
        incr tried
      }
    }
    if {$tried < [dict get $caps $kind]} {
      return "no change was tried"
    }
    lappend reached "$kind (cap [dict get $caps $kind])"
  }
  return "no change was tried, because the caps of all its actions were reached: [join $reached {, }]"
}

# A spot that relief never reached has no change record
proc congrelief::report::spot_change_ids {spot key} {
  set changes [dict get $spot changes]
  if {[dict exists $changes $key]} {
    return [dict get $changes $key]
  }
  return {}
}

proc congrelief::report::spot_json {spot} {
  set modules {}
  foreach module [dict get $spot modules] {
    lappend modules [obj [list path [str [dict get $module path]] share [num [dict get $module share]] \
                            named [num [dict get $module named]] net_name [num [dict get $module net_name]] \
                            connectivity [num [dict get $module connectivity]] \
                            inferred [num [dict get $module inferred]]]]
  }
  set nets {}
  foreach net [dict get $spot nets] {
    lappend nets [obj [list name [str [dict get $net name]] share [num [dict get $net share]] \
                         fanout [num [dict get $net fanout]]]]
  }
  set channel null
  if {[dict get $spot channel] ne ""} {
    set entry [dict get $spot channel]
    set buses {}
    foreach bus [dict get $entry buses] {
      lappend buses [obj [list stem [str [dict get $bus stem]] nets [num [dict get $bus nets]] \
                            from [str [dict get $bus from]] to [strs [dict get $bus to]] \
                            tracks [num [dict get $bus tracks]]]]
    }
    set hazard_pins null
    set hazards {}
    if {[dict exists $entry hazard_pins]} {
      set hazard_pins [obj [list before [num [lindex [dict get $entry hazard_pins] 0]] \
                              after [num [lindex [dict get $entry hazard_pins] 1]]]]
      foreach hazard [dict get $entry hazards] {
        lappend hazards [obj [list inst [str [dict get $hazard inst]] pin [str [dict get $hazard pin]] \
                                net [str [dict get $hazard net]] layer [str [dict get $hazard layer]] \
                                spacing_um [num [dict get $hazard spacing_um]] \
                                distance_um [num [dict get $hazard distance_um]]]]
      }
    }
    set channel [obj [list id [str [dict get $entry id]] edges [strs [dict get $entry edges]] \
                        width_um [num [dict get $entry width_um]] \
                        length_um [num [dict get $entry length_um]] \
                        tracks [flat_obj [dict get $entry tracks]] buses [arr $buses] \
                        hazard_pins $hazard_pins hazards [arr $hazards]]]
  }
  set cells [lmap cell [dict get $spot gcells list] {nums $cell}]
  set changes {}
  foreach key {tried kept} {
    lappend changes $key [strs [spot_change_ids $spot $key]]
  }
  set arithmetic null
  if {[dict get $spot arithmetic] ne ""} {
    set figures [dict get $spot arithmetic]
    set excess_cells {}
    foreach cell [dict get $figures gcells] {
      lappend excess_cells [obj [list gcell [nums [dict get $cell gcell]] layer [str [dict get $cell layer]] \
                            fixed_demand [num [dict get $cell fixed_demand]] \
                            capacity [num [dict get $cell capacity]] \
                            terms [flat_obj [dict get $cell terms]]]]
    }
    set clearance null
    if {[dict exists $figures clearance] && [dict get $figures clearance] ne ""} {
      set clearance [flat_obj [dict get $figures clearance]]
    }
    set arithmetic [obj [list fixed_demand [num [dict get $figures fixed_demand]] \
                           capacity [num [dict get $figures capacity]] \
                           excess [num [dict get $figures excess]] \
                           terms [flat_obj [dict get $figures terms]] gcells [arr $excess_cells] \
                           clearance $clearance]]
  }
  return [obj [list \
    id          [str [dict get $spot id]] \
    class       [str [dict get $spot class]] \
    bbox_um     [nums [dict get $spot bbox_um]] \
    gcells      [obj [list count [num [dict get $spot gcells count]] list [arr $cells]]] \
    layers      [strs [dict get $spot layers]] \
    overflow    [obj [list before [num [lindex [dict get $spot overflow] 0]] after [num [lindex [dict get $spot overflow] 1]]]] \
    peak_ratio  [obj [list before [num [lindex [dict get $spot peak_ratio] 0]] after [num [lindex [dict get $spot peak_ratio] 1]]]] \
    pin_density [obj [list before [num [lindex [dict get $spot pin_density] 0]] after [num [lindex [dict get $spot pin_density] 1]]]] \
    modules     [arr $modules] \
    channel     $channel \
    nets        [arr $nets] \
    changes     [obj $changes] \
    result      [str [dict get $spot result]] \
    reason      [str [dict get $spot reason]] \
    arithmetic  $arithmetic]]
}

proc congrelief::report::change_json {change} {
  set pairs {}
  foreach key {id kind args hotspot gain cost slew_ok moved_neighbours verdict reason} {
    if {![dict exists $change $key]} {
      continue
    }
    set value [dict get $change $key]
    switch -- $key {
      args {
        lappend pairs $key [str $value]
      }
      gain - cost {
        if {[catch {dict size $value}] || [llength $value] < 2} {
          lappend pairs $key [num $value]
        } else {
          set inner {}
          dict for {name item} $value {
            if {[catch {dict size $item}] || [llength $item] < 2} {
              lappend inner $name [num $item]
            } else {
              lappend inner $name [flat_obj $item]
            }
          }
          lappend pairs $key [obj $inner]
        }
      }
      default {
        lappend pairs $key [num $value]
      }
    }
  }
  return [obj $pairs]
}

proc congrelief::report::scenes_json {} {
  set items {}
  foreach record $::congrelief::timer::records {
    set pairs {}
    foreach key {mode corner when} {
      lappend pairs $key [str [dict get $record $key]]
    }
    foreach key {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns slew_violations cap_violations} {
      lappend pairs $key [num [dict get $record $key]]
    }
    lappend items [obj $pairs]
  }
  return [arr $items]
}

proc congrelief::report::grid_json {} {
  set grid $::congrelief::grid
  set per_um [::congrelief::grid::dbu_per_um]
  set layers {}
  dict for {name info} [dict get $grid layers] {
    lappend layers [obj [list name [str $name] direction [str [dict get $info dir]] \
                           capacity [num [dict get $info capacity]]]]
  }
  lassign [dict get $grid origin] x y
  return [obj [list \
    gcell_um [num [format %.4f [expr {double([dict get $grid gcell_dbu]) / $per_um}]]] \
    origin   [nums [list [format %.4f [expr {double($x) / $per_um}]] [format %.4f [expr {double($y) / $per_um}]]]] \
    cols     [num [dict get $grid cols]] \
    rows     [num [dict get $grid rows]] \
    layers   [arr $layers]]]
}

proc congrelief::report::caps_json {} {
  set pairs {}
  dict for {class cap} [dict get $::congrelief::config caps] {
    set tried 0
    set kept 0
    dict for {id change} $::congrelief::changes {
      if {[dict exists $change class] && [dict get $change class] eq $class} {
        incr tried
        if {[dict exists $change verdict] && [dict get $change verdict] eq "kept"} {
          incr kept
        }
      }
    }
    lappend pairs $class [obj [list cap [num $cap] tried [num $tried] kept [num $kept]]]
  }
  return [obj $pairs]
}

# Trial times are summed, with the longest, so that the serial time of one
# trial can be scaled to the full block.
proc congrelief::report::trial_figures {runtime} {
  set times {}
  if {[dict exists $runtime trial_seconds]} {
    set times [dict get $runtime trial_seconds]
  }
  set total 0.0
  set longest 0.0
  foreach value $times {
    set total [expr {$total + $value}]
    set longest [expr {max($longest, $value)}]
  }
  set mean [expr {[llength $times] ? $total / [llength $times] : 0.0}]
  return [dict create trial_seconds [format %.2f $total] trial_mean_seconds [format %.3f $mean] \
            trial_max_seconds [format %.3f $longest]]
}

proc congrelief::report::runtime_json {runtime} {
  set pairs [list seconds [num [dict get $runtime seconds]] trials [num [dict get $runtime trials]] \
               peak_mb [num [dict get $runtime peak_mb]]]
  dict for {key value} [trial_figures $runtime] {
    lappend pairs $key [num $value]
  }
  lappend pairs time_stopped [num [time_stopped $runtime]]
  lappend pairs time_min [num [time_min $runtime]]
  lappend pairs trial_loop_seconds [num [format %.1f [trial_loop_seconds $runtime]]]
  return [obj $pairs]
}

proc congrelief::report::time_stopped {runtime} {
  return [expr {[dict exists $runtime time_stopped] ? [dict get $runtime time_stopped] : 0}]
}

proc congrelief::report::time_min {runtime} {
  if {[dict exists $runtime time_min]} {
    return [dict get $runtime time_min]
  }
  return [dict get $::congrelief::config budgets time_min]
}

proc congrelief::report::trial_loop_seconds {runtime} {
  return [expr {[dict exists $runtime trial_loop_seconds] ? [dict get $runtime trial_loop_seconds] : 0.0}]
}

proc congrelief::report::lookahead_figures_json {entry} {
  set pairs {}
  foreach key {scenes route_scenes} {
    set scenes {}
    set given [expr {[dict exists $entry $key] ? [dict get $entry $key] : ""}]
    dict for {scene figures} $given {
      lappend scenes $scene [flat_obj $figures]
    }
    lappend pairs $key [expr {$given eq "" ? "null" : [obj $scenes]}]
  }
  set detailed [expr {[dict exists $entry detailed] && [dict get $entry detailed]}]
  set violations [expr {[dict exists $entry violations] ? [dict get $entry violations] : ""}]
  return [list overflow [num_or_null [dict get $entry overflow]] \
            scenes [lindex $pairs 1] route_scenes [lindex $pairs 3] \
            detailed [expr {$detailed ? "true" : "false"}] violations [num_or_null $violations] \
            area_um2 [num_or_null [dict get $entry area_um2]] seconds [num_or_null [dict get $entry seconds]]]
}

proc congrelief::report::num_or_null {value} {
  return [expr {$value eq "" ? "null" : [num $value]}]
}

proc congrelief::report::losses_json {losses} {
  return [arr [lmap loss $losses {obj [list loss [str [dict get $loss loss]] kind [str [dict get $loss kind]] \
                                        changes [strs [dict get $loss changes]]]}]]
}

# One judged list: a round's number and barred changes, or a cut-back
# list's dropped changes and batch, then the keys every list has
proc congrelief::report::list_json {record} {
  set pairs {}
  if {[dict exists $record round]} {
    lappend pairs round [num [dict get $record round]]
  }
  lappend pairs name [str [dict get $record name]] \
    from [expr {[dict get $record from] eq "" ? "null" : [str [dict get $record from]]}]
  if {[dict exists $record excluded]} {
    lappend pairs excluded [strs [dict get $record excluded]]
  } elseif {[dict get $record name] ne "relief"} {
    lappend pairs dropped [strs [dict get $record dropped]] batch [num_or_null [dict get $record batch]] \
      early [expr {[dict get $record early] ? "true" : "false"}]
  }
  lappend pairs changes [num [dict get $record changes]] kept [strs [dict get $record kept]] \
    refused [strs [dict get $record refused]] closed [num_or_null [dict get $record closed]] \
    overflow_removed [num_or_null [dict get $record overflow_removed]]
  lappend pairs {*}[lookahead_figures_json $record]
  lappend pairs losses [losses_json [dict get $record losses]] \
    built [expr {[dict get $record built] ? "true" : "false"}]
  return [obj $pairs]
}

# Which list the outputs hold and why, once the final check has judged it
proc congrelief::report::adopted_note {adopted} {
  set name [dict get $adopted list]
  set count [dict get $adopted changes]
  if {$name eq "relief"} {
    return "the outputs hold the list of this run's $count kept changes"
  }
  if {[dict exists $adopted unbuilt]} {
    return "the outputs hold the empty list, adopted unbuilt: no list held and the time left allowed\
      no further build. The empty list replays to the input, so the initial look-ahead stands for its\
      check, and its spots keep their figures from analysis without the unfixable test."
  }
  set figures ""
  if {[dict exists $adopted closed]} {
    set figures ", closing [dict get $adopted closed] spots and removing\
      [dict get $adopted overflow_removed] tracks of overflow at placement"
  }
  if {[string match round* $name]} {
    set note "the outputs hold the list of feedback $name ($count kept changes$figures), whose final\
      look-ahead holds"
  } else {
    set note "the outputs hold list $name of the cut-back ($count kept changes$figures), built from list\
      [dict get $adopted from] without [expr {[llength [dict get $adopted dropped]]
                                              ? [join [dict get $adopted dropped] {, }] : "any change"}]"
    if {[dict exists $adopted ranked]} {
      append note ". It holds and ranks first of [dict get $adopted ranked] lists that hold, by spots\
        closed, then overflow removed, then fewer changes"
    }
  }
  if {[dict exists $adopted summary]} {
    append note ". The spots, changes, scenes and area after relief are those of its build, and this\
      run's own list is kept as [file tail [dict get $adopted relief_list]]."
  }
  return $note
}

proc congrelief::report::lookahead_json {lookahead} {
  set pairs {}
  foreach when {initial final} {
    if {[dict exists $lookahead $when]} {
      set entry [dict get $lookahead $when]
      set inner [lookahead_figures_json $entry]
      if {$when eq "final"} {
        if {[dict exists $entry list]} {
          lappend inner list [str [dict get $entry list]]
        }
        lappend inner losses [losses_json [dict get $entry losses]]
      }
      lappend pairs $when [obj $inner]
    } else {
      lappend pairs $when null
    }
  }
  if {![dict exists $lookahead outcome]} {
    return [obj [concat $pairs [list relief null rounds [arr {}] cut_back [arr {}] stopped null outcome null \
                                  adopted null]]]
  }
  set adopted null
  if {[dict size [dict get $lookahead adopted]]} {
    set figures [dict get $lookahead adopted]
    set adopted [obj [list list [str [dict get $figures list]] changes [num [dict get $figures changes]] \
                        closed [num_or_null [expr {[dict exists $figures closed] ? [dict get $figures closed] : ""}]] \
                        overflow_removed [num_or_null [expr {[dict exists $figures overflow_removed]
                                                             ? [dict get $figures overflow_removed] : ""}]] \
                        note [str [adopted_note $figures]]]]
  }
  set stopped [dict get $lookahead stopped]
  set outcome [dict get $lookahead outcome]
  lappend pairs relief [expr {[dict exists $lookahead relief] ? [list_json [dict get $lookahead relief]] : "null"}] \
    rounds [arr [lmap record [dict get $lookahead rounds] {list_json $record}]] \
    cut_back [arr [lmap record [dict get $lookahead cut_back] {list_json $record}]] \
    stopped [expr {$stopped eq "" ? "null" : [str $stopped]}] \
    outcome [expr {$outcome eq "" ? "null" : [str $outcome]}] adopted $adopted
  return [obj $pairs]
}

proc congrelief::report::lookahead_scene_lines {scenes indent} {
  set lines {}
  dict for {scene figures} $scenes {
    lappend lines [format "%s%-14s setup %s / %s ns  hold %s / %s ns" $indent $scene \
                     [dict get $figures setup_wns_ns] [dict get $figures setup_tns_ns] \
                     [dict get $figures hold_wns_ns] [dict get $figures hold_tns_ns]]
  }
  return $lines
}

proc congrelief::report::lookahead_text {lookahead} {
  set lines {}
  if {![dict exists $lookahead initial]} {
    return {}
  }
  lappend lines "Look-ahead"
  foreach when {initial final} {
    if {![dict exists $lookahead $when]} {
      continue
    }
    set entry [dict get $lookahead $when]
    set line "  [format %-8s $when] [figures_text $entry]"
    if {[dict exists $entry list] && [dict get $entry list] ne "relief"} {
      append line "  (check of the [dict get $entry list] list)"
    }
    lappend lines $line
    lappend lines {*}[lookahead_scene_lines [dict get $entry scenes] "    "]
  }
  set losses [expr {[dict exists $lookahead final losses] ? [dict get $lookahead final losses] : {}}]
  foreach loss $losses {
    lappend lines "  final loses: [loss_line $loss]"
  }
  if {![dict exists $lookahead rounds]} {
    lappend lines ""
    return $lines
  }
  if {[dict exists $lookahead relief] && [dict get $lookahead final list] ne "relief"} {
    set record [dict get $lookahead relief]
    lappend lines "  relief list of [dict get $record changes] changes: [figures_text $record]"
    lappend lines {*}[lookahead_scene_lines [dict get $record scenes] "    "]
    lappend lines {*}[list_lines $record]
  }
  foreach round [dict get $lookahead rounds] {
    lappend lines "  round [dict get $round round] without [join [dict get $round excluded] ,] of the\
      [dict get $round from] list: [figures_text $round]"
    lappend lines {*}[lookahead_scene_lines [dict get $round scenes] "    "]
    lappend lines {*}[list_lines $round]
  }
  foreach record [dict get $lookahead cut_back] {
    set name [dict get $record name]
    set from [dict get $record from]
    set of [expr {$from eq "" || $from eq "relief" ? "" : " of $from"}]
    if {[regexp {^prefix([0-9]+)$} $name -> count]} {
      set what "cut-back to the first $count changes$of"
      if {[dict get $record early]} {
        append what ", judged beside the final look-ahead"
      }
    } else {
      set what "cut-back $name, the $from list without [join [dict get $record dropped] ,]"
    }
    lappend lines "  $what: [figures_text $record]"
    lappend lines {*}[list_lines $record]
  }
  if {[dict get $lookahead stopped] ne ""} {
    lappend lines "  [dict get $lookahead stopped]"
  }
  if {[dict get $lookahead outcome] ne ""} {
    lappend lines "  outcome [dict get $lookahead outcome]"
  }
  if {[dict get $lookahead outcome] eq "lost"} {
    lappend lines "  the final look-ahead still loses, so the run is open and ends with exit status 1"
  }
  if {[dict size [dict get $lookahead adopted]]} {
    lappend lines "  [adopted_note [dict get $lookahead adopted]]"
  }
  lappend lines ""
  return $lines
}

proc congrelief::report::figures_text {entry} {
  if {[dict get $entry overflow] eq ""} {
    return "not judged"
  }
  set text [format "overflow %d  area %.1f um2  %.1f s" [dict get $entry overflow] [dict get $entry area_um2] \
              [dict get $entry seconds]]
  if {[dict exists $entry detailed] && [dict get $entry detailed]} {
    append text "  timed on its detailed route, [dict get $entry violations] violations"
  }
  return $text
}

# Losses of a judged list, and what its build kept, closed and refused
proc congrelief::report::list_lines {record} {
  set lines {}
  foreach loss [dict get $record losses] {
    lappend lines "    loses: [loss_line $loss]"
  }
  if {[llength [dict get $record losses]] == 0} {
    lappend lines "    no loss"
  }
  if {[dict get $record closed] ne ""} {
    lappend lines "    keeps [dict get $record changes] changes, closes [dict get $record closed] spots,\
      removes [dict get $record overflow_removed] tracks of overflow at placement"
  }
  if {[llength [dict get $record refused]]} {
    lappend lines "    refused when applied again: [join [dict get $record refused] { }]"
  }
  return $lines
}

proc congrelief::report::loss_line {loss} {
  set changes [dict get $loss changes]
  return "[dict get $loss loss], changes responsible:\
    [expr {[llength $changes] ? [join $changes { }] : {none}}]"
}

# Overflow left in the map after relief, of the list that the outputs hold
proc congrelief::report::overflow_text {lookahead} {
  set adopted [expr {[dict exists $lookahead adopted] ? [dict get $lookahead adopted] : {}}]
  if {[dict exists $adopted overflow_after]} {
    set name [dict get $adopted list]
    return "  total overflow [dict get $adopted overflow_after] tracks, from the\
      [expr {[string match round* $name] ? "run of feedback $name" : "build of list $name"}]"
  }
  if {[dict exists $adopted unbuilt]} {
    return "  total overflow [dict get $::congrelief::trial::baseline overflow] tracks, the input's"
  }
  return "  total overflow [::congrelief::grid::overflow_in] tracks"
}

#------------------------------------------------------------------------------
# Writers
#------------------------------------------------------------------------------

proc congrelief::report::json {runtime {lookahead {}} {area {}}} {
  if {$area eq ""} {
    set before [cell_area]
    set area [dict create before $before after $before]
  }
  set before [dict get $area before]
  set after [dict get $area after]
  set growth [expr {$before > 0 ? 100.0 * ($after - $before) / $before : 0.0}]
  set spots [lmap id [dict keys $::congrelief::hotspots] {spot_json [dict get $::congrelief::hotspots $id]}]
  set changes [lmap id [dict keys $::congrelief::changes] {change_json [dict get $::congrelief::changes $id]}]
  return [obj [list \
    tool        [obj [list name [str congrelief] version [str $::congrelief::version]]] \
    input       [obj [list db [str [dict get $::congrelief::config db]] fingerprint [str [fingerprint]]]] \
    grid        [grid_json] \
    scenes      [scenes_json] \
    hotspots    [arr $spots] \
    changes     [arr $changes] \
    caps        [caps_json] \
    lookahead   [lookahead_json $lookahead] \
    area        [obj [list before_um2 [num [format %.3f $before]] after_um2 [num [format %.3f $after]] \
                         growth_pct [num [format %.3f $growth]]]] \
    runtime     [runtime_json $runtime] \
    hold_limit  [hold_limit_json] \
    calibration [calibration_json] \
    provisional [strs [provisional]] \
    status      [str [status $lookahead]]]]
}

proc congrelief::report::text {runtime {lookahead {}} {area {}}} {
  set lines {}
  set grid $::congrelief::grid
  lappend lines "congrelief $::congrelief::version  hot-spot report"
  lappend lines "database     [dict get $::congrelief::config db]"
  lappend lines "fingerprint  [fingerprint]"
  lappend lines ""
  lappend lines "GCell grid   [dict get $grid cols] x [dict get $grid rows], [dict get $grid gcell_dbu] DBU"
  dict for {name info} [dict get $grid layers] {
    lappend lines [format "  %-8s %s  capacity %8d" $name [dict get $info dir] [dict get $info capacity]]
  }
  lappend lines [overflow_text $lookahead]
  lappend lines ""
  lappend lines "Scenes"
  lappend lines [format "  %-6s %-8s %-6s %10s %10s %10s %10s %6s %6s" when mode corner \
                   setup_wns setup_tns hold_wns hold_tns slew cap]
  foreach record $::congrelief::timer::records {
    lappend lines [format "  %-6s %-8s %-6s %10.4f %10.4f %10.4f %10.4f %6d %6d" \
                     [dict get $record when] [dict get $record mode] [dict get $record corner] \
                     [dict get $record setup_wns_ns] [dict get $record setup_tns_ns] \
                     [dict get $record hold_wns_ns] [dict get $record hold_tns_ns] \
                     [dict get $record slew_violations] [dict get $record cap_violations]]
  }
  if {[dict exists $lookahead adopted unbuilt]} {
    lappend lines "  the scenes after relief are the input's, since the empty list was adopted unbuilt"
  } elseif {[dict exists $lookahead adopted summary]} {
    lappend lines "  the scenes after relief are those of the build of list [dict get $lookahead adopted list]"
  }
  lappend lines ""
  dict for {id spot} $::congrelief::hotspots {
    lappend lines "$id  [dict get $spot class]  box [dict get $spot bbox_um] um\
      [dict get $spot gcells count] GCells  layers [join [dict get $spot layers] ,]"
    lappend lines "  overflow [join [dict get $spot overflow] { -> }]  peak ratio\
      [join [dict get $spot peak_ratio] { -> }]  pins [join [dict get $spot pin_density] { -> }]"
    foreach module [dict get $spot modules] {
      lappend lines [format "  module %-48s %6.3f  named %d net_name %d connectivity %d inferred %d" \
                       [dict get $module path] [dict get $module share] [dict get $module named] \
                       [dict get $module net_name] [dict get $module connectivity] [dict get $module inferred]]
    }
    if {[dict get $spot channel] ne ""} {
      set channel [dict get $spot channel]
      set along [join [lmap {layer count} [dict get $channel tracks] {list $layer $count}]]
      lappend lines "  channel [dict get $channel id] [dict get $channel edges]\
        width [dict get $channel width_um] um length [dict get $channel length_um] um\
        tracks along [expr {$along eq "" ? "none" : $along}]"
      foreach bus [lrange [dict get $channel buses] 0 4] {
        lappend lines "    bus [dict get $bus stem] ([dict get $bus nets] nets) [dict get $bus from] ->\
          [join [dict get $bus to] ,]  [dict get $bus tracks] tracks"
      }
      if {[dict exists $channel hazard_pins]} {
        lappend lines "    hazard pins [join [dict get $channel hazard_pins] { -> }]"
        foreach hazard [lrange [dict get $channel hazards] 0 9] {
          lappend lines [format "    pin %-32s %-5s %s um from the other macro, spacing %s um" \
                           [dict get $hazard inst]/[dict get $hazard pin] [dict get $hazard layer] \
                           [dict get $hazard distance_um] [dict get $hazard spacing_um]]
        }
      }
    }
    foreach net [lrange [dict get $spot nets] 0 4] {
      lappend lines [format "  net %-50s %6.3f  fanout %d" [dict get $net name] [dict get $net share] [dict get $net fanout]]
    }
    if {[llength [dict get $spot changes]]} {
      lappend lines "  changes [join [dict get $spot changes] { }]"
    }
    # A relieved spot has no reason, and its line ends at the result
    if {[dict get $spot reason] eq ""} {
      lappend lines "  result [dict get $spot result]"
    } else {
      lappend lines "  result [dict get $spot result]: [dict get $spot reason]"
    }
    if {[dict get $spot arithmetic] ne ""} {
      set figures [dict get $spot arithmetic]
      lappend lines "  fixed demand [dict get $figures fixed_demand] against capacity\
        [dict get $figures capacity], excess [dict get $figures excess] ([dict get $figures terms])"
      if {[dict exists $figures clearance] && [dict get $figures clearance] ne ""} {
        set clearance [dict get $figures clearance]
        lappend lines "  clearance missing [dict get $clearance needed_um] um, shift\
          [dict get $clearance shift_um] um, room [dict get $clearance room_um] um"
      }
      foreach cell [dict get $figures gcells] {
        lappend lines [format "    GCell %-9s %-6s fixed demand %6s capacity %4d  %s" \
                         [join [dict get $cell gcell] ,] [dict get $cell layer] \
                         [dict get $cell fixed_demand] [dict get $cell capacity] [dict get $cell terms]]
      }
    }
    lappend lines ""
  }
  if {[dict size $::congrelief::changes]} {
    lappend lines "Changes"
    dict for {id change} $::congrelief::changes {
      set fields {}
      foreach key {kind hotspot verdict} {
        lappend fields [expr {[dict exists $change $key] ? [dict get $change $key] : "-"}]
      }
      set detail ""
      foreach key {gain cost reason} {
        if {[dict exists $change $key] && [dict get $change $key] ne ""} {
          append detail "  $key [dict get $change $key]"
        }
      }
      lappend lines [format "  %-6s %-9s %-5s %-7s%s" $id {*}$fields $detail]
    }
    lappend lines ""
  }
  lappend lines {*}[lookahead_text $lookahead]
  set trials [trial_figures $runtime]
  lappend lines "run time [dict get $runtime seconds] s against time_min [time_min $runtime] min,\
    trial loop [format %.1f [trial_loop_seconds $runtime]] s, [dict get $runtime trials] trials\
    taking [dict get $trials trial_seconds] s (mean [dict get $trials trial_mean_seconds] s,\
    longest [dict get $trials trial_max_seconds] s), peak [dict get $runtime peak_mb] MB,\
    [time_stopped $runtime] candidates or actions left untried by the time guard"
  lappend lines [hold_limit_text]
  lappend lines [calibration_text]
  if {[llength [provisional]]} {
    lappend lines "provisional values used: [join [provisional] {, }]"
  }
  lappend lines "status [status $lookahead]"
  return [join $lines \n]
}

# Spots taken from a feedback round's run come prepared by that run, and
# are not prepared again against this run's database
proc congrelief::report::write {out_dir runtime {lookahead {}} {area {}} {prepare 1}} {
  reset
  if {$prepare} {
    prepare_spots
  }
  set json [json $runtime $lookahead $area]
  set text [text $runtime $lookahead $area]
  file mkdir $out_dir
  foreach {name content} [list report.json $json report.txt $text] {
    set channel [open [file join $out_dir $name] w]
    puts $channel $content
    close $channel
  }
  return [list [file join $out_dir report.txt] [file join $out_dir report.json]]
}
