#==============================================================================
# changes.tcl  Change list, database fingerprint and replay
#==============================================================================

package require sha1

namespace eval congrelief::changes {
  variable commands {
    header change pad unpad legalize place expect blockage macro swap_pins
    insert_buffer remove_buffer reroute
  }
  variable input_fingerprint ""
}

namespace eval congrelief::cl {
  variable current ""
  variable replaying 0
  variable reroute_pending 0
  variable padding {}
  variable blockages {}
  variable prelocked 0
  variable locked_here {}
  variable removed {}
}

proc congrelief::changes::reset {} {
  variable input_fingerprint
  set input_fingerprint ""
  set ::congrelief::cl::current ""
  set ::congrelief::cl::replaying 0
  set ::congrelief::cl::reroute_pending 0
  set ::congrelief::cl::padding {}
  set ::congrelief::cl::blockages {}
}

#------------------------------------------------------------------------------
# Protected objects
#------------------------------------------------------------------------------

proc congrelief::changes::matches_dont_touch {name} {
  if {$::congrelief::config eq "" || ![dict exists $::congrelief::config dont_touch]} {
    return 0
  }
  foreach pattern [dict get $::congrelief::config dont_touch] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Reason why no change may touch a net, or empty when it may be edited
proc congrelief::changes::net_frozen {net} {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    return "$name is a supply net"
  }
  if {[$net getSigType] eq "CLOCK" || [::congrelief::grid::is_clock_net $name]} {
    return "$name is a clock net"
  }
  if {[$net isDoNotTouch] || [matches_dont_touch $name]} {
    return "$name is dont-touch"
  }
  return ""
}

# Reason why a cell may not be moved (or, with use rewire, have its pins
# reconnected), or empty. A macro may be rewired unless it is dont-touch.
# Registers may move, because their clock pins are connected by the tree built later, but
# a cell that carries a clock on any other pin belongs to the clock network.
proc congrelief::changes::inst_frozen {inst {use move}} {
  set name [$inst getName]
  if {[$inst isDoNotTouch] || [matches_dont_touch $name]} {
    return "$name is dont-touch"
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {$use eq "rewire"} {
      return ""
    }
    return "$name is a macro, which only a macro guide may move"
  }
  if {[$master getType] ne "CORE"} {
    return "$name is a [string tolower [$master getType]] cell"
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}
      && ![dict exists $::congrelief::cl::locked_here $inst]} {
    return "$name is placed [$inst getPlacementStatus]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isClocked]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [::congrelief::grid::is_clock_net [$net getName]]} {
      return "$name drives or gates the clock net [$net getName]"
    }
  }
  return ""
}

#------------------------------------------------------------------------------
# Fingerprint
#------------------------------------------------------------------------------

