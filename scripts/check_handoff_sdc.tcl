# ==========================================================================
# check_handoff_sdc.tcl : hand-off SDC against the sign-off slack
# ==========================================================================

# One corner and mode: the hand-off netlist, SPEF and SDC alone, with the
# kit's Liberty of the corner, give the worst setup and hold slack, which
# must lie within TOLERANCE ps of the sign-off run's report.
set corner    $::env(CORNER)
set mode      $::env(MODE)
set tolerance $::env(TOLERANCE)
set failures  0

proc input_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "missing input $name"
        exit 1
    }
    return $::env($name)
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog [input_file NETLIST]
link_design $::env(DESIGN)
read_spef [input_file SPEF]
read_sdc [input_file SDC]

# OpenSTA passes no rising edge through an ASAP7 clock gate whose SE pin is
# held at 1, which would leave the gated registers untimed in shift mode.
# Their SE pins are held at 0 instead, as in flat_timing.tcl.
if {$mode eq "shift"} {
    suppress_msg 1521
    foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
        set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
    }
}

# --------------------------------------------------------------------------
# Sign-off figures
# --------------------------------------------------------------------------

set file [open [input_file REPORT]]
set report [read $file]
close $file

puts "hand-off SDC $::env(SDC), $mode mode at $corner, against [file dirname $::env(REPORT)]"
foreach {check min_max} {setup max hold min} {
    set key ${check}_slack_${mode}_${corner}_ns
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
    set name "$::env(DESIGN) $check $mode $corner"
    if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $report -> signed_off]} {
        puts [format "%-36s %-50s FAIL" $name "no figure $key in the report"]
        incr failures
        continue
    }
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts [format "%-36s %-50s FAIL" $name "no timed path"]
        incr failures
        continue
    }
    set signed_off [expr {1000.0 * $signed_off}]
    set difference [expr {$slack - $signed_off}]
    set pass [expr {abs($difference) <= $tolerance}]
    puts [format "%-36s %-50s %s" $name \
        [format "%.1f ps, sign-off %.1f ps, difference %+.1f ps" $slack $signed_off $difference] \
        [expr {$pass ? "PASS" : "FAIL"}]]
    incr failures [expr {!$pass}]
}

puts [expr {$failures ? "HANDOFF SDC FAIL: $failures items" : "HANDOFF SDC PASS"}]
exit [expr {$failures > 0}]
