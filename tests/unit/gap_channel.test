#==============================================================================
# gap_channel.test  Macro channels, their buses and spread nets
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  #------------------------------------------------------------------------------
  # Block
  #------------------------------------------------------------------------------

  # Two fakeram7_64x21 (5.51 x 11.2 um) stacked 0.54 um apart, and a third
  # turned MY 0.90 um from the core's left edge. Every other gap between a
  # macro and a macro or the core edge is wider than 1.14 um.
  set macros {
    {ram0 fakeram7_64x21 20.0  2.70 R0}
    {ram1 fakeram7_64x21 20.0 14.44 R0}
    {ram2 fakeram7_64x21  1.98  8.00 MY}
  }

  # Buses from u_src to u_dst (rdata, four bits) and back (wdata, two
  # bits), and one stem whose bits come from two modules (mixed). Three
  # broadcast nets: sel_w with 33 loads, sel_t with 32 and sel_s with 40.
  set extra_logic [unit::write_file [unit::path extra_logic.tcl] {
    set block [ord::get_db_block]
    set ::extra_ports 0
    proc buffer {name input output} {
      set inst [odb::dbInst_create [ord::get_db_block] [blocks::master BUFx2_ASAP7_75t_R] $name]
      blocks::connect $inst A $input
      blocks::connect $inst Y $output
    }
    proc port_net {direction} {
      set name extra_[incr ::extra_ports]
      set net [odb::dbNet_create [ord::get_db_block] $name]
      [odb::dbBTerm_create $net $name] setIoType $direction
      return $net
    }
    foreach {stem bits from to} {rdata {0 1 2 3} u_src u_dst wdata {0 1} u_dst u_src
                                 mixed {0} u_src u_dst mixed {1} u_alt u_dst} {
      foreach bit $bits {
        set net [odb::dbNet_create $block "$stem\[$bit\]"]
        buffer $from/${stem}_drv_$bit [port_net INPUT] $net
        buffer $to/${stem}_load_$bit $net [port_net OUTPUT]
      }
    }
    foreach {name loads} {sel_w 33 sel_t 32 sel_s 40} {
      set net [odb::dbNet_create $block $name]
      buffer u_ctl/${name}_drv [port_net INPUT] $net
      for {set index 0} {$index < $loads} {incr index} {
        set inst [odb::dbInst_create $block [blocks::master INVx1_ASAP7_75t_R] u_far/${name}_$index]
        blocks::connect $inst A $net
      }
    }
  }]
  set odb [unit::build_block channels [dict create \
    die {40 30} core {1.08 1.08 38.92 28.92} cells 200 flops 16 reach 3 seed 9 \
    macros $macros before_place [list $extra_logic]]]

  #------------------------------------------------------------------------------
  # Analysis up to the map, with a map and routes made by hand
  #------------------------------------------------------------------------------

  set config [unit::config_for $odb asap7 -macros fakeram7_64x21]
  dict set config thresholds {high_water 0.9 pin_density 1000 channel_width_um 1.14
                              fanout_limit 32 spread_share 0.25}
  unit::load_package
  congrelief::reset
  congrelief::config::read [unit::write_config channels $config]
  foreach step {liberty::hold_limit load::run grid::load_routes timer::update grid::read_map} {
    congrelief::$step
  }

  set grid $congrelief::grid
  dict for {layer entries} [dict get $grid use] {
    dict set grid use $layer {}
  }
  proc usage {layer key capacity tracks} {
    dict set ::grid cap $layer $key $capacity
    dict set ::grid use $layer $key $tracks
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  proc key_at {x_um y_um} {
    set x [expr {int(round($x_um * $::dbu))}]
    set y [expr {int(round($y_um * $::dbu))}]
    return [congrelief::grid::column_of $x],[congrelief::grid::row_of $y]
  }
  proc split_key {key} {
    return [split $key ,]
  }

  # Channel spots: the middle of the stacked gap, and the middle of the
  # gap at the core edge
  set stack_key [key_at 22.755 14.17]
  set edge_key  [key_at 1.53 13.6]
  usage M3 $stack_key 4 9
  usage M5 $stack_key 4 9
  usage M2 $edge_key 4 6

  # Logic spots A to F, each one GCell, apart from each other and from the
  # macros
  set spot_keys [dict create A [key_at 28.5 5.0] B [key_at 31.5 5.0] C [key_at 34.5 5.0] \
                   D [key_at 28.5 20.0] E [key_at 31.5 20.0] F [key_at 34.5 20.0]]
  foreach {name layers} {A {M2 M4} B {M2} C {M2} D {M2 M4 M6} E {M2} F {M2 M4 M6}} {
    foreach layer $layers {
      usage $layer [dict get $spot_keys $name] 2 5
    }
  }
  set congrelief::grid $grid

  # Random logic nets take the roles of the other nets in the spots
  set block [ord::get_db_block]
  set others {}
  foreach net [lsort -dictionary [lmap net [$block getNets] {$net getName}]] {
    if {[regexp {^n_\d+$} $net] && [llength [[$block findNet $net] getITerms]] >= 2} {
      lappend others $net
    }
  }
  if {[llength $others] < 16} {
    error "the block has [llength $others] nets for the sixteen other roles"
  }

  # Routes: every bus net crosses the stacked gap, wdata on M7, which is
  # not hot there, so that sel_w carries exactly 2 of the 8 traced tracks.
  # The broadcast nets and the others lie on the spots' overflowing layers.
  proc on {layer key} {
    lassign [split_key $key] column row
    if {[dict get $::congrelief::grid layers $layer dir] eq "V"} {
      return [list $layer V $column $row $row]
    }
    return [list $layer H $row $column $column]
  }
  lassign [split_key $stack_key] stack_column stack_row
  set below [expr {$stack_row - 1}]
  set above [expr {$stack_row + 1}]
  set runs {}
  foreach net {rdata[0] rdata[1] rdata[2] rdata[3] mixed[0] mixed[1]} {
    dict set runs $net [list [list M3 V $stack_column $below $above]]
  }
  foreach net {wdata[0] wdata[1]} {
    dict set runs $net [list [list M7 V $stack_column $below $above]]
  }
  set role 0
  proc other {} {
    set net [lindex $::others $::role]
    incr ::role
    return $net
  }
  dict set runs [other] [list [on M2 $edge_key]]
  dict set runs [other] [list [on M2 $edge_key]]
  set a [dict get $spot_keys A]
  set b [dict get $spot_keys B]
  set c [dict get $spot_keys C]
  set d [dict get $spot_keys D]
  set e [dict get $spot_keys E]
  set f [dict get $spot_keys F]
  dict set runs sel_w [list [on M2 $a] [on M4 $a] [on M2 $b] [on M2 $c] [on M3 $stack_key] \
                         [on M5 $stack_key]]
  dict set runs sel_t [list [on M2 $d] [on M4 $d] [on M6 $d] [on M2 $e]]
  dict set runs sel_s [list [on M2 $f] [on M4 $f] [on M6 $f]]
  dict set runs [other] [list [on M2 $a]]
  dict set runs [other] [list [on M4 $a]]
  foreach index {1 2 3} {
    dict set runs [other] [list [on M2 $b]]
  }
  foreach index {1 2 3 4} {
    dict set runs [other] [list [on M2 $c]]
  }
  dict set runs [other] [list [on M2 $d]]
  dict set runs [other] [list [on M2 $e]]
  dict set runs [other] [list [on M2 $f]]
  set congrelief::grid::runs $runs
  set congrelief::grid::net_use {}

  congrelief::hotspot::find
  congrelief::trace::run

  proc spot_at {key} {
    set found {}
    dict for {id spot} $::congrelief::hotspots {
      if {[unit::spot_keys $spot] eq [list $key]} {
        lappend found $spot
      }
    }
    if {[llength $found] != 1} {
      error "[llength $found] spots hold exactly the GCell $key"
    }
    return [lindex $found 0]
  }

  proc three {value} {
    return [format %.3f $value]
  }

  # Channels other than macro pin edges, as {edges width length}
  proc channel_list {} {
    set list {}
    dict for {id channel} $::congrelief::channels {
      if {[dict exists $channel spot]} {
        continue
      }
      lappend list [list [dict get $channel edges] [three [dict get $channel width_um]] \
                      [three [dict get $channel length_um]]]
    }
    return [lsort $list]
  }

  proc channel_id {edges} {
    set found {}
    dict for {id channel} $::congrelief::channels {
      if {[dict get $channel edges] eq $edges} {
        lappend found $id
      }
    }
    if {[llength $found] != 1} {
      error "[llength $found] channels have the edges $edges"
    }
    return [lindex $found 0]
  }

  proc spot_channel {key} {
    set channel [dict get [spot_at $key] channel]
    if {$channel eq ""} {
      return none
    }
    return [dict get $channel id]
  }

}