proc congrelief::changes::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc congrelief::changes::canonical_text {block} {
  set die [$block getDieArea]
  set text "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]\n"

  set lines {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines [list I [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  append text [join [lsort $lines] "\n"] "\n"

  set lines {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [pin_name $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port:[$bterm getName]"
    }
    lappend lines [list N [$net getName] {*}[lsort $pins]]
  }
  append text [join [lsort $lines] "\n"] "\n"
  return $text
}

proc congrelief::changes::fingerprint {{block ""}} {
  if {$block eq ""} {
    set block [ord::get_db_block]
  }
  return [sha1::sha1 -hex [canonical_text $block]]
}

#------------------------------------------------------------------------------
# Writer
#------------------------------------------------------------------------------

proc congrelief::changes::kept_ids {} {
  set ids {}
  dict for {id change} $::congrelief::changes {
    if {[dict get $change verdict] eq "kept"} {
      lappend ids $id
    }
  }
  return $ids
}

proc congrelief::changes::write {file {ids *}} {
  variable input_fingerprint
  if {$ids eq "*"} {
    set ids [kept_ids]
  }
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]

  file mkdir [file dirname $file]
  set out [open $file.tmp w]
  puts $out [list header -fingerprint $input_fingerprint \
               -version $::congrelief::version -dbu $dbu]
  foreach id $ids {
    foreach step [dict get $::congrelief::changes $id steps] {
      puts $out $step
    }
  }
  close $out
  file rename -force $file.tmp $file
  return [llength $ids]
}

#------------------------------------------------------------------------------
# Reader
#------------------------------------------------------------------------------

# Each command is parsed as a Tcl list and called by name, so nothing in the
# file is substituted or evaluated as a script.
proc congrelief::changes::parse {file} {
  variable commands
  if {![file readable $file]} {
    ::congrelief::fail CHANGES "change list '$file' cannot be read"
  }
  set channel [open $file r]
  set text [read $channel]
  close $channel

  set result {}
  set pending ""
  set start 0
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {$pending eq ""} {
      set start $number
      if {[string trim $line] eq "" || [string match "#*" [string trimleft $line]]} {
        continue
      }
    }
    append pending $line "\n"
    if {![info complete $pending]} {
      continue
    }
    if {[catch {llength $pending}]} {
      ::congrelief::fail CHANGES "$file:$start: not a well-formed command"
    }
    set words [lrange $pending 0 end]
    set pending ""
    set name [lindex $words 0]
    if {$name ni $commands} {
      ::congrelief::fail CHANGES "$file:$start: unknown command '$name'"
    }
    if {[llength $words] % 2 != 1} {
      ::congrelief::fail CHANGES "$file:$start: $name needs option and value pairs"
    }
    lappend result [list $start $words]
  }
  if {$pending ne ""} {
    ::congrelief::fail CHANGES "$file:$start: incomplete command at end of file"
  }
  if {[llength $result] == 0 || [lindex $result 0 1 0] ne "header"} {
    ::congrelief::fail CHANGES "$file: the first command must be header"
  }
  foreach entry [lrange $result 1 end] {
    if {[lindex $entry 1 0] eq "header"} {
      ::congrelief::fail CHANGES "$file:[lindex $entry 0]: second header"
    }
  }
  return $result
}

proc congrelief::changes::run_step {words} {
  return [::congrelief::cl::[lindex $words 0] {*}[lrange $words 1 end]]
}

#------------------------------------------------------------------------------
# Replay
#------------------------------------------------------------------------------

# The replay loads the database as the tool did, with both corners and
# every mode, so that clock nets are known and the same guards apply.
proc congrelief::changes::replay_load {config} {
  ::congrelief::load::run
  ::congrelief::grid::find_clock_nets
}

proc congrelief::changes::replay {config_file changes_file out_odb} {
  ::congrelief::reset
  reset
  set config_file [file normalize $config_file]
  set changes_file [file normalize $changes_file]
  set out_odb [file normalize $out_odb]
  set config [::congrelief::config::read $config_file]
  set parsed [parse $changes_file]
  if {![file isdirectory [file dirname $out_odb]]} {
    ::congrelief::fail OUTPUT "folder of '$out_odb' does not exist"
  }

  replay_load $config
  set block [ord::get_db_block]
  set header [lindex $parsed 0]
  set ::congrelief::cl::replaying 1
  try {
    run_step [lindex $header 1]
    set count 0
    foreach entry [lrange $parsed 1 end] {
      lassign $entry line words
      if {[catch {run_step $words} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CONGRELIEF"} {
          ::congrelief::fail [lindex $code 1] "$changes_file:$line: [regsub {^congrelief: [A-Z_]+: } $message {}]"
        }
        ::congrelief::fail REPLAY "$changes_file:$line: $message"
      }
      incr count
    }
    ::congrelief::cl::finish_routes $config
  } finally {
    set ::congrelief::cl::replaying 0
  }

  write_db $out_odb
  ::congrelief::log "replayed $count steps onto [file tail [dict get $config db]], wrote $out_odb"
  return $count
}

#==============================================================================
# Change-list commands
#==============================================================================

proc congrelief::cl::options {command arguments required {optional {}}} {
  set result {}
  foreach {key value} $arguments {
    set name [string range $key 1 end]
    if {[string index $key 0] ne "-" || ($name ni $required && $name ni $optional)} {
      ::congrelief::fail CHANGES "$command: unknown option '$key'"
    }
    dict set result $name $value
  }
  foreach name $required {
    if {![dict exists $result $name]} {
      ::congrelief::fail CHANGES "$command: missing -$name"
    }
  }
  return $result
}

proc congrelief::cl::inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    ::congrelief::fail REPLAY "instance '$name' not found"
  }
  return $inst
}

