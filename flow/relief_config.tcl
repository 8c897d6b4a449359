#==============================================================================
# relief_config.tcl  Tool run configuration from the flow's variables
#==============================================================================
# Run by ORFS 'make run' in a variant's environment, after the global route
# at placement. Writes relief.cfg beside 3_6_groute.odb, with the route and
# floorplan scripts that it names.

set flow_dir [file dirname [file normalize [info script]]]
set results  $::env(RESULTS_DIR)
set db       [file join $results 3_6_groute.odb]
if {![file exists $db]} {
    error "relief_config: $db is missing, so the global route at placement has not run"
}

# Each script is written to a temporary name first, so that a failed run
# leaves no half-written configuration behind.
proc write_file {path text} {
    set out [open $path.tmp w]
    puts -nonewline $out $text
    close $out
    file rename -force $path.tmp $path
}

# Lines that give a platform script the flow values it reads from ::env
proc env_lines {scripts} {
    set names {}
    foreach script $scripts {
        set channel [open $script r]
        set text [read $channel]
        close $channel
        foreach {match name} [regexp -all -inline {env\(([A-Za-z_][A-Za-z0-9_]*)\)} $text] {
            if {$name ni $names && [info exists ::env($name)]} {
                lappend names $name
            }
        }
    }
    set lines ""
    foreach name [lsort $names] {
        append lines [list set ::env($name) $::env($name)] "\n"
    }
    return $lines
}

proc banner {name description} {
    set rule "#[string repeat = 78]"
    return "$rule\n# $name  $description\n$rule\n"
}

set variant "$::env(DESIGN_NICKNAME), variant $::env(FLOW_VARIANT)"

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------
# The floorplan stage sources FASTROUTE_TCL and the database keeps its layer
# adjustments and routing layers. The groute stage adds only its own
# PRE_GLOBAL_ROUTE_TCL hook, so the same two scripts give the same route.
set route_scripts [list $::env(FASTROUTE_TCL)]
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    lappend route_scripts $::env(PRE_GLOBAL_ROUTE_TCL)
}
set text [banner relief_route.tcl "Global-route settings of $variant"]
append text [env_lines $route_scripts]
foreach script $route_scripts {
    append text [list source $script] "\n"
}
write_file [file join $results relief_route.tcl] $text

#------------------------------------------------------------------------------
# Floorplan rebuild
#------------------------------------------------------------------------------
set text [banner relief_rows.tcl "Rows of $variant over the whole core"]
append text [format {
# initialize_floorplan made these rows, and tapcell cuts them around the
# macros afterwards, so the taps script must follow this one.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
make_rows -site %s -core_area [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $dbu}
}]
} $::env(PLACE_SITE)]
write_file [file join $results relief_rows.tcl] $text

# A kit without tap cells (IHP SG13G2) has none to remove, and its taps
# script only cuts the rows around the macros.
set text [banner relief_taps.tcl "End caps and taps of $variant"]
if {[info exists ::env(TAP_CELL_NAME)] && $::env(TAP_CELL_NAME) ne ""} {
    append text [format {
# The old end caps and taps go first, because tapcell places a full set.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "%s"} {
        odb::dbInst_destroy $inst
    }
}

} $::env(TAP_CELL_NAME)]
}
append text [env_lines [list $::env(TAPCELL_TCL)]] [list source $::env(TAPCELL_TCL)] "\n"
write_file [file join $results relief_taps.tcl] $text

set text [banner relief_pdn.tcl "Supply grid of $variant"]
append text "\n# The old grid is ripped up before the floorplan stage's script builds it again.\n"
append text [env_lines [list $::env(PDN_TCL)]] [list source $::env(PDN_TCL)] "\n"
append text "pdngen -ripup\npdngen\n"
write_file [file join $results relief_pdn.tcl] $text

#------------------------------------------------------------------------------
# Run configuration
#------------------------------------------------------------------------------
# Liberty as the flow's corners read it, and the layer RC as load_design
# sources it. The look-ahead runs the flow's own stages for this design, and
# the SDC it needs for a database away from this folder is the groute one.
set rc_script [file join $::env(PLATFORM_DIR) setRC.tcl]
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    set rc_script $::env(LAYER_PARASITICS_FILE)
}

foreach name {rtl_hierarchy.json rtl_gates.json} {
    if {![file exists [file join $results $name]]} {
        error "relief_config: [file join $results $name] is missing"
    }
}

set dont_use {}
if {[info exists ::env(DONT_USE_CELLS)]} {
    set dont_use [regexp -all -inline {\S+} $::env(DONT_USE_CELLS)]
}

set global_padding 0
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set global_padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}

set text [banner relief.cfg "Tool run configuration of $variant"]
append text {
# Written by flow/relief_config.tcl from the flow's variables. Relative
# paths count from this folder.
} "dict create \\\n"
foreach {key value} [list \
        db            3_6_groute.odb \
        corners       [dict create slow [dict create liberty $::env(SLOW_LIB_FILES)] \
                                   fast [dict create liberty $::env(FAST_LIB_FILES)]] \
        modes         [dict create func [dict create sdc $::env(BLOCK_SDC_FILE)] \
                                   slow [dict create sdc $::env(BLOCK_SLOW_SDC_FILE)]] \
        rc_script     $rc_script \
        route_script  relief_route.tcl \
        floorplan     [dict create rows relief_rows.tcl taps relief_taps.tcl pdn relief_pdn.tcl] \
        rtl_hierarchy rtl_hierarchy.json \
        rtl_gates     rtl_gates.json \
        dont_use      $dont_use \
        global_padding_sites $global_padding \
        lookahead     [dict create script [file join $flow_dir lookahead.tcl] \
                           vars [dict create LOOKAHEAD_DESIGN $::env(DESIGN_NICKNAME) \
                                             LOOKAHEAD_PLATFORM $::env(PLATFORM) \
                                             LOOKAHEAD_SDC [file join $results 3_6_groute.sdc] \
                                             FLOW_HOME $::env(FLOW_HOME)]] \
        out_dir       relief] {
    append text [format "    %-20s %s \\\n" $key [list $value]]
}
set text [string trimright $text " \\\n"]
append text "\n"
write_file [file join $results relief.cfg] $text
puts "relief_config: wrote [file join $results relief.cfg]"
