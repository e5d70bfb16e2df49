# ==========================================================================
# targets.tcl : floorplan, threshold and pin targets on the databases
# ==========================================================================

# Databases from the environment: QUADRANT_FLOORPLAN (the quadrant's
# floorplan), QUADRANT_DB and TOP_DB (the final ones). QUADRANT_SETTINGS is
# the quadrant's flow settings. PIN_DIR holds the hand-off pin orders, and
# TARGETS_ONLY=pins checks the pins of the top alone.

set failures 0

proc item {name figure pass} {
    global failures
    puts [format "%-34s %-62s %s" $name $figure [expr {$pass ? "PASS" : "FAIL"}]]
    if {!$pass} {
        incr failures
    }
}

proc load_block {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "missing input $name"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env($name)
    return [[$db getChip] getBlock]
}

proc um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# Requirements: quadrant utilization starts at 53%, plain channels at most
# 12 um, SLVT at most 28% of cells. A placed quadrant may grow to 12 points
# over its start, the window that the flow's floorplan check allows.
set start_utilization 0.53
set growth            0.12
set channel_limit     12.0
set slvt_limit        0.28

set only_pins [expr {[info exists ::env(TARGETS_ONLY)] && $::env(TARGETS_ONLY) eq "pins"}]
if {!$only_pins} {
    source $::env(QUADRANT_SETTINGS)
    set floorplan_block [load_block QUADRANT_FLOORPLAN]
    set quadrant_block  [load_block QUADRANT_DB]
}
set top_block [load_block TOP_DB]

# --------------------------------------------------------------------------
# Quadrant placements
# --------------------------------------------------------------------------

set die [$top_block getDieArea]
foreach name {u_quad_nw u_quad_ne u_quad_sw u_quad_se} {
    set inst [$top_block findInst $name]
    if {$inst eq "NULL"} {
        item "placement of $name" "not in the top database" 0
        exit 1
    }
    set box($name) [$inst getBBox]
}

# Floorplan, utilization and threshold targets, left out for the pins alone
if {!$only_pins} {
    # --------------------------------------------------------------------------
    # Quadrant utilization
    # --------------------------------------------------------------------------

    # Cells, taps and macros over the core. Fillers are left out, since a
    # finished database fills every free site with them.
    proc utilization {block} {
        set used 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[string match FILLER* [$master getName]]} {
                continue
            }
            set used [expr {$used + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
        }
        set core [$block getCoreArea]
        return [expr {$used / ([um $block [$core dx]] * [um $block [$core dy]])}]
    }

    set start [utilization $floorplan_block]
    item "quadrant utilization at floorplan" \
        [format "%.1f%%, target %.0f%%, flow setting %.0f%%" [expr {100 * $start}] \
            [expr {100 * $start_utilization}] [expr {100 * $core_utilization}]] \
        [expr {abs($start - $start_utilization) <= 0.01 && abs($core_utilization - $start_utilization) < 1e-6}]

    set final [utilization $quadrant_block]
    item "quadrant utilization final" \
        [format "%.1f%%, at most %.0f%%" [expr {100 * $final}] \
            [expr {100 * ($core_utilization + $growth)}]] \
        [expr {$final <= $core_utilization + $growth + 1e-6}]

    # --------------------------------------------------------------------------
    # Plain channels of the top
    # --------------------------------------------------------------------------

    # The spine between the rows holds logic and SRAMs and is no plain channel.
    foreach {channel width} [list \
            "north row channel" [expr {[$box(u_quad_ne) xMin] - [$box(u_quad_nw) xMax]}] \
            "south row channel" [expr {[$box(u_quad_se) xMin] - [$box(u_quad_sw) xMax]}] \
            "west strip"  [expr {max([$box(u_quad_nw) xMin], [$box(u_quad_sw) xMin]) - [$die xMin]}] \
            "east strip"  [expr {[$die xMax] - min([$box(u_quad_ne) xMax], [$box(u_quad_se) xMax])}] \
            "north strip" [expr {[$die yMax] - min([$box(u_quad_nw) yMax], [$box(u_quad_ne) yMax])}] \
            "south strip" [expr {max([$box(u_quad_sw) yMin], [$box(u_quad_se) yMin]) - [$die yMin]}]] {
        set width [um $top_block $width]
        item "top $channel" [format "%.2f um, at most %.0f um" $width $channel_limit] \
            [expr {$width <= $channel_limit}]
    }

    # --------------------------------------------------------------------------
    # SLVT share
    # --------------------------------------------------------------------------

    # Physical-only cells (taps, fillers, decaps) have no logic and do not count.
    proc flavour_counts {block} {
        set cells 0
        set slvt  0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
                continue
            }
            incr cells
            if {[string match *_ASAP7_75t_SL $name]} {
                incr slvt
            }
        }
        return [list $cells $slvt]
    }

    lassign [flavour_counts $quadrant_block] quadrant_cells quadrant_slvt
    lassign [flavour_counts $top_block] top_cells top_slvt
    foreach {level cells slvt} [list \
            quadrant $quadrant_cells $quadrant_slvt \
            top $top_cells $top_slvt \
            assembled [expr {4 * $quadrant_cells + $top_cells}] [expr {4 * $quadrant_slvt + $top_slvt}]] {
        set share [expr {$cells ? double($slvt) / $cells : 1.0}]
        item "SLVT share $level" \
            [format "%.1f%% (%d of %d cells), at most %.0f%%" [expr {100 * $share}] $slvt $cells \
                [expr {100 * $slvt_limit}]] \
            [expr {$cells > 0 && $share <= $slvt_limit}]
    }
}


# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Edge of a box on a rectangle: the side that the box touches
proc edge_of {pin_box area} {
    if {[$pin_box yMax] >= [$area yMax]} {
        return north
    } elseif {[$pin_box yMin] <= [$area yMin]} {
        return south
    } elseif {[$pin_box xMin] <= [$area xMin]} {
        return west
    } elseif {[$pin_box xMax] >= [$area xMax]} {
        return east
    }
    return inside
}

proc lane_of {port} {
    if {[regexp {^lane_(rd|wr)_(data|valid)\[(\d+)\]$} $port -> direction kind bit]} {
        return [expr {$kind eq "data" ? $bit / 16 : $bit}]
    }
    return ""
}

# Lanes must not interleave: each lane lies wholly west of the next.
proc lanes_in_order {spans} {
    set lanes [lsort -integer [dict keys $spans]]
    for {set k 1} {$k < [llength $lanes]} {incr k} {
        lassign [dict get $spans [lindex $lanes [expr {$k - 1}]]] low high
        lassign [dict get $spans [lindex $lanes $k]] next_low next_high
        if {$high >= $next_low} {
            return "lane [lindex $lanes [expr {$k - 1}]] overlaps lane [lindex $lanes $k]"
        }
    }
    return ""
}

proc add_span {spans_name lane x} {
    upvar $spans_name spans
    if {[dict exists $spans $lane]} {
        lassign [dict get $spans $lane] low high
        dict set spans $lane [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
        dict set spans $lane [list $x $x]
    }
}

# Top ports
set wrong [dict create north {} south {} west {} east {}]
set spans [dict create north {} south {}]
foreach bterm [$top_block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set lane [lane_of $port]
    if {$lane ne ""} {
        set want [expr {$lane < 16 ? "north" : "south"}]
    } elseif {[string match softbit_out_* $port]} {
        set want east
    } else {
        set want west
    }
    set pin_box [$bterm getBBox]
    if {[edge_of $pin_box $die] ne $want} {
        dict lappend wrong $want $port
    } elseif {$lane ne ""} {
        set side_spans [dict get $spans $want]
        add_span side_spans $lane [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        dict set spans $want $side_spans
    }
}
foreach {side ports} {north "lanes 0 to 15 in order" south "lanes 16 to 31 in order" \
        west "cmd, reg, scan, clocks, softbit in" east "softbit out"} {
    set misplaced [dict get $wrong $side]
    set order ""
    if {$side in {north south}} {
        set order [lanes_in_order [dict get $spans $side]]
        if {[dict size [dict get $spans $side]] != 16} {
            set order "[dict size [dict get $spans $side]] lanes found"
        }
    }
    if {[llength $misplaced] > 0} {
        item "top pins $side" "[llength $misplaced] off the edge, first [lindex $misplaced 0]" 0
    } elseif {$order ne ""} {
        item "top pins $side" $order 0
    } else {
        item "top pins $side" $ports 1
    }
}

# Quadrant pins, as each placement puts them: lanes on the edge away from
# the spine, every other port on the spine edge
set spine_y [expr {([$box(u_quad_nw) yMin] + [$box(u_quad_sw) yMax]) / 2}]
foreach name {u_quad_nw u_quad_ne u_quad_sw u_quad_se} {
    set inst  [$top_block findInst $name]
    set north [expr {[$box($name) yMin] > $spine_y}]
    set outer [expr {$north ? "north" : "south"}]
    set spine [expr {$north ? "south" : "north"}]
    set misplaced {}
    set lane_spans [dict create]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set port [$mterm getName]
        set lane [lane_of $port]
        set pin_box [$iterm getBBox]
        set want [expr {$lane ne "" ? $outer : $spine}]
        if {[edge_of $pin_box $box($name)] ne $want} {
            lappend misplaced $port
        } elseif {$lane ne ""} {
            add_span lane_spans $lane [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
    }
    set order [lanes_in_order $lane_spans]
    if {[llength $misplaced] > 0} {
        item "quadrant pins $name" "[llength $misplaced] off their edge, first [lindex $misplaced 0]" 0
    } elseif {[dict size $lane_spans] != 8} {
        item "quadrant pins $name" "[dict size $lane_spans] lanes found" 0
    } elseif {$order ne ""} {
        item "quadrant pins $name" $order 0
    } else {
        item "quadrant pins $name" "lanes $outer in order, other ports $spine" 1
    }
}

# --------------------------------------------------------------------------
# Hand-off pin orders
# --------------------------------------------------------------------------

# Every row of the pin-order files lies on the requirements' edge for its
# port and agrees with the top's database, every signal port has one row,
# lanes ascend from west to east, and the soft-bit bus keeps one bit order
# on the west and east edges.
if {[info exists ::env(PIN_DIR)]} {
    set listed [dict create]
    foreach owner {lanes harq command} {
        set path $::env(PIN_DIR)/$owner.csv
        if {![file readable $path]} {
            item "pin orders $owner" "missing $path" 0
            continue
        }
        set file [open $path]
        set lines [split [string trim [read $file]] \n]
        close $file
        set problems {}
        set spans [dict create north {} south {}]
        set bit_order [dict create west {} east {}]
        foreach line [lrange $lines 2 end] {
            lassign [split $line ,] port bus bit lane edge order direction layer x y
            dict incr listed $port
            set want west
            if {$lane ne ""} {
                set want [expr {$lane < 16 ? "north" : "south"}]
            } elseif {[string match softbit_out_* $port]} {
                set want east
            }
            set bterm [$top_block findBTerm $port]
            if {$edge ne $want} {
                lappend problems "$port on $edge, wants $want"
            } elseif {$bterm eq "NULL"} {
                lappend problems "$port not in the database"
            } elseif {[edge_of [$bterm getBBox] $die] ne $edge
                    || abs([um $top_block [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]] - $x) > 0.001
                    || abs([um $top_block [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]] - $y) > 0.001} {
                lappend problems "$port moved since the file was written"
            }
            if {$lane ne "" && $edge in {north south}} {
                set side_spans [dict get $spans $edge]
                add_span side_spans $lane $x
                dict set spans $edge $side_spans
            }
            if {$bus in {softbit_in_data softbit_out_data}} {
                dict lappend bit_order $edge [list $y $bit]
            }
        }
        if {$owner eq "lanes"} {
            foreach side {north south} {
                set order [lanes_in_order [dict get $spans $side]]
                if {$order ne ""} {
                    lappend problems "$side: $order"
                }
            }
        }
        if {$owner eq "harq"} {
            set west [lmap entry [lsort -real -index 0 [dict get $bit_order west]] {lindex $entry 1}]
            set east [lmap entry [lsort -real -index 0 [dict get $bit_order east]] {lindex $entry 1}]
            if {[llength $west] != 512 || $west ne $east} {
                lappend problems "soft-bit data: [llength $west] bits west, [llength $east] east, orders differ"
            }
        }
        if {[llength $problems] > 0} {
            item "pin orders $owner" "[llength $problems] wrong, first [lindex $problems 0]" 0
        } else {
            item "pin orders $owner" "[expr {[llength $lines] - 2}] pins on their edges" 1
        }
    }
    set unlisted {}
    foreach bterm [$top_block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
            lappend unlisted [$bterm getName]
        }
    }
    set repeated [dict keys [dict filter $listed value 2*]]
    item "pin orders complete" \
        "[llength $unlisted] ports unlisted, [llength $repeated] listed twice" \
        [expr {[llength $unlisted] == 0 && [llength $repeated] == 0}]
}

puts [expr {$failures ? "TARGETS FAIL: $failures items" : "TARGETS PASS"}]
exit [expr {$failures > 0}]