proc congrelief::cl::net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    ::congrelief::fail REPLAY "net '$name' not found"
  }
  return $net
}

proc congrelief::cl::editable_inst {command name {use move}} {
  set inst [inst $name]
  set reason [::congrelief::changes::inst_frozen $inst $use]
  if {$reason ne ""} {
    ::congrelief::fail CHANGES "$command: $reason and may not be [expr {$use eq "move" ? "moved" : "rewired"}]"
  }
  return $inst
}

proc congrelief::cl::editable_net {command name} {
  set net [net $name]
  set reason [::congrelief::changes::net_frozen $net]
  if {$reason ne ""} {
    ::congrelief::fail CHANGES "$command: $reason and may not be edited"
  }
  return $net
}

proc congrelief::cl::point {what value} {
  if {[llength $value] != 2 || ![string is integer -strict [lindex $value 0]] \
        || ![string is integer -strict [lindex $value 1]]} {
    ::congrelief::fail CHANGES "$what must be two integers in DBU, got '$value'"
  }
  return $value
}

proc congrelief::cl::orient {value} {
  if {$value ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
    ::congrelief::fail CHANGES "orientation '$value' is not valid"
  }
  return $value
}

#------------------------------------------------------------------------------
# Header and grouping
#------------------------------------------------------------------------------

proc congrelief::cl::header {args} {
  set opt [options header $args {fingerprint version dbu}]
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  if {[dict get $opt dbu] != $dbu} {
    ::congrelief::fail FINGERPRINT "change list is in [dict get $opt dbu] DBU per micron, the database in $dbu"
  }
  set actual [::congrelief::changes::fingerprint $block]
  if {[dict get $opt fingerprint] ne $actual} {
    ::congrelief::fail FINGERPRINT "change list was made for database [dict get $opt fingerprint], this one is $actual"
  }
  set ::congrelief::changes::input_fingerprint $actual
}

proc congrelief::cl::change {args} {
  variable current
  set opt [options change $args {id kind hotspot}]
  set current [dict get $opt id]
}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# The flow's global padding, in sites on each side
proc congrelief::cl::global_padding {} {
  if {[dict exists $::congrelief::config global_padding_sites]} {
    return [dict get $::congrelief::config global_padding_sites]
  }
  return 0
}

proc congrelief::cl::apply_global_padding {} {
  set sites [global_padding]
  ::set_placement_padding -global -left $sites -right $sites
}

# The legalizer takes an instance's own padding in place of the global one
# and cannot forget it, so cleared padding is set back to the global value.
proc congrelief::cl::set_padding {inst left right} {
  variable padding
  dpl::set_padding_inst $inst $left $right
  set name [$inst getName]
  set global [global_padding]
  if {$left == $global && $right == $global} {
    dict unset padding $name
  } else {
    dict set padding $name [list $left $right]
  }
}

proc congrelief::cl::pad {args} {
  set opt [options pad $args {insts left right}]
  foreach side {left right} {
    if {![string is integer -strict [dict get $opt $side]] || [dict get $opt $side] < 0} {
      ::congrelief::fail CHANGES "pad: -$side must be a whole number of sites"
    }
  }
  foreach name [dict get $opt insts] {
    set_padding [editable_inst pad $name] [dict get $opt left] [dict get $opt right]
  }
}

