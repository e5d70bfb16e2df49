# ==========================================================================
# eco_moves.tcl : cell moves for route markers of the last ECO round
# ==========================================================================
# Reads MARKER_SOURCE, moves each cell of MARKER_MOVES to the place given
# (legalized with every other cell locked), routes its nets again and writes
# moves.odb in OUT_DIR.

set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)
set start [clock seconds]

read_db $::env(MARKER_SOURCE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

# Each move gives a cell and the place of its lower left corner in um
set moved {}
foreach {name x y} $::env(MARKER_MOVES) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    set from [$inst getLocation]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    lappend moved $inst
    puts "Moved $name from $from"
}

set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set nets {}
foreach inst $moved {
    puts "[$inst getName] now at [$inst getLocation]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend nets [$net getName]
    }
}
puts "Nets routed again: [lsort -unique $nets]"

global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose
detailed_route -output_drc $out_dir/moves_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

set markers 0
if {[file exists $out_dir/moves_drc.rpt]} {
    set markers [regexp -all -line {^violation type:} [exec cat $out_dir/moves_drc.rpt]]
}
set file [open $::env(RUNS_DIR)/$::env(DESIGN)_moves.txt w]
puts $file "Cells moved [llength $moved], nets routed again [llength [lsort -unique $nets]]"
puts $file "Detailed route violations after the moves $markers"
puts $file "Elapsed [expr {[clock seconds] - $start}] s"
close $file

regsub {^BUFx2} $::env(DRIVER_CELL) {} flavour
filler_placement [list FILLER$flavour FILLERxp5$flavour]
check_placement -verbose
global_connect
write_db $out_dir/moves.odb