#------------------------------------------------------------------------------
# Channels
#------------------------------------------------------------------------------

test gap_channel-1 {the stacked gap and the gap at the core edge are the only channels} -setup unit::ready -body {
  channel_list
} -result {{{ram0 top ram1 bottom} 0.540 5.510} {{ram2 left core left} 0.900 11.200}}

test gap_channel-2 {a spot in each gap is a macro_channel spot charged to that gap} -setup unit::ready -body {
  list [dict get [spot_at $stack_key] class] \
    [expr {[spot_channel $stack_key] eq [channel_id {ram0 top ram1 bottom}]}] \
    [dict get [spot_at $edge_key] class] \
    [expr {[spot_channel $edge_key] eq [channel_id {ram2 left core left}]}]
} -result {macro_channel 1 macro_channel 1}

test gap_channel-3 {a spread net at exactly spread_share of a channel spot leaves it macro_channel} -setup unit::ready -body {
  set nets [dict get [spot_at $stack_key] nets]
  list [dict get [lindex $nets 0] name] [three [dict get [lindex $nets 0] share]] \
    [dict get [spot_at $stack_key] class]
} -result {sel_w 0.250 macro_channel}

test gap_channel-7 {nets that cross the stacked gap form buses by stem and by driver and load modules} -setup unit::ready -body {
  lsort [lmap bus [dict get $congrelief::channels [channel_id {ram0 top ram1 bottom}] buses] {
    list [dict get $bus stem] [dict get $bus nets] [dict get $bus from] [dict get $bus to]
  }]
} -result {{mixed 1 u_alt u_dst} {mixed 1 u_src u_dst} {rdata 4 u_src u_dst} {sel_w 1 u_ctl u_far} {wdata 2 u_dst u_src}}

