# ==========================================================================
# eco_markers.tcl : markers of the ECO round's route, fillers
# ==========================================================================
# Reads ECO_STEM's database after its detailed route (flow/eco.tcl writes
# <stem>_droute.odb) and writes <stem>.odb.
#
# Markers left after the round's passes are cleared by a second detailed
# route that keeps every wire, as the incremental round of run 53 cleared
# the route stage's seven. Routing the nets with markers again from scratch
# instead went from 18 violations to 145 and back to 21 in 38 passes (run
# 62), and left 7 to 10 in the whole-block rounds (runs 55 to 57).

set out_dir $::env(OUT_DIR)
set design  $::env(DESIGN)
set stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "7_eco"}]
set_thread_count $::env(THREADS)
set start [clock seconds]

read_db $out_dir/${stem}_droute.odb
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

# The router may leave out the report of a clean route: its log's last
# count stands in then, and with neither the stage stops.
proc count_markers {report log} {
    if {[file exists $report]} {
        return [regexp -all -line {^violation type:} [exec cat $report]]
    }
    set counts [regexp -all -inline {Number of violations = (\d+)} [exec cat $log]]
    if {[llength $counts] == 0} {
        error "no marker report $report and no count in $log"
    }
    return [lindex $counts end]
}

set drc $out_dir/${stem}_drc.rpt
set first [count_markers $drc $out_dir/${stem}_droute.log]
if {$first > 0} {
    puts "Route markers after the round's passes: $first, routed again keeping every wire"
    # The first route's report is kept
    file copy -force $drc $out_dir/${stem}_drc_first.rpt
    file delete -force $drc
    source flow/detail_route.tcl
    route_in_detail $block $::env(ROUTE_ITERATIONS) $drc $out_dir/${stem}_droute_markers.log
}
set last [expr {$first > 0 ? [count_markers $drc $out_dir/${stem}_droute_markers.log] : 0}]

regsub {^BUFx2} $::env(DRIVER_CELL) {} flavour
filler_placement [list FILLER$flavour FILLERxp5$flavour]
check_placement -verbose
global_connect

set file [open $::env(RUNS_DIR)/${design}_[string map {7_eco eco 7_1_eco eco1} $stem]_round.txt a]
puts $file "Detailed route violations after the round's passes $first, after the route that keeps every wire $last ([expr {[clock seconds] - $start}] s)"
close $file

write_db $out_dir/$stem.odb