proc congrelief::cl::unpad {args} {
  set opt [options unpad $args {insts}]
  foreach name [dict get $opt insts] {
    set_padding [inst $name] [global_padding] [global_padding]
  }
}

# Every placed cell outside the list is locked for the run of the legalizer,
# which treats locked cells as obstacles and leaves them where they are. A
# trial locks them itself before its incremental route opens, because the
# router would take every status change for a moved cell.
proc congrelief::cl::lock_all_but {names} {
  variable locked_here
  set free {}
  foreach name $names {
    dict set free $name 1
  }
  set locked {}
  set locked_here {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      dict set locked_here $inst 1
    }
  }
  return $locked
}

proc congrelief::cl::unlock {locked} {
  variable locked_here
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked_here {}
}

proc congrelief::cl::legalize {args} {
  set opt [options legalize $args {insts}]
  set free {}
  foreach name [dict get $opt insts] {
    set inst [editable_inst legalize $name]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      ::congrelief::fail REPLAY "legalize: '$name' is [$inst getPlacementStatus], not PLACED"
    }
    dict set free $inst 1
  }
  variable prelocked
  set locked {}
  if {!$prelocked} {
    set locked [lock_all_but [lmap inst [dict keys $free] {$inst getName}]]
  }
  apply_global_padding
  set failed [catch {detailed_placement} message]
  unlock $locked
  if {$failed} {
    ::congrelief::fail LEGALIZE "legalizer failed: $message"
  }
}

proc congrelief::cl::place {args} {
  set opt [options place $args {inst location orient}]
  set inst [editable_inst place [dict get $opt inst]]
  lassign [point -location [dict get $opt location]] x y
  set master [$inst getMaster]
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [$core xMin] || $y < [$core yMin] || $x + [$master getWidth] > [$core xMax] \
        || $y + [$master getHeight] > [$core yMax]} {
    ::congrelief::fail CHANGES "place: [$inst getName] at {$x $y} would leave the core area"
  }
  $inst setOrient [orient [dict get $opt orient]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc congrelief::cl::expect {args} {
  set opt [options expect $args {inst location orient}]
  set inst [inst [dict get $opt inst]]
  set location [$inst getLocation]
  set wanted [point -location [dict get $opt location]]
  if {$location ne $wanted || [$inst getOrient] ne [dict get $opt orient]} {
    ::congrelief::fail EXPECT "[$inst getName] is at {$location} [$inst getOrient], expected {$wanted} [dict get $opt orient]"
  }
}

#------------------------------------------------------------------------------
# Blockages
#------------------------------------------------------------------------------

proc congrelief::cl::blockage {args} {
  variable blockages
  set opt [options blockage $args {name box soft max_density}]
  set box [dict get $opt box]
  if {[llength $box] != 4} {
    ::congrelief::fail CHANGES "blockage: -box needs four DBU values"
  }
  foreach value $box {
    if {![string is integer -strict $value]} {
      ::congrelief::fail CHANGES "blockage: -box needs four DBU values"
    }
  }
  lassign $box x0 y0 x1 y1
  set soft [dict get $opt soft]
  set density [dict get $opt max_density]
  if {$soft ni {0 1} || ![string is double -strict $density] || $density < 0 || $density > 100} {
    ::congrelief::fail CHANGES "blockage: -soft is 0 or 1 and -max_density a percentage"
  }
  set block [ord::get_db_block]
  set name [dict get $opt name]
  if {[find_blockage $name] ne ""} {
    ::congrelief::fail REPLAY "blockage '$name' exists already"
  }
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  if {$soft} {
    $blockage setSoft
  }
  if {$density > 0} {
    $blockage setMaxDensity $density
  }
  # Undo by the journal leaves a destroyed blockage's property behind, and
  # a new blockage that takes its place finds it there
  set stale [odb::dbStringProperty_find $blockage name]
  if {$stale ne "NULL" && $stale ne ""} {
    $stale setValue $name
  } else {
    odb::dbStringProperty_create $blockage name $name
  }
  lappend blockages $name
  return $blockage
}

proc congrelief::cl::blockage_name {blockage} {
  set property [odb::dbStringProperty_find $blockage name]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

proc congrelief::cl::find_blockage {name} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[blockage_name $blockage] eq $name} {
      return $blockage
    }
  }
  return ""
}

