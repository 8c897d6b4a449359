#==============================================================================
# relief.tcl  Candidate changes for each hot-spot class
#==============================================================================

namespace eval congrelief::relief {
  variable guard     {}
  variable exclude   {}
  variable recommendations {}
  variable symmetric {}
  variable last_move {}
  variable unreached_at_start {}
  variable narrow_limit 3
  variable guard_hits {}
  variable order {
    dense_logic   {padding blockage pin_swap buffer}
    macro_channel {gap blockage macro buffer}
    spread_net    {buffer}
    pin_access    {padding pin_swap gap}
  }
}

proc congrelief::relief::reset {} {
  variable guard
  variable exclude
  variable recommendations
  variable unreached_at_start
  set guard {}
  set exclude {}
  set recommendations {}
  set unreached_at_start {}
}

#------------------------------------------------------------------------------
# Editable objects
#------------------------------------------------------------------------------

# Cells and nets that the guard band alone kept out of a spot's candidates
# are noted, so that the spot's reason can say so
proc congrelief::relief::net_editable {net} {
  variable guard
  variable guard_hits
  if {$net eq "NULL" || [::congrelief::changes::net_frozen $net] ne ""} {
    return 0
  }
  if {[dict exists $guard nets [$net getName]]} {
    dict set guard_hits nets [$net getName] 1
    return 0
  }
  return 1
}

proc congrelief::relief::inst_movable {inst} {
  variable guard
  variable guard_hits
  if {[$inst getPlacementStatus] ne "PLACED" || [::congrelief::changes::inst_frozen $inst] ne ""} {
    return 0
  }
  if {[dict exists $guard instances [$inst getName]]} {
    dict set guard_hits instances [$inst getName] 1
    return 0
  }
  return 1
}

proc congrelief::relief::guard_text {} {
  variable guard_hits
  set parts {}
  foreach {key noun} {instances cell nets net} {
    set count [expr {[dict exists $guard_hits $key] ? [dict size [dict get $guard_hits $key]] : 0}]
    if {$count} {
      lappend parts "$count $noun[expr {$count == 1 ? "" : "s"}]"
    }
  }
  if {[llength $parts] == 0} {
    return ""
  }
  set band [dict get $::congrelief::config thresholds guard_band_ns]
  return "the guard band (guard_band_ns $band) froze [join $parts { and }]\
    that its candidates would have moved or rewired"
}

# Trials refused by each budget, named as in the run configuration, and
# those refused by the map, the limits or the legalizer ("other")
proc congrelief::relief::budget_text {refusals} {
  set parts {}
  foreach name {setup_wns_ns setup_tns_ns hold_delta_ns area_pct} {
    if {[dict exists $refusals $name]} {
      lappend parts "[dict get $refusals $name] over the $name budget"
    }
  }
  if {[dict exists $refusals other]} {
    lappend parts "[dict get $refusals other] by the map, the limits or the legalizer"
  }
  return [join $parts {, }]
}

#------------------------------------------------------------------------------
# Geometry
#------------------------------------------------------------------------------

proc congrelief::relief::spot_box {hotspot {ring 0}} {
  return [keys_box [::congrelief::trial::spot_keys $hotspot] $ring]
}

proc congrelief::relief::keys_box {keys {ring 0}} {
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach key $keys {
    lassign [split $key ,] column row
    for {set dc -$ring} {$dc <= $ring} {incr dc} {
      for {set dr -$ring} {$dr <= $ring} {incr dr} {
        set c [expr {max(0, $column + $dc)}]
        set r [expr {max(0, $row + $dr)}]
        lassign [::congrelief::grid::gcell_box $c $r] bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]
        set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
      }
    }
  }
  set die [[ord::get_db_block] getDieArea]
  return [list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
            [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]
}

proc congrelief::relief::insts_in {box {movable_only 1}} {
  lassign $box x0 y0 x1 y1
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    set bbox [$inst getBBox]
    set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} {
      continue
    }
    if {$movable_only && ![inst_movable $inst]} {
      continue
    }
    lappend result $inst
  }
  return $result
}

proc congrelief::relief::names {insts} {
  return [lmap inst $insts {$inst getName}]
}

proc congrelief::relief::site_width {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [[$row getSite] getWidth]
}

proc congrelief::relief::row_height {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [[$row getSite] getHeight]
}

proc congrelief::relief::area_in {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

#------------------------------------------------------------------------------
# Candidate records
#------------------------------------------------------------------------------

proc congrelief::relief::candidate {class kind hotspot arguments edits free after nets {scope ""}} {
  return [dict create class $class kind $kind hotspot $hotspot args $arguments \
            edits $edits free $free after $after nets $nets scope $scope]
}

# New objects are named only when their trial starts, so that a candidate
# that is never tried, or is undone, uses up no number and a kept change
# takes the next free one. Until then each name is its prefix and "<n>".
proc congrelief::relief::unnamed {prefix} {
  return "$prefix<n>"
}

proc congrelief::relief::named {candidate} {
  if {![dict exists $candidate fresh]} {
    return $candidate
  }
  set map {}
  foreach prefix [dict get $candidate fresh] {
    dict set map [unnamed $prefix] [::congrelief::trial::next_name $prefix]
  }
  foreach field {edits after} {
    dict set candidate $field [lmap words [dict get $candidate $field] {
      lmap word $words {name_for $map $word}
    }]
  }
  foreach field {free nets} {
    dict set candidate $field [lmap word [dict get $candidate $field] {name_for $map $word}]
  }
  return [dict remove $candidate fresh]
}

proc congrelief::relief::name_for {map word} {
  if {[dict exists $map $word]} {
    return [dict get $map $word]
  }
  return $word
}

proc congrelief::relief::excluded {candidate} {
  variable exclude
  set signature [list [dict get $candidate kind] [dict get $candidate hotspot] \
                   [dict get $candidate args]]
  return [expr {$signature in $exclude}]
}

#------------------------------------------------------------------------------
# GCells and cells around a spot
#------------------------------------------------------------------------------

proc congrelief::relief::neighbours {key} {
  lassign [split $key ,] column row
  set cols [dict get $::congrelief::grid cols]
  set rows [dict get $::congrelief::grid rows]
  set result {}
  foreach dc {-1 0 1} {
    foreach dr {-1 0 1} {
      set c [expr {$column + $dc}]
      set r [expr {$row + $dr}]
      if {($dc || $dr) && $c >= 0 && $r >= 0 && $c < $cols && $r < $rows} {
        lappend result $c,$r
      }
    }
  }
  return $result
}

# Layers that overflow in a GCell
proc congrelief::relief::overflow_layers {key} {
  set layers {}
  foreach layer [dict keys [dict get $::congrelief::grid layers]] {
    if {[::congrelief::grid::overflow_at $layer $key] > 0} {
      lappend layers $layer
    }
  }
  return $layers
}

# Movable cells centred in a GCell whose nets use one of its overflowing
# layers there, leaving out the cells of nets that already break a limit
proc congrelief::relief::seed_cells {key locked} {
  set crossing [::congrelief::grid::nets_in [list $key] [overflow_layers $key]]
  set cells {}
  foreach inst [insts_in [::congrelief::grid::gcell_box {*}[split $key ,]]] {
    if {[dict exists $locked [$inst getName]]} {
      continue
    }
    set crosses 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $crossing [$net getName]]} {
        set crosses 1
        break
      }
    }
    if {$crosses} {
      lappend cells $inst
    }
  }
  return $cells
}

#------------------------------------------------------------------------------
# Cell padding
#------------------------------------------------------------------------------

# Row area inside a box, which is the room the legalizer has there
proc congrelief::relief::row_area_in {box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    set left [expr {max($x0, [$rbox xMin])}]
    set right [expr {min($x1, [$rbox xMax])}]
    set bottom [expr {max($y0, [$rbox yMin])}]
    set top [expr {min($y1, [$rbox yMax])}]
    if {$right > $left && $top > $bottom} {
      set area [expr {$area + double($right - $left) * ($top - $bottom)}]
    }
  }
  return $area
}

