# ==========================================================================
# eco.tcl : timing ECO round on the routed database
# ==========================================================================

set out_dir $::env(OUT_DIR)
set design  $::env(DESIGN)
# The round reads ECO_SOURCE (a finished database with its parasitics) and
# writes ECO_STEM; the quadrant runs two rounds, the top one.
set ::eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "6_final"}]
set stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "7_eco"}]
set route_markers [expr {[info exists ::env(ECO_MARKERS)] ? $::env(ECO_MARKERS) : "5_2_route_drc.rpt"}]
set_thread_count $::env(THREADS)
set start   [clock seconds]

# --------------------------------------------------------------------------
# Routed design with its extracted parasitics
# --------------------------------------------------------------------------

define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_FAST)] {
    read_liberty -corner fast $lib
}
read_db $out_dir/$::eco_source.odb
# Port delays count from the register at the mean clock arrival, which the
# SDC finds from the timing it sees: the parasitics come first, and again
# after the SDC's loads.
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$::eco_source.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$::eco_source.spef
}

source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use $::env(DONT_USE)
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)

set block [ord::get_db_block]

# A net's pins and their places, to find the nets that the round changes
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

remove_fillers

set before [dict create]
foreach net [signal_nets $block] {
    dict set before [$net getName] [net_signature $net]
}
# A cell counts as unchanged by its name, master and place: a later round's
# direct branch can take the name of an earlier one that the round removed.
proc cell_signature {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_signature $inst]
}

# A round that routes every net again (ECO_REROUTE full) needs no
# incremental route: its global route starts afresh after the edits.
# Without ECO_REROUTE (the top's budget round) the changed nets are rerouted
# incrementally.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "incremental"}]
if {$reroute ni {full guides incremental}} {
    error "ECO_REROUTE is $reroute, not full, guides or incremental"
}
set full_reroute [expr {$reroute eq "full"}]
set guide_reroute [expr {$reroute eq "guides"}]
set adjustment [expr {[info exists ::env(ECO_LAYER_ADJUSTMENT)] && $::env(ECO_LAYER_ADJUSTMENT) ne ""
    ? $::env(ECO_LAYER_ADJUSTMENT) : $::env(LAYER_ADJUSTMENT)}]
# A round that keeps the guides (ECO_REROUTE guides) destroys every signal
# net's wires first, so that the global router sees none of them as
# obstacles, and loads the database's guides as the routes of the nets
# that the round leaves alone; the incremental route then routes only the
# changed nets, against the others' guides, and the detailed route routes
# every net again along its guide. A whole-block global route instead
# moved setup by some 60 ps against its estimate in each round (runs 56
# and 57).
set unrouted 0
if {$guide_reroute} {
    foreach net [signal_nets $block] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    # The loaded guides fill some edges to their capacity at the flow's
    # reserve (five overflowing edges at 0.15 on run 57's guides alone), and
    # the router's layer assignment then found no way out of a pin's cell
    # (GRT-0183, heap underflow, in two trial rounds). The changed nets are
    # therefore routed against the others' guides on the whole tracks.
    set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0
}
if {!$full_reroute} {
    global_route -start_incremental
}
# The guides are loaded once the incremental route has set up its grid:
# loaded before, their usage was lost when it did, and the changed nets
# were routed as in an empty block (a trial on run 57's database read 9%
# of the tracks in use against 42% loaded after).
if {$guide_reroute} {
    if {![grt::have_routes]} {
        error "the database has no global routing guides to keep"
    }
    puts "Wires destroyed: $unrouted, guides loaded"
}

# The functional SDC holds the shift enable low, which leaves the scan
# paths without hold repair. A second hold round holds it high, as the
# shift mode does, so that the chains' hold misses at FF are repaired too.
# The round keeps the extracted parasitics of every net it leaves alone.
# Nets that it makes or changes get wires estimated from the placement:
# the estimate is made for all nets first and the extraction read over it.
# Loads of input ports on failing paths first get direct branches from the
# port's buffer (flow/direct_branches.tcl). Setup is then repaired by sizing,
# which keeps every net's wires, and then with buffers and clones for what is
# left: in run 31 the main reset's tree from reset_n to the lane port's valid
# flags wandered 245 um between its buffers for a straight distance of
# 176 um, and sizing alone left -19.5 ps.
if {$::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
} else {
    # Early branches of the clock tree get delay cells first
    # (flow/clock_pad.tcl), on the extracted arrivals, so that the repairs
    # see the final clock. The port delays follow the registers' mean
    # arrival, so the SDC is read again after them.
    if {[info exists ::env(ECO_CLOCK_PAD)] && $::env(ECO_CLOCK_PAD) ne ""} {
        source flow/clock_tree.tcl
        source flow/clock_pad.tcl
        proc eco_parasitics {} {
            estimate_parasitics -placement
            foreach corner {slow fast} {
                read_spef -corner $corner $::out_dir/$::eco_source.spef
            }
        }
        puts "Clock delay cells: [pad_early_branches $::env(ECO_CLOCK_PAD) 15.0 \
            $out_dir/${stem}_clock_pad.rpt eco_parasitics]"
        read_sdc $::env(SDC_FUNC)
        eco_parasitics
    }
    # Paths within 30 ps of failing count: the reset's other loads read
    # +13 ps on the estimate and -11 ps once extracted (run 35)
    source flow/direct_branches.tcl
    puts "Direct branch buffers: [direct_branches $block 30]"
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $out_dir/$::eco_source.spef
    }
    # Slew and capacitance first, with the margin that the extracted
    # wires showed was needed (a few pins over the 320 ps limit at SS)
    # With ECO_MAX_WIRE, nets longer than that (um) get repeaters, so that
    # a detour in the reroute costs a short segment's delay, not a long
    # net's (run 56: 818 buffers on 700 nets at 60 um)
    if {[info exists ::env(ECO_MAX_WIRE)] && $::env(ECO_MAX_WIRE) ne ""} {
        repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10 \
            -max_wire_length $::env(ECO_MAX_WIRE)
    } else {
        repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
    }
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
        -skip_buffer_removal -verbose
    # Hold buffers keep the setup repair's margin: without it, two on a
    # spine input left -0.3 ps of setup once extracted (run 36)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
        -setup_margin $::env(SETUP_MARGIN) -verbose
    # A clock gate whose SE pin is held at 1 passes no rising edge in
    # OpenSTA, which would leave every gated register out of the shift
    # round. The gates' SE pins are held at 0 instead, which times the clock
    # through them as sign-off does.
    set_case_analysis 1 [get_ports -quiet {scan_en scan_mode}]
    foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
        set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
        -setup_margin $::env(SETUP_MARGIN) -verbose
    set_case_analysis 0 [get_ports -quiet {scan_en scan_mode}]
}