# The flow calls this after its last legalization and before filler
# insertion, so that the fillers close the reserved gaps.
proc congrelief::remove_gap_reservations {{prefix congrelief_gap_}} {
  set count 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[string match "${prefix}*" [::congrelief::cl::blockage_name $blockage]]} {
      odb::dbBlockage_destroy $blockage
      incr count
    }
  }
  return $count
}

#------------------------------------------------------------------------------
# Netlist edits
#------------------------------------------------------------------------------

# Only two input pins that the Liberty function of the cell shows to be
# symmetric are exchanged, on nets that may be edited.
proc congrelief::cl::swap_pins {args} {
  set opt [options swap_pins $args {inst pins}]
  if {[llength [dict get $opt pins]] != 2} {
    ::congrelief::fail CHANGES "swap_pins: -pins needs two pin names"
  }
  set inst [editable_inst swap_pins [dict get $opt inst] rewire]
  lassign [dict get $opt pins] pin_a pin_b
  set iterm_a [$inst findITerm $pin_a]
  set iterm_b [$inst findITerm $pin_b]
  if {$iterm_a eq "NULL" || $iterm_b eq "NULL"} {
    ::congrelief::fail CHANGES "swap_pins: [$inst getName] has no pin '$pin_a' or '$pin_b'"
  }
  foreach iterm [list $iterm_a $iterm_b] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK}} {
      ::congrelief::fail CHANGES "swap_pins: [::congrelief::changes::pin_name $iterm] is not\
        a signal input, only symmetric inputs are swapped"
    }
  }
  set master [[$inst getMaster] getName]
  set pairs [::congrelief::relief::symmetric_pairs $master]
  if {[list $pin_a $pin_b] ni $pairs && [list $pin_b $pin_a] ni $pairs} {
    ::congrelief::fail CHANGES "swap_pins: $pin_a and $pin_b of $master are not symmetric\
      in its Liberty function"
  }
  set net_a [$iterm_a getNet]
  set net_b [$iterm_b getNet]
  if {$net_a eq "NULL" || $net_b eq "NULL"} {
    ::congrelief::fail CHANGES "swap_pins: [$inst getName] $pin_a or $pin_b is unconnected"
  }
  editable_net swap_pins [$net_a getName]
  editable_net swap_pins [$net_b getName]
  $iterm_a disconnect
  $iterm_b disconnect
  $iterm_a connect $net_b
  $iterm_b connect $net_a
}

proc congrelief::cl::insert_buffer {args} {
  set opt [options insert_buffer $args {net loads cell location name net_name}]
  set block [ord::get_db_block]
  set net [editable_net insert_buffer [dict get $opt net]]
  if {[[ord::get_db] findMaster [dict get $opt cell]] eq "NULL"} {
    ::congrelief::fail CHANGES "insert_buffer: no master [dict get $opt cell]"
  }
  foreach name {name net_name} kind {instance net} {
    set value [dict get $opt $name]
    set existing [expr {$kind eq "instance" ? [$block findInst $value] : [$block findNet $value]}]
    if {$existing ne "NULL"} {
      ::congrelief::fail REPLAY "insert_buffer: $kind '$value' exists already"
    }
  }
  lassign [point -location [dict get $opt location]] x y
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set pins {}
  foreach pin [dict get $opt loads] {
    lassign [split_pin $pin] inst_name term
    set iterm [[editable_inst insert_buffer $inst_name rewire] findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      ::congrelief::fail REPLAY "insert_buffer: '$pin' is not a load of [dict get $opt net]"
    }
    lappend pins [sta_pin $iterm]
  }
  if {[llength $pins] == 0} {
    ::congrelief::fail CHANGES "insert_buffer: -loads is empty"
  }
  # The resizer appends its own counter to the names it is given, so the
  # new buffer and net are renamed to the exact names of the change list.
  set inserted [::insert_buffer -buffer_cell [dict get $opt cell] -net [sta_net $net] \
                  -load_pins $pins \
                  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                  -buffer_name [dict get $opt name] -net_name [dict get $opt net_name]]
  set buffer [sta::sta_to_db_inst $inserted]
  if {$buffer eq "NULL" || $buffer eq ""} {
    ::congrelief::fail REPLAY "insert_buffer: the resizer inserted no buffer on [dict get $opt net]"
  }
  set output ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL" || $output eq $net} {
    ::congrelief::fail REPLAY "insert_buffer: the new buffer drives no new net"
  }
  $buffer rename [dict get $opt name]
  $output rename [dict get $opt net_name]
  return $buffer
}