# Cells on a net that already breaks a slew or capacitance limit stay where
# they are, because padding stretches exactly such nets of weak drivers and
# breaks the limit on more of their pins.
proc congrelief::relief::limit_cells {} {
  ::congrelief::trial::fresh_timing
  set violators [::congrelief::trial::limit_violators_all]
  set block [ord::get_db_block]
  set nets {}
  foreach key [dict keys $violators] {
    set pin [lindex $key 2]
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      continue
    }
    set net [$object net]
    if {$net ne "NULL" && $net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  set cells {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  return $cells
}

# GCells whose cells a spot's trials may move: the spot's acceptance
# region. Other spots inside it are left to the acceptance rule, which
# undoes any trial that raises their overflow.
proc congrelief::relief::movable_gcells {keys} {
  set region [::congrelief::trial::spot_region $keys]
  return [concat [dict keys [dict get $region spot]] [dict keys [dict get $region enclosed]] \
            [dict keys [dict get $region ring]]]
}

proc congrelief::relief::cells_in_gcells {keys locked} {
  set names {}
  foreach key $keys {
    foreach inst [insts_in [::congrelief::grid::gcell_box {*}[split $key ,]]] {
      if {![dict exists $locked [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
  }
  return $names
}

# The legalizer takes an instance's own padding in place of the global
# one, so the flow's global padding is added to each side.
proc congrelief::relief::padding_candidate {id pad free sites label} {
  set sides [expr {$sites + [::congrelief::cl::global_padding]}]
  return [candidate padding padding $id \
            [list cells [llength $pad] sites $sites gcells $label free [llength $free]] \
            [list [list pad -insts $pad -left $sides -right $sides]] $free \
            [list [list unpad -insts $pad]] [::congrelief::trial::nets_of_insts $pad]]
}

# Every movable cell of the spot is padded first, and the legalizer may
# move every cell of the acceptance region. Then only the cells of the
# overflowing GCells whose nets use an overflowing layer there are padded,
# and then only those of the GCells that overflow by two tracks or more,
# which move less of the spot's usage but stretch fewer nets. One site
# comes before two. Cells on nets that already break a limit stay put. A
# pin-access spot overflows nowhere and is judged by its pins, so only its
# whole set of cells is padded.
proc congrelief::relief::padding {id hotspot} {
  set keys [::congrelief::trial::spot_keys $hotspot]
  set locked [limit_cells]
  set free [cells_in_gcells [movable_gcells $keys] $locked]
  set access [expr {[dict get $hotspot class] eq "pin_access"}]
  set result {}
  foreach sites {1 2} {
    set sets {}
    foreach {label least} {spot 0 crossing 1 worst 2} {
      if {$access && $least > 0} {
        continue
      }
      set pad {}
      foreach key $keys {
        if {$least == 0} {
          lappend pad {*}[cells_in_gcells [list $key] $locked]
        } elseif {[::congrelief::grid::overflow_in [list $key]] >= $least} {
          lappend pad {*}[names [seed_cells $key $locked]]
        }
      }
      set pad [lsort -unique $pad]
      if {[llength $pad] && $pad ni $sets} {
        lappend sets $pad
        lappend result [padding_candidate $id $pad $free $sites $label]
      }
    }
  }
  return $result
}

# A padding or blockage trial that raised overflow outside its region or
# in another spot, or broke a slew or capacitance limit, is tried again
# without the cells of the nets that were rerouted there or broke the
# limit, up to narrow_limit times. A narrowed blockage keeps its box and
# density marker, which the next trial's map checks judge anyway.
proc congrelief::relief::narrowed {candidate nets} {
  set depth [expr {[dict exists $candidate narrowed] ? [dict get $candidate narrowed] : 0}]
  if {[dict get $candidate kind] ni {padding blockage} || [llength $nets] == 0
      || $depth >= $::congrelief::relief::narrow_limit} {
    return ""
  }
  set block [ord::get_db_block]
  set still {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      dict set still [[$iterm getInst] getName] 1
    }
  }
  if {[dict get $candidate kind] eq "blockage"} {
    set edits {}
    set free {}
    foreach words [dict get $candidate edits] {
      if {[lindex $words 0] eq "place" && [dict exists $still [dict get [lrange $words 1 end] -inst]]} {
        continue
      }
      lappend edits $words
      if {[lindex $words 0] eq "place"} {
        lappend free [dict get [lrange $words 1 end] -inst]
      }
    }
    if {[llength $free] == 0 || [llength $free] == [llength [dict get $candidate free]]} {
      return ""
    }
    set retry [dict merge $candidate [dict create edits $edits free $free \
                                        nets [::congrelief::trial::nets_of_insts $free] narrowed [expr {$depth + 1}]]]
    dict set retry args cells [llength $free]
    return $retry
  }
  set pad [lindex [dict get $candidate edits] 0 2]
  set sites [lindex [dict get $candidate edits] 0 4]
  set kept_pad [lmap name $pad {expr {[dict exists $still $name] ? [continue] : $name}}]
  set kept_free [lmap name [dict get $candidate free] {expr {[dict exists $still $name] ? [continue] : $name}}]
  if {[llength $kept_pad] == 0 || [llength $kept_pad] == [llength $pad]} {
    return ""
  }
  set label [lindex [dict get $candidate args gcells] 0]
  set retry [padding_candidate [dict get $candidate hotspot] $kept_pad $kept_free $sites $label]
  dict set retry narrowed [expr {$depth + 1}]
  return $retry
}

#------------------------------------------------------------------------------
# Partial blockage
#------------------------------------------------------------------------------

# Free runs of sites in the rows that cross a box, outside an inner box,
# each as {x_left x_right y orient}
proc congrelief::relief::free_runs {box inner} {
  lassign $box x0 y0 x1 y1
  lassign $inner ix0 iy0 ix1 iy1
  set site [site_width]
  set block [ord::get_db_block]
  set occupied {}
  foreach inst [insts_in $box 0] {
    set bbox [$inst getBBox]
    lappend occupied [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set bbox [$blockage getBBox]
      lappend occupied [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  set runs {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set ry0 [$rbox yMin]
    set ry1 [$rbox yMax]
    if {$ry1 <= $y0 || $ry0 >= $y1} {
      continue
    }
    set spans {}
    foreach item $occupied {
      lassign $item ox0 oy0 ox1 oy1
      if {$oy1 > $ry0 && $oy0 < $ry1} {
        lappend spans [list $ox0 $ox1]
      }
    }
    if {$ry1 > $iy0 && $ry0 < $iy1} {
      lappend spans [list $ix0 $ix1]
    }
    set origin [$rbox xMin]
    set cursor [expr {max($x0, $origin)}]
    set cursor [expr {$origin + (($cursor - $origin + $site - 1) / $site) * $site}]
    set right_end [expr {min($x1, [$rbox xMax])}]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $right_end $right_end]]] {
      lassign $span start end
      set start [expr {min($start, $right_end)}]
      set stop [expr {$origin + (($start - $origin) / $site) * $site}]
      if {$stop - $cursor >= $site} {
        lappend runs [list $cursor $stop $ry0 [$row getOrient]]
      }
      if {$end > $cursor} {
        set cursor [expr {$origin + (($end - $origin + $site - 1) / $site) * $site}]
      }
    }
  }
  return $runs
}

# Free runs of sites in the rows inside a box, each as
# {x_left x_right y orient}. Cells that overlap the box from outside count
# as occupying it.
proc congrelief::relief::open_runs {box} {
  lassign $box x0 y0 x1 y1
  set reach [expr {4 * [row_height]}]
  set runs {}
  foreach run [free_runs [list [expr {$x0 - $reach}] $y0 [expr {$x1 + $reach}] $y1] {0 0 0 0}] {
    lassign $run left right y orient
    set site [site_width]
    if {$left < $x0} {
      set left [expr {$left + (($x0 - $left + $site - 1) / $site) * $site}]
    }
    set right [expr {min($right, $x1)}]
    if {$right - $left >= $site && $y >= $y0 && $y < $y1} {
      lappend runs [list $left $right $y $orient]
    }
  }
  return $runs
}

# Centre of the other pins on a cell's signal nets
proc congrelief::relief::pull_point {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [::congrelief::grid::is_clock_net [$net getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set location [$other getAvgXY]
      if {[lindex $location 0]} {
        set sum_x [expr {$sum_x + [lindex $location 1]}]
        set sum_y [expr {$sum_y + [lindex $location 2]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Each cell's best free place in the runs, measured by how far it takes the
# cell from the centre of its nets' other pins compared with where it is.
# Returns {inst x y orient growth} sorted by growth, the cheapest first.
proc congrelief::relief::moves_toward {cells runs {pulls ""}} {
  set site [site_width]
  set result {}
  foreach inst $cells {
    set pull [expr {[dict exists $pulls $inst] ? [dict get $pulls $inst] : [pull_point $inst]}]
    if {$pull eq ""} {
      continue
    }
    lassign $pull px py
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set now [expr {abs($x + $width / 2.0 - $px) + abs($y - $py)}]
    set best ""
    foreach run $runs {
      lassign $run left right row_y orient
      if {$right - $left < $width} {
        continue
      }
      set at [expr {int(min(max($px - $width / 2.0, $left), $right - $width))}]
      set at [expr {$left + (($at - $left) / $site) * $site}]
      set growth [expr {abs($at + $width / 2.0 - $px) + abs($row_y - $py) - $now}]
      if {$best eq "" || $growth < [lindex $best 4]} {
        set best [list $inst $at $row_y $orient $growth]
      }
    }
    if {$best ne ""} {
      lappend result $best
    }
  }
  return [lsort -real -index 4 $result]
}

# Cells leave a box of GCells around one of the spot's worst GCells for
# free sites within three GCells of it in its acceptance region, each
# to the place nearest the centre of its nets' other pins, so that no wire
# grows by more than a GCell. They leave in that order until the box's
# cell density has dropped by a tenth, or by a fifth in the second round.
# The box then gets a soft blockage at its new density, as a marker for any
# later global placement, because the legalizer ignores it.
proc congrelief::relief::blockage {id hotspot} {
  set keys [::congrelief::trial::spot_keys $hotspot]
  set locked [limit_cells]
  set window [movable_gcells $keys]
  set spot {}
  foreach key $keys {
    dict set spot $key 1
  }
  set limit [dict get $::congrelief::grid gcell_dbu]
  set ranked {}
  foreach key $keys {
    lappend ranked [list $key [::congrelief::grid::overflow_in [list $key]]]
  }
  set seeds [lmap entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 2] {lindex $entry 0}]

  set result {}
  foreach drop {0.10 0.20} {
    foreach seed $seeds {
      set group [list $seed]
      foreach near [neighbours $seed] {
        if {[dict exists $spot $near]} {
          lappend group $near
        }
      }
      set box [keys_box $group]
      set region [row_area_in $box]
      set cells {}
      foreach key $group {
        foreach inst [seed_cells $key $locked] {
          lappend cells $inst
        }
      }
      lassign [split $seed ,] seed_column seed_row
      set runs {}
      foreach key $window {
        lassign [split $key ,] column row
        if {$key ni $group && abs($column - $seed_column) <= 3 && abs($row - $seed_row) <= 3} {
          lappend runs {*}[open_runs [::congrelief::grid::gcell_box $column $row]]
        }
      }
      if {$region <= 0 || [llength $cells] == 0} {
        continue
      }
      set area [area_in [insts_in $box 0]]
      set goal [expr {$area - $drop * $region}]
      set pulls {}
      foreach inst $cells {
        dict set pulls $inst [pull_point $inst]
      }
      set moved {}
      set edits {}
      while {$area > $goal} {
        set choice [lindex [moves_toward $cells $runs $pulls] 0]
        if {$choice eq "" || [lindex $choice 4] > $limit} {
          break
        }
        lassign $choice inst x y orient
        lappend moved $inst
        lappend edits [list place -inst [$inst getName] -location [list $x $y] -orient $orient]
        set area [expr {$area - [area_in [list $inst]]}]
        set cells [lsearch -all -inline -not -exact $cells $inst]
        set runs [take_run $runs $x $y [[$inst getMaster] getWidth]]
      }
      if {[llength $moved] == 0 || $area > $goal} {
        continue
      }
      set target [expr {max(0.0, $area / $region)}]
      lappend edits [list blockage -name [unnamed congrelief_soft_] -box $box -soft 1 \
                       -max_density [format %.1f [expr {min(100.0, 100.0 * $target)}]]]
      set names [names $moved]
      lappend result [dict merge [candidate blockage blockage $id \
                        [list box $box target [format %.2f $target] cells [llength $names] gcell $seed] \
                        $edits $names {} [::congrelief::trial::nets_of_insts $names]] \
                        [dict create fresh congrelief_soft_]]
    }
  }
  return $result
}

# Runs left after a cell takes width DBU at x in the row at y
proc congrelief::relief::take_run {runs x y width} {
  set kept {}
  foreach run $runs {
    lassign $run left right row_y orient
    if {$row_y != $y || $x >= $right || $x + $width <= $left} {
      lappend kept $run
      continue
    }
    if {$x - $left >= [site_width]} {
      lappend kept [list $left $x $row_y $orient]
    }
    if {$right - ($x + $width) >= [site_width]} {
      lappend kept [list [expr {$x + $width}] $right $row_y $orient]
    }
  }
  return $kept
}

#------------------------------------------------------------------------------
# Gap reservation
#------------------------------------------------------------------------------

# Only a spot that carries tree or hold-buffer allowance gets a gap, and
# only over sites that no cell occupies. At most half of the empty room in
# the spot is reserved, so that the tree and hold buffers still fit.
proc congrelief::relief::gap {id hotspot} {
  set keys [::congrelief::trial::spot_keys $hotspot]
  set allowance 0.0
  foreach layer [::congrelief::grid::low_layers] {
    foreach key $keys {
      dict for {part value} [dict remove [::congrelief::grid::allowance_at $layer $key] local] {
        set allowance [expr {$allowance + $value}]
      }
    }
  }
  if {$allowance <= 0} {
    return {}
  }
  set box [spot_box $hotspot]
  lassign $box x0 y0 x1 y1
  set site [site_width]
  set best ""
  set best_width 0
  set free_total 0

  # Cells that reach into the box from outside, and hard blockages, take
  # their sites as well
  set block [ord::get_db_block]
  set occupied {}
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    lappend occupied [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set bbox [$blockage getBBox]
      lappend occupied [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] < $y0 || [$rbox yMax] > $y1} {
      continue
    }
    set used {}
    foreach item $occupied {
      lassign $item ox0 oy0 ox1 oy1
      if {$ox1 > $x0 && $ox0 < $x1 && $oy1 > [$rbox yMin] && $oy0 < [$rbox yMax]} {
        lappend used [list $ox0 $ox1]
      }
    }
    set right_end [expr {min($x1, [$rbox xMax])}]
    set cursor [expr {max($x0, [$rbox xMin])}]
    set cursor [expr {[$rbox xMin] + (($cursor - [$rbox xMin] + $site - 1) / $site) * $site}]
    foreach span [concat [lsort -integer -index 0 $used] [list [list $right_end $right_end]]] {
      lassign $span start end
      set width [expr {$start - $cursor}]
      if {$width >= $site} {
        incr free_total $width
        if {$width > $best_width} {
          set best_width $width
          set best [list $cursor [$rbox yMin] [expr {$cursor + ($width / $site) * $site}] [$rbox yMax]]
        }
      }
      set cursor [expr {max($cursor, $end)}]
    }
  }
  if {$best eq "" || $best_width < 4 * $site || $best_width > $free_total / 2 || ![gap_fits $best]} {
    return {}
  }
  return [list [dict merge [candidate gap gap $id [list box $best] \
                              [list [list blockage -name [unnamed congrelief_gap_] -box $best -soft 0 -max_density 0]] \
                              {} {} {}] [dict create fresh congrelief_gap_ \
                                           reserve_um2 [expr {double($best_width) * ([lindex $best 3] - [lindex $best 1])}]]]]
}

# In every GCell that a gap covers, the reserved sites and the sites that
# the tree and hold buffers are expected to take must fit in the free
# sites. A row counts in the GCell that holds its centre.
proc congrelief::relief::gap_fits {box} {
  lassign $box x0 y0 x1 y1
  set site [site_width]
  set half [expr {[row_height] / 2}]
  set inside {{value low high} {expr {$value >= $low && $value < $high}}}
  for {set column [::congrelief::grid::column_of $x0]} {$column <= [::congrelief::grid::column_of [expr {$x1 - 1}]]} {incr column} {
    for {set row [::congrelief::grid::row_of $y0]} {$row <= [::congrelief::grid::row_of [expr {$y1 - 1}]]} {incr row} {
      lassign [::congrelief::grid::gcell_box $column $row] cx0 cy0 cx1 cy1
      set free 0
      foreach run [free_runs [list $cx0 $cy0 $cx1 $cy1] {0 0 0 0}] {
        lassign $run left right y
        if {[apply $inside [expr {$y + $half}] $cy0 $cy1]} {
          incr free [expr {(min($right, $cx1) - max($left, $cx0)) / $site}]
        }
      }
      set reserved 0
      if {[apply $inside [expr {$y0 + $half}] $cy0 $cy1]} {
        set reserved [expr {max(0, min($x1, $cx1) - max($x0, $cx0)) / $site}]
      }
      if {$reserved + [::congrelief::grid::expected_sites $column,$row] > $free} {
        return 0
      }
    }
  }
  return 1
}

#------------------------------------------------------------------------------
# Pin swaps
#------------------------------------------------------------------------------

proc congrelief::relief::liberty_expression {text} {
  set text [string map {' "" ( " ( " ) " ) " ! " ! " * " & " & " & " + " | " | " | " ^ " ^ "} $text]
  set tokens [regexp -all -inline {\S+} $text]
  set out {}
  set previous ""
  foreach token $tokens {
    set operand [expr {$token ni {& | ^ ! ( )}}]
    set previous_operand [expr {$previous ne "" && $previous ni {& | ^ ! (}}]
    if {($operand || $token in {! (}) && $previous_operand} {
      lappend out &
    }
    if {$operand} {
      if {$token in {0 1}} {
        lappend out $token
      } else {
        lappend out "\$v($token)"
      }
    } else {
      lappend out $token
    }
    set previous $token
  }
  return [string map {"! " "!"} [join $out " "]]
}

proc congrelief::relief::evaluate {expression assignment} {
  array set v $assignment
  return [expr [string map {& && | ||} $expression]]
}

# Two inputs are symmetric when every output function is unchanged by
# exchanging them, over the whole truth table.
proc congrelief::relief::symmetric_pairs {master_name} {
  variable symmetric
  if {[dict exists $symmetric $master_name]} {
    return [dict get $symmetric $master_name]
  }
  set pairs {}
  lassign [::congrelief::liberty::cell_functions $master_name] inputs outputs
  set functions {}
  foreach {pin function} $outputs {
    lappend functions [liberty_expression $function]
  }
  if {[llength $functions] && [llength $inputs] <= 6} {
    foreach a $inputs {
      foreach b $inputs {
        if {[string compare $a $b] >= 0} {
          continue
        }
        set same 1
        for {set bits 0} {$bits < (1 << [llength $inputs]) && $same} {incr bits} {
          set assignment {}
          set swapped {}
          for {set i 0} {$i < [llength $inputs]} {incr i} {
            lappend assignment [lindex $inputs $i] [expr {($bits >> $i) & 1}]
          }
          set swapped [dict merge $assignment [list $a [dict get $assignment $b] $b [dict get $assignment $a]]]
          foreach function $functions {
            if {[catch {expr {[evaluate $function $assignment] != [evaluate $function $swapped]}} differs] || $differs} {
              set same 0
              break
            }
          }
        }
        if {$same} {
          lappend pairs [list $a $b]
        }
      }
    }
  }
  dict set symmetric $master_name $pairs
  return $pairs
}

proc congrelief::relief::far_centroid {net iterm} {
  set sum_x 0.0
  set count 0
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    set location [$other getAvgXY]
    if {[lindex $location 0]} {
      set sum_x [expr {$sum_x + [lindex $location 1]}]
      incr count
    }
  }
  return [expr {$count ? $sum_x / $count : ""}]
}

# A swap is proposed where the two nets reach their pins crossed over: the
# left pin's net comes from the right and the other way round. Swaps come
# in order of the wire length they save, weighted by the tracks the two
# nets use in the spot, which breaks ties of expected gain.
proc congrelief::relief::pin_swap {id hotspot} {
  set keys [::congrelief::trial::spot_keys $hotspot]
  set usage [::congrelief::grid::nets_in $keys [dict keys [dict get $::congrelief::grid layers]]]
  set result {}
  foreach inst [insts_in [spot_box $hotspot]] {
    foreach pair [symmetric_pairs [[$inst getMaster] getName]] {
      lassign $pair pin_a pin_b
      set iterm_a [$inst findITerm $pin_a]
      set iterm_b [$inst findITerm $pin_b]
      if {$iterm_a eq "NULL" || $iterm_b eq "NULL"} {
        continue
      }
      set net_a [$iterm_a getNet]
      set net_b [$iterm_b getNet]
      if {$net_a eq "NULL" || $net_b eq "NULL" || $net_a eq $net_b \
            || ![net_editable $net_a] || ![net_editable $net_b]} {
        continue
      }
      set location_a [$iterm_a getAvgXY]
      set location_b [$iterm_b getAvgXY]
      set far_a [far_centroid $net_a $iterm_a]
      set far_b [far_centroid $net_b $iterm_b]
      if {![lindex $location_a 0] || ![lindex $location_b 0] || $far_a eq "" || $far_b eq ""} {
        continue
      }
      set xa [lindex $location_a 1]
      set xb [lindex $location_b 1]
      set saved [expr {abs($xa - $far_a) + abs($xb - $far_b) - abs($xa - $far_b) - abs($xb - $far_a)}]
      if {$saved <= 0} {
        continue
      }
      set tracks 0
      foreach net [list $net_a $net_b] {
        if {[dict exists $usage [$net getName]]} {
          incr tracks [dict get $usage [$net getName]]
        }
      }
      lappend result [list [expr {double($saved) * (1 + $tracks)}] \
        [candidate pin_swap pin_swap $id [list inst [$inst getName] pins $pair] \
           [list [list swap_pins -inst [$inst getName] -pins $pair]] {} {} \
           [list [$net_a getName] [$net_b getName]]]]
    }
  }
  return [lmap entry [lsort -real -decreasing -index 0 $result] {lindex $entry 1}]
}

#------------------------------------------------------------------------------
# Buffer edits
#------------------------------------------------------------------------------

proc congrelief::relief::is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}]
}

proc congrelief::relief::buffer_cell {} {
  set dont_use [dict get $::congrelief::config dont_use]
  foreach cell [get_lib_cells -quiet *] {
    if {[$cell is_buffer] && ![sta::liberty_cell_property $cell dont_use]} {
      set name [get_name $cell]
      if {![::congrelief::liberty::excluded $name $dont_use]
            && [[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}

proc congrelief::relief::buffer {id hotspot} {
  set result {}
  set box [spot_box $hotspot]
  set keys [::congrelief::trial::spot_keys $hotspot]
  set block [ord::get_db_block]
  set limit [dict get $::congrelief::config thresholds fanout_limit]
  set cell [buffer_cell]

  # Split a spread net: its loads inside the spot get their own buffer
  set nets {}
  if {[dict exists $hotspot nets]} {
    foreach entry [dict get $hotspot nets] {
      lappend nets [expr {[dict exists $entry name] ? [dict get $entry name] : [lindex $entry 0]}]
    }
  }
  foreach name [lrange $nets 0 4] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![net_editable $net] || $cell eq "" || [llength [$net getBTerms]]} {
      continue
    }
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [::congrelief::changes::inst_frozen [$iterm getInst] rewire] ne ""} {
        continue
      }
      set location [$iterm getAvgXY]
      if {![lindex $location 0]} {
        continue
      }
      lassign [lrange $location 1 2] x y
      if {[dict exists [dict create {*}[join [lmap k $keys {list $k 1}]]] [::congrelief::grid::gcell_of $x $y]]} {
        lappend loads [::congrelief::changes::pin_name $iterm]
        incr sum_x $x
        incr sum_y $y
      }
    }
    set fanout [expr {[llength [$net getITerms]] - 1}]
    if {[llength $loads] < 2 || [llength $loads] == $fanout || $fanout < $limit / 2} {
      continue
    }
    set location [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    set buffer_name [unnamed congrelief_buf_]
    set net_name [unnamed congrelief_net_]
    lappend result [dict merge [candidate buffer buffer $id [list edit split net $name loads [llength $loads]] \
                      [list [list insert_buffer -net $name -loads $loads -cell $cell \
                               -location $location -name $buffer_name -net_name $net_name]] \
                      [list $buffer_name] {} [list $name $net_name]] \
                      [dict create fresh {congrelief_buf_ congrelief_net_}]]
  }

  # Move or remove buffers that sit in the spot
  foreach inst [insts_in $box] {
    if {![is_buffer $inst] || ![inst_movable $inst]} {
      continue
    }
    set editable 1
    set far_x 0.0
    set far_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {![net_editable $net] || [llength [$net getBTerms]]} {
        set editable 0
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set location [$other getAvgXY]
        if {[lindex $location 0]} {
          set far_x [expr {$far_x + [lindex $location 1]}]
          set far_y [expr {$far_y + [lindex $location 2]}]
          incr count
        }
      }
    }
    if {!$editable || $count == 0} {
      continue
    }
    set name [$inst getName]
    set nets [::congrelief::trial::nets_of_insts [list $name]]
    set target [list [expr {int($far_x / $count)}] [expr {int($far_y / $count)}]]
    lappend result [candidate buffer buffer $id [list edit move inst $name to $target] \
                      [list [list place -inst $name -location $target -orient [$inst getOrient]]] \
                      [list $name] {} $nets]
    lappend result [candidate buffer buffer $id [list edit remove inst $name] \
                      [list [list remove_buffer -inst $name]] {} {} $nets]
  }
  return $result
}

#------------------------------------------------------------------------------
# Expected gain
#------------------------------------------------------------------------------

# Cells that a candidate moves and pins that it rewires, from its steps
proc congrelief::relief::moved_objects {candidate} {
  set cells {}
  set pins {}
  foreach words [dict get $candidate edits] {
    set options [lrange $words 1 end]
    switch [lindex $words 0] {
      pad {
        lappend cells {*}[dict get $options -insts]
      }
      place - macro - remove_buffer {
        lappend cells [dict get $options -inst]
      }
      swap_pins {
        foreach pin [dict get $options -pins] {
          lappend pins [dict get $options -inst]/$pin
        }
      }
      insert_buffer {
        lappend pins {*}[dict get $options -loads]
      }
    }
  }
  return [list [lsort -unique $cells] [lsort -unique $pins]]
}

# The usage in the spot that a candidate carries: the tracks there of the
# nets it moves or rewires, and one track for each of its pins there, as
# the unfixable arithmetic counts a pin. Clock nets are not in the map.
proc congrelief::relief::expected_gain {candidate spot usage} {
  set block [ord::get_db_block]
  set gain 0
  foreach net [lsort -unique [dict get $candidate nets]] {
    if {[dict exists $usage $net] && ![::congrelief::grid::is_clock_net $net]} {
      incr gain [dict get $usage $net]
    }
  }
  lassign [moved_objects $candidate] cells pins
  set iterms {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend iterms {*}[$inst getITerms]
    }
  }
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend iterms $iterm
    }
  }
  foreach iterm [lsort -unique $iterms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}
        && [dict exists $spot [::congrelief::grid::iterm_gcell $iterm]]} {
      incr gain
    }
  }
  return $gain
}

# Candidates by expected gain, the largest first, ties in the order they
# were made
proc congrelief::relief::by_expected_gain {hotspot candidates} {
  set spot {}
  foreach key [::congrelief::trial::spot_keys $hotspot] {
    dict set spot $key 1
  }
  set usage [::congrelief::grid::nets_in [dict keys $spot] [dict keys [dict get $::congrelief::grid layers]]]
  set ranked [lmap candidate $candidates {list [expected_gain $candidate $spot $usage] $candidate}]
  return [lmap entry [lsort -integer -decreasing -index 0 $ranked] {lindex $entry 1}]
}

#------------------------------------------------------------------------------
# Macro guides
#------------------------------------------------------------------------------

# A channel guide moves the macros of one side of the channel away from
# it, with every macro beyond that it would come too close to, as at a
# macro pin edge. The shift is the least whole number of rows or sites at
# which the tracks along the channel cover the tracks its buses need, so
# the track screen and the room of the side decide whether it is tried.
proc congrelief::relief::macro {id hotspot} {
  variable recommendations
  if {[dict exists $hotspot edge]} {
    return [edge_guides $id $hotspot]
  }
  if {![dict exists $hotspot channel] || [dict get $hotspot channel] eq ""} {
    return {}
  }
  set channel_id [dict get $hotspot channel id]
  if {![dict exists $::congrelief::channels $channel_id]} {
    return {}
  }
  ::congrelief::trace::channel_figures $channel_id
  set plan [channel_plan $hotspot [dict get $::congrelief::channels $channel_id]]
  set moves {}
  foreach side [dict get $plan sides] {
    if {[dict get $side problem] eq ""} {
      lappend moves $side
    }
  }
  if {[llength $moves] == 0} {
    lappend recommendations [dict create hotspot $id channel $channel_id note [screen_text $channel_id $plan]]
    return {}
  }
  set text "macro guide recommended for $channel_id: [join [lmap side $moves {move_text $plan $side}] {, or }]"
  if {[dict get $::congrelief::config floorplan] eq ""} {
    lappend recommendations [dict create hotspot $id channel $channel_id text $text reason \
      "no floorplan scripts in the run configuration to rebuild rows, taps and grid"]
    return {}
  }

  set result {}
  foreach side $moves {
    set names [dict get $side macros]
    set edits [lmap name $names {
      lassign [dict get $side places $name] x y orient
      list macro -inst $name -location [list $x $y] -orient $orient
    }]
    lappend result [candidate macro macro $id \
                      [list insts $names side [dict get $side side] shift_um [dict get $side shift_um]] \
                      $edits {} {} [::congrelief::trial::nets_of_insts $names] $channel_id]
  }
  return $result
}

# Track arithmetic of a channel as the macros now stand: its gap, the
# tracks along it, the tracks its buses need, and for each side that holds
# a macro the shift, the tracks along the widened channel and the room.
# A side with a problem is not tried.
proc congrelief::relief::channel_plan {hotspot entry} {
  set per_um [::congrelief::grid::dbu_per_um]
  set orient [dict get $entry orient]
  set edges [dict get $entry edges]
  lassign [::congrelief::trace::gap_of [::congrelief::trace::edges_box $edges] $orient] low high
  set tracks [::congrelief::trace::tracks_along $orient $low $high]
  set need [dict get $entry need]
  set step [expr {$orient eq "V" ? [site_width] : [row_height]}]
  set positions {}
  foreach name [::congrelief::trace::along_layers $orient] {
    lappend positions {*}[::congrelief::trace::track_positions $name]
  }

  # The macro of a core channel moves away from the core edge
  lassign $edges name name_side other
  if {$other eq "core"} {
    set side [expr {$name_side in {left bottom} ? "upper" : "lower"}]
    set pairs [list $side [dict create orient $orient $side $name]]
  } else {
    set edge [dict create orient $orient lower $name upper $other]
    set pairs [list upper $edge lower $edge]
  }

  set block [ord::get_db_block]
  set sides {}
  foreach {side edge} $pairs {
    set shift [widening $positions $low $high $side [expr {$need - [::congrelief::grid::sum_of $tracks]}] $step]
    set record [dict create side $side macros [list [dict get $edge $side]] shift_dbu $shift \
                  shift_um "" widened {} room_dbu -1 room_um "" places {} problem ""]
    if {$shift eq ""} {
      dict set record problem "no widening inside the core holds them"
      lappend sides $record
      continue
    }
    set sign [expr {$side eq "upper" ? 1 : -1}]
    set widened [expr {$side eq "upper" ? [list $low [expr {$high + $shift}]] \
                                        : [list [expr {$low - $shift}] $high]}]
    set stack [stack_side $edge $side $shift]
    dict set record macros [dict get $stack macros]
    dict set record shift_um [format %.3f [expr {double($shift) / $per_um}]]
    dict set record widened [::congrelief::trace::tracks_along $orient {*}$widened]
    dict set record room_dbu [dict get $stack room_dbu]
    dict set record room_um [format %.3f [expr {double([dict get $stack room_dbu]) / $per_um}]]
    if {[llength [dict get $stack blocked]]} {
      dict set record problem [join [dict get $stack blocked] {, }]
    } elseif {[dict get $stack room_dbu] < $shift} {
      dict set record problem "its room is [dict get $record room_um] um"
    }
    foreach member [dict get $stack macros] {
      set inst [$block findInst $member]
      lassign [$inst getLocation] x y
      if {$orient eq "H"} {
        set y [expr {$y + $sign * $shift}]
      } else {
        set x [expr {$x + $sign * $shift}]
      }
      dict set record places $member [list $x $y [$inst getOrient]]
    }
    lappend sides $record
  }

  # Fewer macros first, then more room, as at a macro pin edge
  set ordered [lsort -integer -decreasing -index 1 [lmap side $sides {list $side [dict get $side room_dbu]}]]
  set ordered [lsort -integer -index 2 [lmap entry $ordered {
    list {*}$entry [llength [dict get [lindex $entry 0] macros]]
  }]]
  return [dict create orient $orient width_um [format %.3f [expr {double($high - $low) / $per_um}]] \
            tracks $tracks need $need \
            overflow [::congrelief::grid::overflow_in [::congrelief::trial::spot_keys $hotspot]] \
            sides [lmap entry $ordered {lindex $entry 0}]]
}

# Least shift of one edge of a gap, in whole steps and at least one, that
# brings the given number of further track positions strictly inside it,
# or empty when the positions run out
proc congrelief::relief::widening {positions low high side short step} {
  if {$short <= 0} {
    return $step
  }
  if {$side eq "upper"} {
    set beyond [lsort -integer [lmap position $positions {
      expr {$position >= $high ? $position - $high : [continue]}
    }]]
  } else {
    set beyond [lsort -integer [lmap position $positions {
      expr {$position <= $low ? $low - $position : [continue]}
    }]]
  }
  if {[llength $beyond] < $short} {
    return ""
  }
  return [expr {([lindex $beyond $short-1] / $step + 1) * $step}]
}

proc congrelief::relief::direction_of {orient side} {
  if {$orient eq "H"} {
    return [expr {$side eq "upper" ? "up" : "down"}]
  }
  return [expr {$side eq "upper" ? "right" : "left"}]
}

# Tracks of a channel as text, the total and each layer
proc congrelief::relief::tracks_text {tracks} {
  set parts {}
  dict for {layer count} $tracks {
    lappend parts "$layer $count"
  }
  return "[::congrelief::grid::sum_of $tracks] ([join $parts {, }])"
}

proc congrelief::relief::move_text {plan side} {
  set per_um [::congrelief::grid::dbu_per_um]
  set places {}
  dict for {name place} [dict get $side places] {
    lassign $place x y
    lappend places [format "(%.3f, %.3f)" [expr {double($x) / $per_um}] [expr {double($y) / $per_um}]]
  }
  set widened [format %.3f [expr {[dict get $plan width_um] + [dict get $side shift_um]}]]
  return "move [join [dict keys [dict get $side places]] { and }]\
    [direction_of [dict get $plan orient] [dict get $side side]] by [dict get $side shift_um] um\
    to [join $places { and }] um, which widens the channel from [dict get $plan width_um] um to\
    $widened um and the tracks along it from [tracks_text [dict get $plan tracks]] to\
    [tracks_text [dict get $side widened]] for the [dict get $plan need] tracks that its buses\
    need (overflow [dict get $plan overflow] tracks in the spot)"
}

# Why no guide of a channel is tried, side by side
proc congrelief::relief::screen_text {channel_id plan} {
  set reasons {}
  foreach side [dict get $plan sides] {
    set names [join [dict get $side macros] { and }]
    set direction [direction_of [dict get $plan orient] [dict get $side side]]
    if {[dict get $side shift_um] eq ""} {
      lappend reasons "moving $names $direction, [dict get $side problem]"
    } else {
      lappend reasons "moving $names $direction by [dict get $side shift_um] um would give\
        [tracks_text [dict get $side widened]] tracks, but [dict get $side problem]"
    }
  }
  if {[llength $reasons] == 0} {
    lappend reasons "no macro on it may move"
  }
  return "no macro guide for $channel_id: its buses need [dict get $plan need] tracks along it,\
    which holds [tracks_text [dict get $plan tracks]] at [dict get $plan width_um] um; [join $reasons {; }]"
}

proc congrelief::relief::recommendation_text {entry} {
  if {[dict exists $entry note]} {
    return [dict get $entry note]
  }
  return "[dict get $entry text]; not applied because [dict get $entry reason]"
}

# Reason why a macro may not take a place, or empty
proc congrelief::relief::macro_site_problem {inst x y orient} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    lassign [list $height $width] width height
  }
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
    return "[$inst getName] at {$x $y} would leave the core area"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set box [$other getBBox]
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      return "[$inst getName] at {$x $y} would overlap [$other getName]"
    }
  }
  return ""
}

# Edge of the macro that holds most of its signal pins, in the block's
# frame for the given orientation
proc congrelief::relief::pin_edge {master orient} {
  set width [$master getWidth]
  set height [$master getHeight]
  set votes [dict create left 0 right 0 bottom 0 top 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [dict create left $x right [expr {$width - $x}] bottom $y top [expr {$height - $y}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict incr votes $side
        break
      }
    }
  }
  set edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set flips [dict create R0 {} MX {bottom top top bottom} MY {left right right left} \
               R180 {left right right left bottom top top bottom}]
  if {![dict exists $flips $orient]} {
    return ""
  }
  set map [dict get $flips $orient]
  return [expr {[dict exists $map $edge] ? [dict get $map $edge] : $edge}]
}

#------------------------------------------------------------------------------
# Macro pin edges
#------------------------------------------------------------------------------

# Free distance from one macro's span to another's that faces it beyond,
# in the direction of the sign, or empty when they do not face
proc congrelief::relief::span_gap {span other sign} {
  lassign $span low high across_low across_high
  lassign $other other_low other_high other_across_low other_across_high
  if {$other_across_low >= $across_high || $other_across_high <= $across_low} {
    return ""
  }
  set gap [expr {$sign > 0 ? $other_low - $high : $low - $other_high}]
  return [expr {$gap >= 0 ? $gap : ""}]
}

# Macros that move with one side of an abutment: the macro on that side and
# every macro that faces a member beyond it, across the stacking axis,
# closer than the shift plus the gap at which that pair has no hazard pin.
# A pair that would otherwise close, or that is already a hazard, then
# keeps its gap. The room is the free distance beyond the members, to the
# core edge, or to the next macro less the gap that its pair needs.
# Members come ordered from the far end, which is the order they can move in
# without overlapping each other.
proc congrelief::relief::stack_side {edge side shift} {
  set block [ord::get_db_block]
  set per_um [::congrelief::grid::dbu_per_um]
  set vertical [expr {[dict get $edge orient] eq "H"}]
  set sign [expr {$side eq "upper" ? 1 : -1}]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {$vertical} {
      dict set spans [$inst getName] [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    } else {
      dict set spans [$inst getName] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set limit [expr {$vertical ? ($sign > 0 ? [$core yMax] : [$core yMin]) \
                             : ($sign > 0 ? [$core xMax] : [$core xMin])}]
  set reach [::congrelief::trace::widest_spacing]

  # Members, and the clearance each pair beyond them needs
  set start [dict get $edge $side]
  set members [list $start]
  set queue [list $start]
  set needs {}
  set held {}
  while {[llength $queue]} {
    set queue [lassign $queue name]
    dict for {other span} $spans {
      if {$other in $members} {
        continue
      }
      set gap [span_gap [dict get $spans $name] $span $sign]
      if {$gap eq "" || $gap >= $shift + $reach} {
        continue
      }
      if {$gap >= $shift} {
        set need [pair_need $name $other $sign]
        dict set needs $name $other $need
        if {$gap >= $shift + $need} {
          continue
        }
        dict set held $other [format "moving %s without it would leave their gap %.3f um,\
          below the %.3f um their pins need" $name [expr {double($gap - $shift) / $per_um}] \
          [expr {double($need) / $per_um}]]
      }
      lappend members $other
      lappend queue $other
    }
  }

  # Room beyond the members
  set room ""
  set blocked {}
  foreach name $members {
    lassign [dict get $spans $name] low high across_low across_high
    set free [expr {$sign > 0 ? $limit - $high : $low - $limit}]
    dict for {other span} $spans {
      if {$other in $members} {
        continue
      }
      set gap [span_gap [dict get $spans $name] $span $sign]
      if {$gap eq "" || $gap - $reach >= $free} {
        continue
      }
      if {![dict exists $needs $name $other]} {
        dict set needs $name $other [pair_need $name $other $sign]
      }
      set free [expr {min($free, $gap - [dict get $needs $name $other])}]
    }
    set room [expr {$room eq "" ? $free : min($room, $free)}]
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch] || [::congrelief::changes::matches_dont_touch $name]} {
      if {[dict exists $held $name]} {
        lappend blocked "$name may not move, and [dict get $held $name]"
      } else {
        lappend blocked "$name may not move"
      }
    }
  }
  set ordered [lsort -integer -index 1 [expr {$sign > 0 ? "-decreasing" : "-increasing"}] \
                 [lmap name $members {list $name [lindex [dict get $spans $name] 0]}]]
  return [dict create macros [lmap entry $ordered {lindex $entry 0}] room_dbu $room \
            blocked $blocked]
}

# Gap that a member and the macro beyond it need between them, zero when
# no pin of either can come near the other
proc congrelief::relief::pair_need {name other sign} {
  set block [ord::get_db_block]
  set near [$block findInst $name]
  set far [$block findInst $other]
  set clear [expr {$sign > 0 ? [::congrelief::trace::pair_clearance $near $far] \
                             : [::congrelief::trace::pair_clearance $far $near]}]
  return [expr {$clear eq "" ? 0 : $clear}]
}

# Shift that an abutment needs and the room on each side of it, as the
# macros now stand. The spot is unfixable when no side that may move has
# the room.
proc congrelief::relief::edge_clearance {hotspot} {
  set per_um [::congrelief::grid::dbu_per_um]
  set now [::congrelief::trace::edge_now [dict get $hotspot edge]]
  if {$now eq ""} {
    return {}
  }
  set sizes [::congrelief::trace::edge_shift $now]
  set shift [dict get $sizes shift_dbu]
  set sides {}
  set best ""
  foreach side {upper lower} {
    set stack [stack_side $now $side $shift]
    dict set sides $side $stack
    if {[llength [dict get $stack blocked]] == 0
        && ($best eq "" || [dict get $stack room_dbu] > [dict get $sides $best room_dbu])} {
      set best $side
    }
  }
  set room [expr {$best eq "" ? 0 : [dict get $sides $best room_dbu]}]
  return [dict create edge $now sides $sides \
            needed_um [format %.3f [expr {double([dict get $sizes needed_dbu]) / $per_um}]] \
            shift_um  [format %.3f [expr {double($shift) / $per_um}]] \
            room_um   [format %.3f [expr {double($room) / $per_um}]] \
            shift_dbu $shift room_dbu $room \
            unfixable [expr {$room < $shift}]]
}

# A macro guide for an abutment opens it by the missing clearance, rounded
# up to the pitch of the hazard layers, by shifting the macros on one side
# into the free room at the end of their stack. The side that moves fewer
# macros comes first.
proc congrelief::relief::edge_guides {id hotspot} {
  variable recommendations
  set clearance [edge_clearance $hotspot]
  if {$clearance eq ""} {
    return {}
  }
  set channel_id [dict get $hotspot channel id]
  set shift [dict get $clearance shift_dbu]
  set edge [dict get $clearance edge]
  set text "macro guide recommended for $channel_id: open the abutment of\
    [dict get $edge lower] and [dict get $edge upper] by [dict get $clearance shift_um] um\
    (clearance missing [dict get $clearance needed_um] um, room [dict get $clearance room_um] um)"
  if {[dict get $::congrelief::config floorplan] eq ""} {
    lappend recommendations [dict create hotspot $id channel $channel_id text $text reason \
      "no floorplan scripts in the run configuration to rebuild rows, taps and grid"]
    return {}
  }

  set block [ord::get_db_block]
  set options {}
  dict for {side stack} [dict get $clearance sides] {
    if {[llength [dict get $stack blocked]] || [dict get $stack room_dbu] < $shift} {
      continue
    }
    set sign [expr {$side eq "upper" ? 1 : -1}]
    set edits {}
    foreach name [dict get $stack macros] {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      if {[dict get $edge orient] eq "H"} {
        set y [expr {$y + $sign * $shift}]
      } else {
        set x [expr {$x + $sign * $shift}]
      }
      lappend edits [list macro -inst $name -location [list $x $y] -orient [$inst getOrient]]
    }
    set names [dict get $stack macros]
    lappend options [list [llength $names] [expr {-[dict get $stack room_dbu]}] \
      [candidate macro macro $id \
         [list insts $names side $side shift_um [dict get $clearance shift_um]] \
         $edits {} {} [::congrelief::trial::nets_of_insts $names] $channel_id]]
  }
  if {[llength $options] == 0} {
    set reasons {}
    dict for {side stack} [dict get $clearance sides] {
      lappend reasons "$side side [join [concat [dict get $stack blocked] \
        [list "room [format %.3f [expr {double([dict get $stack room_dbu]) / [::congrelief::grid::dbu_per_um]}]] um"]] {, }]"
    }
    lappend recommendations [dict create hotspot $id channel $channel_id text $text \
      reason "no side can move: [join $reasons {; }]"]
    return {}
  }
  set options [lsort -integer -index 1 $options]
  set options [lsort -integer -index 0 $options]
  return [lmap option $options {lindex $option 2}]
}

#------------------------------------------------------------------------------
# Floorplan state around a macro move
#------------------------------------------------------------------------------

proc congrelief::relief::physical_cell {inst} {
  set type [[$inst getMaster] getType]
  return [expr {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]}]
}

