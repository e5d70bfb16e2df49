# ==========================================================================
# drop_sum.tcl : drop across both levels and quadrant currents at the top
# ==========================================================================

# Inputs from the environment: QUADRANT_REPORT and TOP_REPORT (report.json
# of each level's sign-off run) and TOP_IR (the top run's ir folder).

package require json

set failures 0
set limit_pct 2.5

proc item {name figure pass} {
    global failures
    puts [format "%-34s %-62s %s" $name $figure [expr {$pass ? "PASS" : "FAIL"}]]
    if {!$pass} {
        incr failures
    }
}

proc input_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "missing input $name"
        exit 1
    }
    return $::env($name)
}

proc read_report {name} {
    set file [open [input_file $name]]
    set report [json::json2dict [read $file]]
    close $file
    return $report
}

# Drop of each rail, from the ir check's items
proc rail_drops {report level} {
    set drops [dict create]
    if {![dict exists $report checks ir items]} {
        puts "$level report has no ir check"
        exit 1
    }
    foreach entry [dict get $report checks ir items] {
        set name [dict get $entry name]
        if {![regexp {^drop/(\S+)$} $name -> rail]} {
            continue
        }
        if {![regexp {^([0-9.]+) %} [dict get $entry text] -> percent]} {
            puts "$level $name: unread text '[dict get $entry text]'"
            exit 1
        }
        dict set drops $rail $percent
    }
    if {[dict size $drops] == 0} {
        puts "$level report has no drop item"
        exit 1
    }
    return $drops
}

set quadrant [read_report QUADRANT_REPORT]
set top      [read_report TOP_REPORT]

# --------------------------------------------------------------------------
# Drop of both levels on each rail
# --------------------------------------------------------------------------

set quadrant_drops [rail_drops $quadrant quadrant]
set top_drops      [rail_drops $top top]
foreach rail {VDD VSS} {
    if {![dict exists $quadrant_drops $rail] || ![dict exists $top_drops $rail]} {
        item "drop $rail both levels" "no figure for $rail at one level" 0
        continue
    }
    set inside  [dict get $quadrant_drops $rail]
    set outside [dict get $top_drops $rail]
    set sum [expr {$inside + $outside}]
    item "drop $rail both levels" [format "%.2f%% (quadrant %.2f%%, top %.2f%%), at most %.1f%%" \
        $sum $inside $outside $limit_pct] [expr {$sum <= $limit_pct}]
}

# --------------------------------------------------------------------------
# Quadrant currents in the top's drop analysis
# --------------------------------------------------------------------------

# The top's analysis sets each instance's power by name. Each quadrant must
# carry the power of the quadrant's own run with its SRAMs at the
# requirements' figures (16 of 2.5 mW and 3 of 1.0 mW), within 1%, so that
# its current is drawn at its supply pins.
set sram_mw 43.0
foreach figure {power_mw macro_power_mw} {
    if {![dict exists $quadrant checks power figures $figure value]} {
        puts "quadrant report has no $figure"
        exit 1
    }
}
set quadrant_mw [expr {[dict get $quadrant checks power figures power_mw value] \
    - [dict get $quadrant checks power figures macro_power_mw value] + $sram_mw}]
set ir_dir [input_file TOP_IR]
foreach rail {VDD VSS} {
    set script $ir_dir/$rail.tcl
    if {![file readable $script]} {
        puts "missing input $script"
        exit 1
    }
    set file [open $script]
    set text [read $file]
    close $file
    set line [lsearch -inline -glob [split $text \n] {set ::so::watts *}]
    if {$line eq ""} {
        puts "$script: no instance powers"
        exit 1
    }
    set reader [interp create -safe]
    $reader eval {namespace eval ::so {}}
    $reader eval $line
    set watts [$reader eval {set ::so::watts}]
    interp delete $reader
    set total 0.0
    set copies 0
    foreach {name watt} $watts {
        if {[regexp {^u_quad_(nw|ne|sw|se)$} $name]} {
            set total [expr {$total + 1000.0 * $watt}]
            incr copies
        }
    }
    set expected [expr {4 * $quadrant_mw}]
    set pass [expr {$copies == 4 && $expected > 0 && abs($total - $expected) <= 0.01 * $expected}]
    item "quadrant currents $rail" [format "%d copies, %.2f mW against 4 x %.2f mW" \
        $copies $total $quadrant_mw] $pass
}

puts [expr {$failures ? "DROP FAIL: $failures items" : "DROP PASS"}]
exit [expr {$failures > 0}]