# The timer names objects by path, so each is looked up by name and checked
# to map back onto the same database object.
proc congrelief::cl::sta_pin {iterm} {
  set pin [sta::find_pin [::congrelief::changes::pin_name $iterm]]
  if {$pin eq "NULL" || $pin eq "" || [sta::sta_to_db_pin $pin] ne $iterm} {
    ::congrelief::fail REPLAY "the timer does not find pin [::congrelief::changes::pin_name $iterm]"
  }
  return $pin
}

proc congrelief::cl::sta_net {net} {
  set object [sta::find_net [$net getName]]
  if {$object eq "NULL" || $object eq "" || [sta::sta_to_db_net $object] ne $net} {
    ::congrelief::fail REPLAY "the timer does not find net [$net getName]"
  }
  return $object
}

proc congrelief::cl::sta_inst {inst} {
  set object [sta::find_instance [$inst getName]]
  if {$object eq "NULL" || $object eq "" || [sta::sta_to_db_inst $object] ne $inst} {
    ::congrelief::fail REPLAY "the timer does not find instance [$inst getName]"
  }
  return $object
}

proc congrelief::cl::split_pin {pin} {
  set slash [string last / $pin]
  if {$slash < 1} {
    ::congrelief::fail CHANGES "pin '$pin' is not of the form instance/pin"
  }
  return [list [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
}

# Everything that an inverse needs to build the buffer and its two nets
# again under their own names
proc congrelief::cl::buffer_record {inst} {
  set connections {}
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend connections [[$iterm getMTerm] getName] [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach other [$net getITerms] {
      lappend pins [::congrelief::changes::pin_name $other]
    }
    foreach bterm [$net getBTerms] {
      lappend pins port:[$bterm getName]
    }
    dict set nets [$net getName] [dict create type [$net getSigType] pins $pins]
  }
  return [dict create master [[$inst getMaster] getName] location [$inst getLocation] \
            orient [$inst getOrient] status [$inst getPlacementStatus] \
            connections $connections nets $nets]
}

proc congrelief::cl::remove_buffer {args} {
  variable removed
  set opt [options remove_buffer $args {inst}]
  set inst [editable_inst remove_buffer [dict get $opt inst]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      editable_net remove_buffer [$net getName]
      if {[llength [$net getBTerms]]} {
        ::congrelief::fail CHANGES "remove_buffer: [$inst getName] drives or is driven by\
          a block port, whose buffer the flow placed on purpose"
      }
    }
  }
  set cell [sta_inst $inst]
  set liberty [sta::Instance_liberty_cell $cell]
  if {$liberty eq "NULL" || $liberty eq "" || ![$liberty is_buffer]} {
    ::congrelief::fail REPLAY "remove_buffer: '[$inst getName]' is not a buffer"
  }
  dict set removed [dict get $opt inst] [buffer_record $inst]
  rsz::remove_buffers_cmd [list $cell]
  if {[[ord::get_db_block] findInst [dict get $opt inst]] ne "NULL"} {
    ::congrelief::fail REPLAY "remove_buffer: '[dict get $opt inst]' was not removed"
  }
}

# Inverse of insert_buffer: the loads go back to the original net, and the
# buffer and its output net are deleted
proc congrelief::cl::unbuffer {step} {
  set opt [options insert_buffer [lrange $step 1 end] {net loads cell location name net_name}]
  set block [ord::get_db_block]
  set net [net [dict get $opt net]]
  set output [net [dict get $opt net_name]]
  set buffer [inst [dict get $opt name]]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Inverse of remove_buffer from its record: both nets exist again under
# their names with their own pins, and the buffer is placed as it was
proc congrelief::cl::rebuffer {name record} {
  set block [ord::get_db_block]
  dict for {net_name entry} [dict get $record nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType [dict get $entry type]
    }
    foreach pin [dict get $entry pins] {
      if {[string match port:* $pin]} {
        set bterm [$block findBTerm [string range $pin 5 end]]
        if {[$bterm getNet] ne $net} {
          $bterm disconnect
          $bterm connect $net
        }
        continue
      }
      lassign [split_pin $pin] inst_name term
      if {$inst_name eq $name} {
        continue
      }
      set iterm [[inst $inst_name] findITerm $term]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $record master]] $name]
  $inst setOrient [dict get $record orient]
  $inst setLocation {*}[dict get $record location]
  $inst setPlacementStatus [dict get $record status]
  foreach {term net_name} [dict get $record connections] {
    [$inst findITerm $term] connect [net $net_name]
  }
  foreach {net_name entry} [dict get $record nets] {
    set net [net $net_name]
    set pins [lsort [concat [lmap iterm [$net getITerms] {::congrelief::changes::pin_name $iterm}] \
                       [lmap bterm [$net getBTerms] {string cat port: [$bterm getName]}]]]
    if {$pins ne [lsort [dict get $entry pins]]} {
      ::congrelief::fail UNDO "net $net_name does not get its own pins back after removing [dict get $record master] $name"
    }
  }
  return $inst
}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