proc congrelief::relief::supply_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Rows, end caps and taps, and the special wiring and pins of the supply
# nets, in a form that restores them exactly and compares as text. The
# hazard pins of every abutment are kept with them for the trial's guard.
proc congrelief::relief::floorplan_state {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] \
                    [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]]
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {![physical_cell $inst]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                     [$inst getOrient] [$inst getPlacementStatus] $pins]
  }
  set wires {}
  set pins {}
  foreach net [supply_nets] {
    set swires {}
    foreach swire [$net getSWires] {
      set boxes {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set kind block
          if {$via eq "NULL"} {
            set via [$box getTechVia]
            set kind tech
          }
          lappend boxes [list via $kind [$via getName] {*}[$box getViaXY] [$box getWireShapeType]]
        } else {
          lappend boxes [list wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                           [$box xMax] [$box yMax] [$box getWireShapeType]]
        }
      }
      lappend swires [list [$swire getWireType] $boxes]
    }
    dict set wires [$net getName] $swires
    foreach bterm [$net getBTerms] {
      set bpins {}
      foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend bpins [list [$bpin getPlacementStatus] $boxes]
      }
      dict set pins [$bterm getName] $bpins
    }
  }
  return [dict create rows $rows cells $cells wires $wires pins $pins \
            abutments [::congrelief::trace::abutment_counts]]
}

