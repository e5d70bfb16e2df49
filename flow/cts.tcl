# ==========================================================================
# cts.tcl : clock tree, SRAM clock pins and timing repair
# ==========================================================================

set out_dir $::env(OUT_DIR)
set design  $::env(DESIGN)
set_thread_count $::env(THREADS)
set start   [clock seconds]

# --------------------------------------------------------------------------
# Design at both corners
# --------------------------------------------------------------------------

define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_FAST)] {
    read_liberty -corner fast $lib
}
read_db $out_dir/3_place.odb
read_sdc $::env(SDC_FUNC)

source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own and
# clock them well before the registers around them. Each SRAM clock pin is
# taken off the net here and joins the leaf net of the registers that drive
# its inputs once the tree is built.
proc feeding_registers {inst clock_pin} {
    set name [$inst getName]
    set clock [get_pins $name/$clock_pin]
    set registers {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins $name/[$mterm getName]]
        if {[llength [get_timing_edges -from $clock -to $pin]] == 0} {
            continue
        }
        foreach start [get_fanin -to $pin -startpoints_only -only_cells -flat] {
            lappend registers [sta::sta_to_db_inst $start]
        }
    }
    return $registers
}

set sram_clocks {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        lappend sram_clocks [list $inst $pin [feeding_registers $inst $pin] \
            [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# At the top the four quadrant clock pins are the tree's macro sinks. The
# builder takes their insertion delay from the quadrant's Liberty view and
# delays the register tree to match it. Leaf clusters of at most 12 sinks
# within 30 um keep the clock pins' slew under sign-off's 60 ps at TT, which
# the default clusters of 20 sinks within 50 um broke by up to 24 ps on the
# routed quadrant.
regsub {^BUFx2} $::env(DRIVER_CELL) {} flavour
clock_tree_synthesis \
    -buf_list [list BUFx4$flavour BUFx8$flavour BUFx12$flavour] \
    -root_buf BUFx12$flavour \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 30 \
    -repair_clock_nets

# Each SRAM clock pin gets a buffer of its own beside the pin, driven from
# the net above the nearest leaf that clocks its input registers. The pin
# then sees about the latency of those registers, and its slew no longer
# depends on a shared leaf and the long wire to the macro's edge, which
# broke sign-off's 60 ps at TT on the routed quadrant. A pin without
# registers takes its buffer from its own net.
set sram_buffer [[ord::get_db] findMaster BUFx4$flavour]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach entry $sram_clocks {
    lassign $entry inst pin registers original
    set iterm [$inst findITerm $pin]
    set box   [$iterm getBBox]
    set leaves [dict create]
    foreach register $registers {
        set clock [$register findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
            dict incr leaves [[$clock getNet] getName]
        }
    }
    set source [$block findNet $original]
    set best -1
    dict for {net count_of} $leaves {
        set driver [[[$block findNet $net] getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set source [$block findNet $net]
            set input [$driver findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set source [$input getNet]
            }
        }
    }

    set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$count"]
    set net    [odb::dbNet_create $block "sram_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # West of the macro's pin edge, outside its halo
    set x [expr {[[$inst getBBox] xMin] - round(1.2 * $dbu) - [$sram_buffer getWidth]}]
    set y [expr {[$box yCenter] - [$sram_buffer getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%-56s %-5s <- %-28s %6.1f um, %d registers" [$inst getName] $pin \
        [$source getName] [expr {$best / double($dbu)}] [llength $registers]]
    incr count
}
puts "SRAM clock buffers: $count"
global_connect
detailed_placement

# --------------------------------------------------------------------------
# Constraints with the built tree
# --------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the port registers, so
# the SDC is read again now that the tree has arrivals.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# Hardened blocks are balanced against the level's own registers
if {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE) ne ""} {
    source $::env(CLOCK_BALANCE)
}

set report $out_dir/4_cts_skew.rpt
tee -file $report {report_clock_skew -digits 1}
tee -append -file $report {report_clock_latency -digits 1}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# The shift enable is constant in both modes, and repair_design skips
# constant nets. Its case analysis is lifted for the repair, so that the
# enable gets a buffer tree to its thousands of scan flops.
unset_case_analysis [get_ports -quiet {scan_en scan_mode}]
repair_design
read_sdc $::env(SDC_FUNC)

repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The quadrant's hold repair puts some 4,400 buffers on its port registers
# (run 29), and their legalization moves cells: setup at SS went from -1.3
# to -30.5 ps, on a weak gate whose loads had moved. Setup is repaired again
# on the legal placement, keeping every hold buffer, and hold is checked
# once more after the sizes change.
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

set report $out_dir/4_cts_timing.rpt
set summary [open $report w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-4s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" \
        $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $summary
tee -append -file $report {report_design_area}

# Arrival at the clock pin of each hardened block, and the skew with the
# insertion delay of its view counted
set summary [open $report a]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
        puts $summary [format "%-12s clk arrival at SS %6.1f ps" [$inst getName] \
            [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
    }
}
close $summary
foreach corner {slow fast} {
    tee -append -file $report [list report_clock_latency -include_internal_latency \
        -scenes $corner -digits 1]
    tee -append -file $report [list report_clock_skew -include_internal_latency \
        -scenes $corner -digits 1]
}

# The run record holds the summary, ahead of the paths
set file [open $::env(RUNS_DIR)/${design}_cts.txt w]
puts $file [string trimright [exec cat $report]]
puts $file "Elapsed [expr {[clock seconds] - $start}] s"
close $file

tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1}
tee -append -file $report {report_checks -path_delay min -scenes fast -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1}
tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 40 \
    -format end}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $out_dir/4_cts.odb
