#==============================================================================
# check_report.tcl  Checks an end-to-end relief run's outputs
#==============================================================================
# usage: tclsh check_report.tcl REPORT.json REPORT.txt CHANGES.tcl REPLAYED.odb
package require json

lassign $argv json_file text_file changes_file replayed
set problems {}

foreach file [list $json_file $text_file $changes_file $replayed] {
    if {![file exists $file]} { lappend problems "missing $file" }
}
if {[llength $problems] == 0} {
    set handle [open $json_file]
    set report [json::json2dict [read $handle]]
    close $handle

    # Report keys of the specification
    foreach key {tool input grid scenes hotspots changes caps lookahead area runtime hold_limit status} {
        if {![dict exists $report $key]} { lappend problems "report has no key $key" }
    }
}
if {[llength $problems] == 0} {
    # The flow's configuration gives no hold_delta_ns, so the limit comes
    # from the fast corner's Liberty and names its buffer
    set limit [dict get $report hold_limit]
    if {$limit eq "null" || [dict get $limit source] ne "liberty" || [dict get $limit buffer] in {"" null}
            || !([string is double -strict [dict get $limit ns]] && [dict get $limit ns] > 0)} {
        lappend problems "hold limit not taken from Liberty: $limit"
    }
}
if {[llength $problems] == 0} {
    set spots [dict get $report hotspots]
    if {[llength $spots] == 0} { lappend problems "no hot spot found: nothing was relieved" }
    if {[llength [dict get $report changes]] == 0} { lappend problems "no change was tried" }
    foreach spot $spots {
        foreach key {id class overflow modules result reason} {
            if {![dict exists $spot $key]} { lappend problems "hot spot without $key" }
        }
    }

    # Text and JSON name the same spots
    set handle [open $text_file]
    set text [read $handle]
    close $handle
    foreach spot $spots {
        if {![regexp "\\m[dict get $spot id]\\M" $text]} {
            lappend problems "spot [dict get $spot id] is missing from the text report"
        }
    }

    # Change list header
    set handle [open $changes_file]
    set first [gets $handle]
    while {[string match #* $first]} { set first [gets $handle] }
    close $handle
    if {![string match "header -fingerprint *" $first]} { lappend problems "change list has no header" }

    puts "e2e: [llength $spots] hot spots, [llength [dict get $report changes]] changes tried, status [dict get $report status]"
    puts "e2e: hold limit [dict get $report hold_limit]"
}

foreach problem $problems { puts "e2e: $problem" }
exit [expr {[llength $problems] > 0}]