# Reason to refuse a macro move after which an abutment other than the
# spot's own has more hazard pins than in the floorplan state taken before
# it, or empty
proc congrelief::relief::closed_abutment {hotspot_id floorplan} {
  set hotspot [dict get $::congrelief::hotspots $hotspot_id]
  set own {}
  if {[dict exists $hotspot edge]} {
    set own [list [dict get $hotspot edge lower] [dict get $hotspot edge upper]]
  }
  set before [dict get $floorplan abutments]
  dict for {pair count} [::congrelief::trace::abutment_counts] {
    set was [expr {[dict exists $before $pair] ? [dict get $before $pair] : 0}]
    if {$pair ne $own && $count > $was} {
      return "the abutment of [lindex $pair 0] and [lindex $pair 1] would have $count hazard\
        [expr {$count == 1 ? "pin" : "pins"}], $was before"
    }
  }
  return ""
}

proc congrelief::relief::clear_rows {} {
  foreach row [[ord::get_db_block] getRows] {
    odb::dbRow_destroy $row
  }
}

proc congrelief::relief::clear_physical_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[physical_cell $inst]} {
      odb::dbInst_destroy $inst
    }
  }
}

proc congrelief::relief::clear_supply_wiring {} {
  foreach net [supply_nets] {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

proc congrelief::relief::find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  ::congrelief::fail MACRO "site $name not found"
}

proc congrelief::relief::restore_floorplan {state} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  clear_rows
  foreach row [dict get $state rows] {
    lassign $row name site x y orient direction count spacing
    odb::dbRow_create $block $name [find_site $site] $x $y $orient $direction $count $spacing
  }
  clear_physical_cells
  foreach cell [dict get $state cells] {
    lassign $cell name master x y orient status pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [$block findNet $net]
    }
  }
  clear_supply_wiring
  dict for {name swires} [dict get $state wires] {
    set net [$block findNet $name]
    foreach entry $swires {
      lassign $entry type boxes
      set swire [odb::dbSWire_create $net $type]
      foreach box $boxes {
        if {[lindex $box 0] eq "via"} {
          lassign $box - kind via_name x y shape
          set via [expr {$kind eq "block" ? [$block findVia $via_name] : [$tech findVia $via_name]}]
          if {$via eq "NULL"} {
            ::congrelief::fail MACRO "via $via_name of the supply grid is gone"
          }
          odb::dbSBox_create $swire $via $x $y $shape
        } else {
          lassign $box - layer x0 y0 x1 y1 shape
          odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 $shape
        }
      }
    }
  }
  dict for {name bpins} [dict get $state pins] {
    set bterm [$block findBTerm $name]
    foreach entry $bpins {
      lassign $entry status boxes
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
      }
      $bpin setPlacementStatus $status
    }
  }
}