#------------------------------------------------------------------------------
# Spread nets
#------------------------------------------------------------------------------

# Traced tracks per spot: A sel_w 2 of 4, B sel_w 1 of 4, C sel_w 1 of 5,
# D sel_t 3 of 4, E sel_t 1 of 2, F sel_s 3 of 4. sel_w (33 loads) crosses
# A, B, C and the stacked gap, sel_t (32 loads) crosses D and E, and sel_s
# (40 loads) crosses F alone, so only sel_w is a spread net.

test gap_channel-4 {spread shares of 1/2 and exactly 1/4 make spread_net, 1/5 does not} -setup unit::ready -body {
  lmap name {A B C} {dict get [spot_at [dict get $spot_keys $name]] class}
} -result {spread_net spread_net dense_logic}

test gap_channel-5 {a net of fanout 32, or of fanout 40 in one spot, is no spread net} -setup unit::ready -body {
  lmap name {D E F} {dict get [spot_at [dict get $spot_keys $name]] class}
} -result {dense_logic dense_logic dense_logic}

test gap_channel-6 {spot nets give each broadcast net its share and fanout} -setup unit::ready -body {
  set found {}
  foreach {name net} {A sel_w B sel_w C sel_w D sel_t F sel_s} {
    foreach entry [dict get [spot_at [dict get $spot_keys $name]] nets] {
      if {[dict get $entry name] eq $net} {
        lappend found [list $name $net [three [dict get $entry share]] [dict get $entry fanout]]
      }
    }
  }
  set found
} -result {{A sel_w 0.500 33} {B sel_w 0.250 33} {C sel_w 0.200 33} {D sel_t 0.750 32} {F sel_s 0.750 40}}

unit::end