proc congrelief::cl::macro {args} {
  set opt [options macro $args {inst location orient}]
  set inst [inst [dict get $opt inst]]
  if {[$inst isDoNotTouch] || [::congrelief::changes::matches_dont_touch [$inst getName]]} {
    ::congrelief::fail CHANGES "macro: [$inst getName] is dont-touch and may not be moved"
  }
  lassign [point -location [dict get $opt location]] x y
  set orient [orient [dict get $opt orient]]
  if {$orient ni {R0 R180 MX MY}} {
    ::congrelief::fail CHANGES "macro: orientation $orient would turn the pin edge"
  }
  if {![[$inst getMaster] isBlock]} {
    ::congrelief::fail REPLAY "macro: '[$inst getName]' is not a macro"
  }
  ::congrelief::relief::move_macro $inst $x $y $orient
}

#------------------------------------------------------------------------------
# Routes
#------------------------------------------------------------------------------

# The tool routes each trial incrementally and then re-establishes the
# router's state with a full route, which OpenROAD reproduces exactly. A
# replay needs only that last full route, since no route feeds back into
# placement or netlist.
proc congrelief::cl::reroute {args} {
  variable replaying
  variable reroute_pending
  set opt [options reroute $args {nets}]
  foreach name [dict get $opt nets] {
    if {[[ord::get_db_block] findNet $name] eq "NULL" && $replaying} {
      ::congrelief::fail REPLAY "reroute: net '$name' not found"
    }
  }
  if {$replaying} {
    set reroute_pending 1
  } else {
    ::congrelief::trial::reroute_touched [dict get $opt nets]
  }
}

proc congrelief::cl::finish_routes {config} {
  variable reroute_pending
  if {!$reroute_pending} {
    return
  }
  ::congrelief::trial::full_route $config
  set reroute_pending 0
}