# Rows, end caps and taps, and the supply grid are built again with the
# floorplan stage's scripts. The supply pins of new end caps and taps are
# connected as those of the old ones were, because the tap script alone
# leaves them open in a session that has no global connections yet.
proc congrelief::relief::rebuild_floorplan {} {
  set scripts [dict get $::congrelief::config floorplan]
  set supply {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[physical_cell $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set supply [[$inst getMaster] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
      }
    }
  }

  # The timing graph is dropped first, because pdngen writing the supply
  # pins while the graph is live ends the session with ORD-2008. The SDC is
  # kept, and the caller times the moved macro afresh anyway.
  sta::network_changed_non_sdc

  clear_rows
  run_floorplan_script rows
  clear_physical_cells
  run_floorplan_script taps
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![physical_cell $inst] || ![dict exists $supply $master]} {
      continue
    }
    dict for {pin net} [dict get $supply $master] {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        $iterm connect [$block findNet $net]
      }
    }
  }
  clear_supply_wiring
  catch {pdngen -reset}
  run_floorplan_script pdn
}

# A script that fails for the kit at the new place leaves the move a
# recommendation
proc congrelief::relief::run_floorplan_script {key} {
  set file [dict get $::congrelief::config floorplan $key]
  if {[catch {uplevel #0 [list source $file]} message]} {
    ::congrelief::fail MACRO "move is recommended, not applied: the floorplan's $key script\
      [file tail $file] fails at the new place ($message)"
  }
}

# Cells under the new footprint or a new end cap or tap, or off every row,
# are legalized with every other cell locked. Returns their old places.
proc congrelief::relief::legalize_out {macro} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[physical_cell $inst]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set mbox [$macro getBBox]
  set free {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set illegal [expr {$x0 < [$mbox xMax] && $x1 > [$mbox xMin] && $y0 < [$mbox yMax] && [$box yMax] > [$mbox yMin]}]
    if {!$illegal} {
      set on_row 0
      if {[dict exists $rows $y0]} {
        foreach span [dict get $rows $y0] {
          if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
            set on_row 1
            break
          }
        }
      }
      set illegal [expr {!$on_row}]
    }
    if {!$illegal && [dict exists $taken $y0]} {
      foreach span [dict get $taken $y0] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
          set illegal 1
          break
        }
      }
    }
    if {$illegal} {
      set reason [::congrelief::changes::inst_frozen $inst]
      if {$reason ne ""} {
        ::congrelief::fail MACRO "recommended, not applied: [$inst getName] lies in the new floorplan and $reason"
      }
      dict set free [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  if {[dict size $free]} {
    set locked [::congrelief::cl::lock_all_but [dict keys $free]]
    ::congrelief::cl::apply_global_padding
    set failed [catch {detailed_placement} message]
    ::congrelief::cl::unlock $locked
    if {$failed} {
      ::congrelief::fail MACRO "recommended, not applied: the cells in the new footprint could not be legalized ($message)"
    }
  }
  return $free
}

# Largest gap between neighbouring end caps and taps in any row, in DBU,
# or empty when the block has none
proc congrelief::relief::tap_spacing {} {
  set block [ord::get_db_block]
  set by_row {}
  foreach inst [$block getInsts] {
    if {[physical_cell $inst]} {
      set box [$inst getBBox]
      dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  if {[dict size $by_row] == 0} {
    return ""
  }
  set largest 0
  dict for {y spans} $by_row {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set largest [expr {max($largest, [lindex $spans $i 0] - [lindex $spans $i-1 1])}]
    }
  }
  return $largest
}

# Floorplan checks after a rebuild. The tap rule is that every row segment
# starts and ends with an end cap and no two taps in a row are further
# apart than in the input.
proc congrelief::relief::floorplan_problems {macro spacing {known {}}} {
  set block [ord::get_db_block]
  set problems {}
  if {[catch {check_placement} message]} {
    lappend problems "check_placement fails ($message)"
  }

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set ends {}
  foreach inst [$block getInsts] {
    if {[physical_cell $inst]} {
      set box [$inst getBBox]
      dict lappend ends [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach mbox $macros {
      if {[$box xMin] < [$mbox xMax] && [$box xMax] > [$mbox xMin]
          && [$box yMin] < [$mbox yMax] && [$box yMax] > [$mbox yMin]} {
        lappend problems "row [$row getName] runs under a macro"
        break
      }
    }
    if {$spacing eq ""} {
      continue
    }
    set spans {}
    if {[dict exists $ends [$box yMin]]} {
      foreach span [dict get $ends [$box yMin]] {
        if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
          lappend spans $span
        }
      }
    }
    set spans [lsort -integer -index 0 $spans]
    if {[llength $spans] == 0 || [lindex $spans 0 0] != [$box xMin] || [lindex $spans end 1] != [$box xMax]} {
      lappend problems "row [$row getName] lacks an end cap"
      continue
    }
    for {set i 1} {$i < [llength $spans]} {incr i} {
      if {[lindex $spans $i 0] - [lindex $spans $i-1 1] > $spacing} {
        lappend problems "row [$row getName] has taps further apart than the input's"
        break
      }
    }
  }

  foreach net [supply_nets] {
    if {[llength [$net getSWires]] == 0} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend problems "check_power_grid fails on [$net getName] ($message)"
    }
  }
  dict for {key message} [unreached_supply_shapes $macro] {
    if {$key ni $known} {
      lappend problems $message
    }
  }
  return $problems
}

# Supply pin shapes of the macro that no via of their net lands on, keyed
# by pin and shape index, so that shapes the input's grid already left
# unreached can be told from new ones. A strap on an edge that abuts
# another macro gets no via from pdngen.
proc congrelief::relief::unreached_supply_shapes {macro {net_vias {}}} {
  set problems {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      dict set problems $pin "supply pin $pin of [$macro getName] is unconnected"
      continue
    }
    if {[dict exists $net_vias [$net getName]]} {
      set vias [dict get $net_vias [$net getName]]
    } else {
      set vias [supply_vias $net]
    }
    set index 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set layer [$layer getName]
      incr index
      set reached 0
      foreach via $vias {
        lassign $via bottom top x0 y0 x1 y1
        if {($bottom eq $layer || $top eq $layer) && $x0 < [$rect xMax] && $x1 > [$rect xMin]
            && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        dict set problems $pin#$index "supply pin $pin of [$macro getName] on $layer at\
          {[$rect xMin] [$rect yMin]} reaches no via of [$net getName]"
      }
    }
  }
  return $problems
}

# Vias of a supply net as {bottom top x0 y0 x1 y1}
proc congrelief::relief::supply_vias {net} {
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $vias
}

# Supply shapes that no via reaches, for every macro, with the vias of each
# supply net collected once
proc congrelief::relief::unreached_by_macro {} {
  set net_vias {}
  foreach net [supply_nets] {
    dict set net_vias [$net getName] [supply_vias $net]
  }
  set shapes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set shapes [$inst getName] [dict keys [unreached_supply_shapes $inst $net_vias]]
    }
  }
  return $shapes
}

