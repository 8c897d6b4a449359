#==============================================================================
# config.test  Run configuration reading and database fingerprint
#==============================================================================

source [file join [file dirname [info script]] common.tcl]
unit::begin [info script]

unit::setup {
  set base [unit::build_block base {seed 5}]
  set base_config [unit::config_for $base asap7]

  # The route settings of the configuration must be those that made the
  # database's guides, which the tool checks
  proc fingerprint {name odb {route ""}} {
    if {[info exists ::fingerprints($odb)]} {
      return $::fingerprints($odb)
    }
    set config [dict replace $::base_config db $odb out_dir [unit::path ${name}_out]]
    if {$route ne ""} {
      dict set config route_script $route
    }
    set result [unit::tool analyze [unit::write_config $name $config]]
    if {[dict get $result status] != 0} {
      error "analyze of $name failed: [unit::tail_of [dict get $result log] 5]"
    }
    set ::fingerprints($odb) [unit::fingerprint_of [dict get $config out_dir]]
    return $::fingerprints($odb)
  }
}

#------------------------------------------------------------------------------
# Reading
#------------------------------------------------------------------------------

test config-1 {defaults of section 8 fill keys that are not given} -setup unit::ready -body {
  unit::load_package
  set config [congrelief::config::read [unit::write_config defaults $base_config]]
  set thresholds {}
  foreach name {high_water pin_density channel_width_um guard_band_ns fanout_limit} {
    lappend thresholds [dict get $config thresholds $name]
  }
  set budgets {}
  foreach name {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns area_pct lookahead_area_pct} {
    lappend budgets [dict get $config budgets $name]
  }
  list $thresholds $budgets [dict exists $config budgets hold_delta_ns] [dict get $config provisional] \
    [dict create {*}[dict get $config caps]] [dict get $config guides] [dict get $config dont_touch] \
    [dict get $config dont_use]
} -result {{0.90 16 1.14 0.249 32} {0 0 0 0 0.94 3.0} 0 {thresholds.high_water thresholds.pin_density} {padding 40 blockage 20 gap 10 macro 2 pin_swap 200 buffer 60} {} {} {}}

test config-2 {relative paths count from the file's own folder} -setup unit::ready -body {
  unit::load_package
  set folder [unit::path nested/deeper]
  file mkdir $folder
  file copy -force [dict get $base_config rc_script] [unit::path nested/rc.tcl]
  set config $base_config
  dict set config db ../../base.odb
  dict set config rc_script ../rc.tcl
  dict set config out_dir results/here
  set file [unit::write_file $folder/run.cfg \
              [unit::read_file [unit::write_config relative $config]]]
  set here [pwd]
  cd /
  try {
    set read [congrelief::config::read $file]
  } finally {
    cd $here
  }
  list [expr {[dict get $read db] eq [file normalize $::base]}] \
    [expr {[dict get $read rc_script] eq [file normalize [unit::path nested/rc.tcl]]}] \
    [expr {[dict get $read out_dir] eq [file normalize $folder/results/here]}]
} -result {1 1 1}

test config-3 {environment variables are expanded by Tcl} -setup unit::ready -body {
  unit::load_package
  set ::env(UNIT_BLOCK_DIR) [file dirname $base]
  set text [unit::read_file [unit::write_config env $base_config]]
  set text [string map [list [list db $base] "db \$env(UNIT_BLOCK_DIR)/base.odb"] $text]
  set read [congrelief::config::read [unit::write_file [unit::path env2.cfg] $text]]
  expr {[dict get $read db] eq [file normalize $base]}
} -result 1

test config-4 {given thresholds override one default and keep the rest} -setup unit::ready -body {
  unit::load_package
  set config $base_config
  dict set config thresholds {high_water 0.8 pin_density 12}
  set read [congrelief::config::read [unit::write_config override $config]]
  list [dict get $read thresholds high_water] [dict get $read thresholds pin_density] \
    [dict get $read thresholds fanout_limit]
} -result {0.8 12 32}

test config-5 {the entry point makes out_dir next to the configuration} -setup unit::ready -body {
  set folder [unit::path elsewhere]
  file mkdir $folder
  set config [dict replace $base_config out_dir out_rel]
  set file [unit::write_file $folder/run.cfg [unit::read_file [unit::write_config rel $config]]]
  set here [pwd]
  cd /tmp
  try {
    set result [unit::tool analyze $file]
  } finally {
    cd $here
  }
  list [dict get $result status] [file exists $folder/out_rel/report.json] \
    [file exists /tmp/out_rel]
} -result {0 1 0}

test config-10 {the look-ahead is on unless its entry sets enable to 0} -setup unit::ready -body {
  unit::load_package
  set script [dict get $base_config rc_script]
  set plain [dict replace $base_config lookahead [list script $script]]
  set off [dict replace $base_config lookahead [list script $script enable 0]]
  set first [congrelief::config::read [unit::write_config lookahead_plain $plain]]
  set second [congrelief::config::read [unit::write_config lookahead_off $off]]
  list [dict get $first lookahead enable] [dict get $second lookahead enable]
} -result {1 0}

test config-11 {a loss that rounds to 0 ps is within a zero budget} -setup unit::ready -body {
  unit::load_package
  congrelief::config::read [unit::write_config zero_budgets $base_config]
  lmap loss {0.0004 0.0006 0.001 -0.002} {congrelief::trial::over_budget $loss setup_wns_ns}
} -result {0 1 1 0}

#------------------------------------------------------------------------------
# Fingerprint
#------------------------------------------------------------------------------

test config-6 {fingerprint is a SHA-1 and survives write_db and read_db} -setup unit::ready -body {
  set copy [unit::path copy.odb]
  unit::on_db $base "write_db [list $copy]" copy
  set first [fingerprint first $base]
  set second [fingerprint second $copy]
  list [regexp {^[0-9a-f]{40}$} $first] [expr {$first eq $second}]
} -result {1 1}

test config-7 {fingerprint leaves routing out} -setup unit::ready -body {
  set rerouted [unit::path rerouted.odb]
  set route [unit::route_script asap7 0.3]
  unit::flow_route $base asap7 {} [unit::write_sdc rerouted 400] $route rerouted $rerouted
  expr {[fingerprint plain $base] eq [fingerprint rerouted $rerouted $route]}
} -result 1

test config-8 {fingerprint changes when one cell moves by one site} -setup unit::ready -body {
  set moved [unit::path moved.odb]
  unit::on_db $base "
    set inst \[\[ord::get_db_block\] findInst u_7\]
    lassign \[\$inst getLocation\] x y
    \$inst setLocation \[expr {\$x + 54}\] \$y
    write_db [list $moved]" moved
  expr {[fingerprint unmoved $base] ne [fingerprint moved $moved]}
} -result 1

test config-9 {fingerprint changes when a pin moves to another net} -setup unit::ready -body {
  set rewired [unit::path rewired.odb]
  unit::on_db $base "
    set block \[ord::get_db_block\]
    set inst \[\$block findInst u_8\]
    set iterm \[\$inst findITerm A\]
    set net \[\$block findNet n_3\]
    if {\[\$iterm getNet\] eq \$net} { set net \[\$block findNet n_4\] }
    \$iterm disconnect
    \$iterm connect \$net
    write_db [list $rewired.unrouted]" rewired
  unit::flow_route $rewired.unrouted asap7 {} [unit::write_sdc rewired 400] \
    [dict get $base_config route_script] rewired_route $rewired
  expr {[fingerprint unwired $base] ne [fingerprint rewired $rewired]}
} -result 1

unit::end