# --------------------------------------------------------------------------
# Placement of new and resized cells
# --------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_signature $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# --------------------------------------------------------------------------
# Routing of changed nets
# --------------------------------------------------------------------------

# In a session that reads the routed database, the global router counts
# every routed net's wires as obstacles (a full route there saw 208,926 of
# M2's 462,516 resources in run 53's round), so the incremental route gives
# the changed nets what the others leave. In the gated quadrant that
# detoured them: 2,043 changed nets, 14 overflowing edges, a two-pin net of
# 48.6 um routed 327 um long, and setup fell from -53.9 to -284.5 ps at SS
# once extracted (run 53). The quadrant's round therefore destroys every
# signal net's wires and routes the whole block again, globally at the
# flow's adjustment and then in detail, as its route stage did. The top
# keeps the incremental reroute of the nets that the round changed.
set changed 0
set marked {}
if {$full_reroute} {
    foreach net [signal_nets $block] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    puts "Nets rerouted: all $changed"
    # The round's global route keeps less reserve than the route stage's
    # first one (ECO_LAYER_ADJUSTMENT): at 0.20 the whole-block route of
    # run 55 detoured long nets two to three times their pins' spread in
    # detailed routing; at 0.15, as the route stage's own route after its
    # repair, the same nets came out within 1.9 times (run 56).
    set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $adjustment
    pin_access
    tee -variable messages [list global_route -allow_congestion -verbose -congestion_iterations 30 \
        -congestion_report_file $out_dir/${stem}_congestion.rpt]
    set overflow -1
    foreach line [split $messages \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line match value]} {
            set overflow $value
        }
    }
    if {$overflow != 0} {
        write_db $out_dir/${stem}_failed.odb
        error "the round's global route left overflow $overflow (or none was reported)"
    }
} else {
    foreach net [signal_nets $block] {
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }

    # Nets with a marker left by detailed routing are routed again from scratch.
    if {[file exists $out_dir/$route_markers]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} [exec cat $out_dir/$route_markers]] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ ""} $name]]
            }
            if {$net ne "NULL" && [$net getWire] ne "NULL" && $net ni $marked} {
                odb::dbWire_destroy [$net getWire]
                lappend marked $net
            }
        }
    }
    puts "Nets rerouted: $changed, with route markers: [llength $marked]"

    # As after the global route's repair, the incremental route is held to a
    # few rounds; the detailed route clears what little overflow it leaves.
    if {[catch {global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose} message]} {
        if {!$guide_reroute} {
            error $message
        }
        # The guides could not take the changed nets: the whole block is
        # routed globally again, as a full round does.
        puts "The incremental route against the kept guides failed ($message): whole-block global route"
        set guide_fallback $message
        set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $adjustment
        tee -variable messages [list global_route -allow_congestion -verbose -congestion_iterations 30 \
            -congestion_report_file $out_dir/${stem}_congestion.rpt]
    }
}

# A full reroute runs as many passes as the route stage; markers left after
# them are cleared in the next stage (flow/eco_markers.tcl).
source flow/detail_route.tcl
set iterations [expr {$full_reroute || $guide_reroute ? $::env(DETAIL_ITERATIONS) : $::env(ROUTE_ITERATIONS)}]
file delete -force $out_dir/${stem}_drc.rpt
route_in_detail $block $iterations $out_dir/${stem}_drc.rpt $out_dir/${stem}_droute.log

# --------------------------------------------------------------------------
# Record
# --------------------------------------------------------------------------

set markers 0
if {[file exists $out_dir/${stem}_drc.rpt]} {
    set markers [regexp -all -line {^violation type:} [exec cat $out_dir/${stem}_drc.rpt]]
}
set file [open $::env(RUNS_DIR)/${design}_[string map {7_eco eco 7_1_eco eco1} $stem]_round.txt w]
puts $file "Cells before [dict size $cells], after [llength [$block getInsts]]"
puts $file "Nets rerouted $changed and [llength $marked] with route markers, detailed route violations $markers"
if {$guide_reroute && [info exists guide_fallback]} {
    puts $file "Nets routed again globally and in detail $unrouted (the incremental route against the kept guides failed: $guide_fallback)"
} elseif {$guide_reroute} {
    puts $file "Nets routed again in detail along their guides $unrouted"
}
puts $file "Elapsed [expr {[clock seconds] - $start}] s"
close $file

# Fillers and the markers' second route follow in flow/eco_markers.tcl
write_db $out_dir/${stem}_droute.odb