# A macro is shifted or flipped with its pin edge on the same side, the
# floorplan is rebuilt around it, and the cells in its way are legalized
# out. Any failed check leaves the move a recommendation; in a trial the
# caller restores the floorplan, and a replay writes nothing.
proc congrelief::relief::move_macro {inst x y orient} {
  variable last_move
  set name [$inst getName]
  if {[dict get $::congrelief::config floorplan] eq ""} {
    ::congrelief::fail MACRO "move of $name is recommended, not applied: the run configuration\
      has no floorplan scripts to rebuild rows, taps and grid"
  }
  set master [$inst getMaster]
  set old_edge [pin_edge $master [$inst getOrient]]
  set new_edge [pin_edge $master $orient]
  if {$old_edge eq "" || $new_edge ne $old_edge} {
    ::congrelief::fail MACRO "move of $name is recommended, not applied: its pin edge would turn\
      from $old_edge to $new_edge"
  }
  set problem [macro_site_problem $inst $x $y $orient]
  if {$problem ne ""} {
    ::congrelief::fail MACRO "move is recommended, not applied: $problem"
  }

  # A guide that moves a stack of macros moves them one at a time, and a
  # supply shape that an intermediate place of a neighbour happens to reach
  # is not held against the final one. Each macro is therefore compared
  # with its unreached shapes from before the first move of the change.
  variable unreached_at_start
  set change $::congrelief::cl::current
  if {$change eq "" || [lindex $unreached_at_start 0] ne $change} {
    set unreached_at_start [list $change [unreached_by_macro]]
  }
  set unreached [dict get [lindex $unreached_at_start 1] $name]
  set spacing [tap_spacing]
  set status [$inst getPlacementStatus]
  set moved_before $last_move
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  rebuild_floorplan
  set moved [legalize_out $inst]

  # A guide that moves a stack of macros moves them one by one, so a cell
  # keeps the place it had before the first of them
  set last_move [dict merge $moved $moved_before]
  set problems [floorplan_problems $inst $spacing $unreached]
  if {[llength $problems]} {
    ::congrelief::fail MACRO "move of $name is recommended, not applied: [lindex $problems 0]\
      and [expr {[llength $problems] - 1}] more"
  }
  return $moved
}

#------------------------------------------------------------------------------
# Loop
#------------------------------------------------------------------------------

proc congrelief::relief::closed {class hotspot} {
  set measure [::congrelief::trial::spot_measure $hotspot]
  if {[dict exists $measure hazards]} {
    return [expr {[dict get $measure hazards] == 0}]
  }
  if {$class eq "pin_access"} {
    foreach key [::congrelief::trial::spot_keys $hotspot] {
      if {[::congrelief::hotspot::pin_access_at $key [::congrelief::grid::pins_at $key]]} {
        return 0
      }
    }
    return 1
  }
  return [expr {[dict get $measure overflow] == 0}]
}

# A spot that no longer overflows but still holds a pin-access GCell is
# relieved on as a pin-access spot
proc congrelief::relief::pin_access_left {hotspot} {
  if {[dict exists $hotspot edge] || [dict get $hotspot class] eq "pin_access"} {
    return 0
  }
  foreach key [::congrelief::trial::spot_keys $hotspot] {
    if {[::congrelief::hotspot::pin_access_at $key [::congrelief::grid::pins_at $key]]} {
      return 1
    }
  }
  return 0
}

proc congrelief::relief::within_setup_budget {} {
  foreach name [::congrelief::timer::scene_names slow] {
    set now [::congrelief::timer::setup_of $name]
    set base [dict get $::congrelief::trial::baseline scenes $name]
    if {[::congrelief::trial::over_budget [expr {[dict get $base wns_ns] - [dict get $now wns_ns]}] setup_wns_ns]
          || [::congrelief::trial::over_budget [expr {[dict get $base tns_ns] - [dict get $now tns_ns]}] setup_tns_ns]} {
      return 0
    }
  }
  return 1
}

# Hazard pins and result of every macro pin edge as the macros stand when
# relief ends, because a later spot's guide can open or close an abutment
# after its own spot was judged
proc congrelief::relief::recount_edges {} {
  dict for {id spot} $::congrelief::hotspots {
    if {![dict exists $spot edge]} {
      continue
    }
    lassign [dict get $spot edge_pins] before judged
    set count [::congrelief::trace::edge_hazard_count [dict get $spot edge]]
    if {$count == $judged} {
      continue
    }
    set pins [list $before $count]
    dict set ::congrelief::hotspots $id edge_pins $pins
    dict set ::congrelief::hotspots $id channel hazard_pins $pins
    set reason ""
    if {$count > 0} {
      set reason [string trim "[dict get $spot reason]. its hazard pins went from $judged to $count\
        after its own trials, because later changes moved macros" ". "]
    }
    set result [expr {$count == 0 ? "relieved" : ($count < $before ? "reduced" : "open")}]
    dict set ::congrelief::hotspots $id result $result
    dict set ::congrelief::hotspots $id reason $reason
    ::congrelief::log "$id has $count hazard pins at the end of relief, $judged when it was judged"
  }
}

proc congrelief::relief::run {exclude_list {spots *}} {
  variable guard
  variable exclude
  variable order
  variable recommendations
  set exclude $exclude_list
  if {$spots eq "*"} {
    set spots [dict keys $::congrelief::hotspots]
  }
  set guard [::congrelief::timed ::congrelief::timer::guard_set]
  ::congrelief::log "freeze guard: [dict size [dict get $guard instances]] instances,\
    [dict size [dict get $guard nets]] nets"

  # A spot whose trials the setup budgets alone refused is tried once more
  # after the other spots, when changes were kept after it, because the
  # budgets are cumulative and those changes may have gained setup.
  set passes [list $spots]
  set retry_pass 0
  set stopped 0
  set spot_before {}
  set spot_refusals {}
  set kept_after {}
  while {[llength $passes] && !$stopped} {
    set passes [lassign $passes ids]
    foreach id $ids {
      set hotspot [dict get $::congrelief::hotspots $id]
      set class [dict get $hotspot class]
      if {![dict exists $order $class]} {
        continue
      }
      if {![dict exists $spot_before $id]} {
        dict set spot_before $id [::congrelief::trial::spot_measure $hotspot]
      }
      set before [dict get $spot_before $id]
      set first_class $class
      set tried {}
      set kept {}
      set refusals {}
      if {$retry_pass} {
        set tried [dict get $hotspot changes tried]
        set refusals [dict get $spot_refusals $id]
        ::congrelief::log "$id is tried again, since [expr {[kept_count] - [dict get $kept_after $id]}]\
          changes were kept after its setup refusals"
      }
      set capped {}
      set timed_out 0
      variable guard_hits
      set guard_hits {}

      # A macro pin edge opens only by moving macros
      set actions [expr {[dict exists $hotspot edge] ? {macro} : [dict get $order $class]}]

      # Once the time guard has fired, no candidates are made, since making
      # them takes about as long as a short trial at full size. Each action
      # left counts once.
      if {![::congrelief::trial::time_allows]} {
        incr ::congrelief::trial::time_stopped [llength $actions]
        set timed_out 1
        set actions {}
      } else {
        # Trials of this spot are timed in the slow scene that is worst now
        ::congrelief::trial::fresh_timing
        set ::congrelief::trial::spot_scene [dict get [::congrelief::timer::worst_setup] scene]
      }
      while 1 {
        if {[closed $class $hotspot]} {
          if {![pin_access_left $hotspot]} {
            break
          }
          set class pin_access
          dict set ::congrelief::hotspots $id class $class
          set hotspot [dict get $::congrelief::hotspots $id]
          set actions [dict get $order $class]
          ::congrelief::log "$id no longer overflows and is relieved on as a pin-access spot"
        }
        if {[llength $actions] == 0} {
          break
        }
        set actions [lassign $actions action]
        if {$action ne "macro" && ![::congrelief::trial::within_cap $action]} {
          lappend capped $action
          continue
        }
        if {![::congrelief::trial::time_allows]} {
          incr ::congrelief::trial::time_stopped
          set timed_out 1
          continue
        }
        set queue [$action $id $hotspot]
        if {![dict exists $hotspot edge]} {
          set queue [by_expected_gain $hotspot $queue]
        }
        while {[llength $queue]} {
          set queue [lassign $queue candidate]
          if {[excluded $candidate]} {
            continue
          }
          set scope [dict get $candidate scope]
          if {$action eq "macro"} {
            set scope [dict get $hotspot channel id]
          }
          if {![::congrelief::trial::within_cap [dict get $candidate class] $scope]} {
            lappend capped $action
            continue
          }
          if {![::congrelief::trial::time_allows]} {
            incr ::congrelief::trial::time_stopped
            set timed_out 1
            continue
          }
          set counters $::congrelief::counters
          set record [::congrelief::trial::run [named $candidate]]
          dict set ::congrelief::changes [dict get $record id] class [dict get $candidate class]
          lappend tried [dict get $record id]
          if {$::congrelief::trial::refused_by ne ""} {
            dict incr refusals $::congrelief::trial::refused_by
          } elseif {[dict get $record verdict] ne "kept"} {
            # Refused by the map, the limits or the legalizer
            dict incr refusals other
          }
          if {[dict get $record verdict] eq "kept"} {
            dict set ::congrelief::changes [dict get $record id] restore counters $counters
            lappend kept [dict get $record id]
            if {[closed $class $hotspot]} {
              break
            }
          } else {
            set ::congrelief::counters $counters
            set retry [narrowed $candidate $::congrelief::trial::blamed]
            if {$retry ne ""} {
              set queue [linsert $queue 0 $retry]
            }
          }
        }
      }

      # All four scenes once for each hot spot
      # Undone trials may leave a few nets on other routes, and a kept change
      # leaves the incremental routes of its own, so either is followed by one
      # full route, which gives back exactly the routes of the database as it
      # now stands.
      if {[llength $kept] || $::congrelief::trial::spot_drift} {
        ::congrelief::trial::resync
      }
      set ::congrelief::trial::spot_drift 0
      ::congrelief::trial::fresh_timing
      set scenes_ok [within_setup_budget]
      set taken_back 0
      while {!$scenes_ok && [llength $kept]} {
        set last [lindex $kept end]
        if {![::congrelief::trial::revertible $last]} {
          break
        }
        ::congrelief::trial::revert $last
        set kept [lrange $kept 0 end-1]
        incr taken_back
        ::congrelief::log "$last taken back, $id is over the setup budget"

        # Judged on a full route, as the spot's own check was, because the
        # incremental routes of the undo differ from it by more than the budget
        ::congrelief::trial::resync
        set scenes_ok [within_setup_budget]
      }
      if {[llength $tried]} {
        foreach name [::congrelief::timer::scene_names] {
          ::congrelief::timer::scene_figures $name
        }
      }

      # A spot that overflows again once changes are taken back keeps the
      # class it started with
      set after [::congrelief::trial::spot_measure $hotspot]
      if {$class ne $first_class && [dict get $after overflow] > 0} {
        set class $first_class
        dict set ::congrelief::hotspots $id class $class
        set hotspot [dict get $::congrelief::hotspots $id]
      }
      dict set ::congrelief::hotspots $id changes [dict create tried $tried kept $kept]
      dict set ::congrelief::hotspots $id overflow [list [dict get $before overflow] [dict get $after overflow]]
      dict set ::congrelief::hotspots $id peak_ratio [list [format %.3f [dict get $before ratio]] [format %.3f [dict get $after ratio]]]
      dict set ::congrelief::hotspots $id pin_density [list [dict get $before pins] [dict get $after pins]]
      if {[dict exists $after hazards]} {
        set pins [list [lindex [dict get $hotspot edge_pins] 0] [dict get $after hazards]]
        dict set ::congrelief::hotspots $id edge_pins $pins
        dict set ::congrelief::hotspots $id channel hazard_pins $pins
      }
      if {[closed $class $hotspot]} {
        dict set ::congrelief::hotspots $id result relieved
        dict set ::congrelief::hotspots $id reason ""
      } else {
        set capped [lsort -unique $capped]
        set failed [expr {[llength $tried] - [llength $kept] - $taken_back}]
        if {[llength $kept]} {
          dict set ::congrelief::hotspots $id result reduced
          set reason "[llength $kept] of [llength $tried] changes kept"
        } else {
          dict set ::congrelief::hotspots $id result open
          set reason [expr {[llength $tried] ? "no change kept" : "no change was tried"}]
        }
        if {$failed > 0} {
          append reason ", $failed failed [expr {$failed == 1 ? "its" : "their"}] checks"
          set refused_text [budget_text $refusals]
          if {$refused_text ne ""} {
            append reason " ($refused_text)"
          }
        }
        if {$taken_back} {
          append reason ", $taken_back passed [expr {$taken_back == 1 ? "its trial and was" : "their trials and were"}]\
            taken back because the block ended over the setup budget"
        }
        set frozen [guard_text]
        if {$timed_out} {
          append reason ", and the run's time guard stopped further trials"
        } elseif {[llength $capped]} {
          append reason ", and the trial caps of [join $capped {, }] stopped further trials"
        } elseif {[llength $tried] == 0} {
          append reason [expr {$frozen eq "" ? ", since no candidate change was found" : ", since $frozen"}]
          set frozen ""
        }
        if {$frozen ne ""} {
          append reason ", while $frozen"
        }
        dict set ::congrelief::hotspots $id reason $reason
      }
      set advice [lmap entry $recommendations {
        expr {[dict get $entry hotspot] eq $id ? [recommendation_text $entry] : [continue]}
      }]
      if {[llength $advice] && [dict get $::congrelief::hotspots $id result] ne "relieved"} {
        dict set ::congrelief::hotspots $id reason \
          [string trim "[dict get $::congrelief::hotspots $id reason]. [join $advice {. }]" ". "]
      }
      if {$retry_pass} {
        dict set ::congrelief::hotspots $id reason [string trim \
          "tried again after the other spots; [dict get $::congrelief::hotspots $id reason]" "; "]
      }
      dict set spot_refusals $id $refusals
      dict set kept_after $id [kept_count]
      if {!$scenes_ok} {
        dict set ::congrelief::hotspots $id reason "a kept change that cannot be taken back holds the block over the setup budget"
        ::congrelief::log "setup budget exceeded in a slow scene after $id, relief stops"
        set stopped 1
        break
      }
    }
    if {!$retry_pass && !$stopped} {
      set retry_pass 1
      set again [setup_refused_spots $spot_refusals $kept_after]
      if {[llength $again]} {
        lappend passes $again
      }
    }
  }
  recount_edges
}

# Changes kept at the spots relieved so far
proc congrelief::relief::kept_count {} {
  set count 0
  dict for {id hotspot} $::congrelief::hotspots {
    if {[dict exists $hotspot changes kept]} {
      incr count [llength [dict get $hotspot changes kept]]
    }
  }
  return $count
}

# Spots left without a kept change whose every refusal was a setup budget,
# and after which some change was kept
proc congrelief::relief::setup_refused_spots {spot_refusals kept_after} {
  set again {}
  dict for {id refusals} $spot_refusals {
    set hotspot [dict get $::congrelief::hotspots $id]
    if {[dict get $hotspot result] eq "relieved" || [llength [dict get $hotspot changes kept]]
        || [dict size $refusals] == 0} {
      continue
    }
    set other 0
    foreach name [dict keys $refusals] {
      if {$name ni {setup_wns_ns setup_tns_ns}} {
        set other 1
      }
    }
    if {!$other && [kept_count] > [dict get $kept_after $id]} {
      lappend again $id
    }
  }
  return $again
}
