# ==========================================================================
# check_floorplan.tcl : quadrant floorplan and scan targets on a database
# ==========================================================================

source $::env(SETTINGS)
source flow/scan_stitch.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc pass {message} {
    puts "pass: $message"
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlapping {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

proc level_of {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set target_utilization 0.53
set target_top_layer   M5
set target_lane_side   north
set target_spine_side  south
set target_orientation R0
set target_chains      8
set top_level [level_of $target_top_layer]

# --------------------------------------------------------------------------
# Flow settings
# --------------------------------------------------------------------------

set before $failures
if {abs($core_utilization - $target_utilization) > 1e-6} {
    fail "starting utilization $core_utilization, target $target_utilization"
}
foreach {setting layer} [list signal_layers [lindex $signal_layers end] \
        clock_layers [lindex $clock_layers end] pin_layer $pin_layer \
        strap_layer $strap_layer supply_pin_layer $supply_pin_layer] {
    if {[level_of $layer] > $top_level} {
        fail "$setting reaches $layer, above $target_top_layer"
    }
}
if {$supply_pin_layer ne $target_top_layer} {
    fail "supply pins on $supply_pin_layer, not $target_top_layer"
}
if {$lane_side ne $target_lane_side || $spine_side ne $target_spine_side} {
    fail "lanes on the $lane_side side and the spine on the $spine_side side"
}
if {$macro_orientation ne $target_orientation} {
    fail "macro orientation $macro_orientation, not $target_orientation"
}
if {$scan_chains != $target_chains} {
    fail "$scan_chains scan chains set, not $target_chains"
}
if {$failures == $before} {
    pass "flow settings in $::env(SETTINGS)"
}

# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
set aspect [expr {$core_height / $core_width / ($plan_height / $plan_width)}]
if {$utilization < $target_utilization - 0.03 || $utilization > $target_utilization + 0.12} {
    fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $target_utilization - 3}] [expr {100 * $target_utilization + 12}]]
}
if {abs($aspect - 1.0) > 0.05} {
    fail [format "core %.1f x %.1f um is off the plan's aspect ratio" $core_width $core_height]
}
pass [format "core %.1f x %.1f um, utilization %.1f%%" $core_width $core_height \
    [expr {100 * $utilization}]]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set macros  {}
set banks   {}
set replays {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend banks $inst }
        fakeregfile_32x46  { lappend replays $inst }
    }
}

# Macros stand on the site grid, with their M4 pins on the M4 tracks.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_tracks  [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_pitch   [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ne $target_orientation} {
        fail "$name is in [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || [$box yMin] % $m4_pitch} {
        fail "$name is off the site grid in x or the M4 track grid in y"
    }
    foreach other $macros {
        if {$other ne $inst && [overlapping [corners $box] [corners [$other getBBox]]]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# Banks: columns of two SRAMs across the middle channel, each with a free
# channel on its pin side
set columns [dict create]
foreach inst $banks {
    dict lappend columns [[$inst getBBox] xMin] $inst
}
if {[dict size $columns] != $bank_columns || [llength $banks] != 2 * $bank_columns} {
    fail "[llength $banks] bank SRAMs in [dict size $columns] columns"
}
set column_floor [$core yMax]
dict for {x stack} $columns {
    set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $stack]
    if {[llength $stack] != 2 || abs([microns [expr {[[[lindex $stack 1] getBBox] yMin] \
            - [[[lindex $stack 0] getBBox] yMax]}]] - $mid_gap) > 1e-3} {
        fail "column at [microns $x] um is not two SRAMs $mid_gap um apart"
    }
    set column_floor [expr {min($column_floor, [[[lindex $stack 0] getBBox] yMin])}]
}
set bank_east [lindex [lsort -integer [dict keys $columns]] end]
foreach inst $replays {
    if {[[$inst getBBox] xMin] <= $bank_east || [[$inst getBBox] yMin] < $column_floor} {
        fail "[$inst getName] is not in the replay column east of the banks"
    }
}
if {[llength $replays] != 3} {
    fail "[llength $replays] replay SRAMs, not 3"
}
pass "[llength $macros] macros legal, [dict size $columns] bank columns, [llength $replays] replay SRAMs"

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# Each macro has its halo, and no cell or row enters it.
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst $macros {
    if {[$inst getHalo] eq "NULL"} {
        fail "[$inst getName] has no halo"
    }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
        [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]] [$inst getName]
}
# Cells are held to the halos once they are legalized, that is on rows.
set row_origins [dict create]
foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] 1
}
set legalized 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $row_origins [lindex [$inst getLocation] 1]]} {
        set legalized 0
        break
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {!$legalized || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [corners [$inst getBBox]]
    foreach {keepout name} $keepouts {
        if {[overlapping $box $keepout]} {
            if {$intruders < 10} {
                puts "  [$inst getName] in the halo of $name"
            }
            incr intruders
        }
    }
}
foreach row [$block getRows] {
    foreach {keepout name} $keepouts {
        if {[overlapping [corners [$row getBBox]] $keepout]} {
            fail "row [$row getName] enters the halo of $name"
        }
    }
}
if {$intruders > 0} {
    fail "$intruders cells in macro halos"
} elseif {$legalized} {
    pass "no cell in a macro halo"
} else {
    puts "note: cells not legalized yet, halos held to rows only"
}

# The channel beside each column's pins keeps room for the hold buffers of
# its inputs.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
set channels {}
set west [$core xMin]
foreach x [lsort -integer [dict keys $columns]] {
    set stack  [dict get $columns $x]
    set inputs 0
    set low    [$core yMax]
    set high   [$core yMin]
    foreach inst $stack {
        set low  [expr {min($low, [[$inst getBBox] yMin])}]
        set high [expr {max($high, [[$inst getBBox] yMax])}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" \
                    && ![regexp {clk} [$mterm getName]]} {
                incr inputs
            }
        }
    }
    lappend channels [list $west [expr {$x - $halo}] $low $high $inputs]
    set west [expr {[[[lindex $stack 0] getBBox] xMax] + $halo}]
}
set taken [lrepeat [llength $channels] 0.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set k 0
    foreach channel $channels {
        lassign $channel x_low x_high y_low y_high
        if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
            lset taken $k [expr {[lindex $taken $k] + [microns [$box getDX]] * [microns [$box getDY]]}]
        }
        incr k
    }
}
set k 0
foreach channel $channels {
    lassign $channel x_low x_high y_low y_high inputs
    set area    [expr {[microns [expr {$x_high - $x_low}]] * [microns [expr {$y_high - $y_low}]]}]
    set free    [expr {$area - [lindex $taken $k]}]
    set reserve [expr {$hold_buffers * $inputs * $buffer_area}]
    if {$free < $reserve} {
        fail [format "channel %d has %.0f um2 free for %.0f um2 of hold buffers" $k $free $reserve]
    } else {
        pass [format "channel %d: %.0f um2 free, %.0f um2 needed for %d inputs" $k $free $reserve $inputs]
    }
    incr k
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set lane_span [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
        fail "port $name has no pin"
        continue
    }
    foreach box $boxes {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
            fail "port $name has a pin on [[$box getTechLayer] getName]"
        }
    }
    if {$type eq "POWER" || $type eq "GROUND"} {
        continue
    }
    set box  [lindex $boxes 0]
    set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "other"}]
    if {[[$box getTechLayer] getName] ne $pin_layer} {
        fail "port $name is on [[$box getTechLayer] getName], not $pin_layer"
    }
    if {[regexp {^lane_(rd|wr)_(data|valid)\[(\d+)\]$} $name -> direction kind bit]} {
        if {$side ne $target_lane_side} {
            fail "lane port $name is on the $side edge"
        }
        set lane [expr {$kind eq "data" ? $bit / 16 : $bit}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[dict exists $lane_span $lane]} {
            lassign [dict get $lane_span $lane] low high
            dict set lane_span $lane [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
        } else {
            dict set lane_span $lane [list $x $x]
        }
    } elseif {$side ne $target_spine_side} {
        fail "port $name is on the $side edge, not the spine edge"
    }
    if {$name eq "clk" && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > $dbu} {
        fail "clk pin is [microns [expr {([$box xMin] + [$box xMax]) / 2 - $middle}]] um from the centre"
    }
}
for {set lane 1} {$lane < [dict size $lane_span]} {incr lane} {
    if {[lindex [dict get $lane_span [expr {$lane - 1}]] 1] >= [lindex [dict get $lane_span $lane] 0]} {
        fail "lane [expr {$lane - 1}] and lane $lane pins are out of order"
    }
}
pass "[llength [$block getBTerms]] ports on their edges, [dict size $lane_span] lanes in order"

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

set routing_top [$block getMaxRoutingLayer]
if {$routing_top > $top_level || $routing_top <= 0} {
    fail "routing layer limit is level $routing_top, not $target_top_layer"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fail "[$net getName] has a strap on [$layer getName]"
                break
            }
        }
    }
}
pass "routing and supply limited to $target_top_layer"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

proc chain_reaches {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^BUF} [[$cell getMaster] getName]]} {
            set output [[$cell findITerm Y] getNet]
            if {$output ne "NULL"} {
                foreach bterm [$output getBTerms] {
                    if {[$bterm getName] eq $port} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set visited [dict create]
set chains 0
for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    if {$net eq "NULL"} {
        fail "scan_in\[$bit\] drives nothing"
        continue
    }
    set buffer [scan_port_buffer $net]
    if {$buffer ne ""} {
        set net [[$buffer findITerm Y] getNet]
    }
    set clocks [dict create]
    set length 0
    set last ""
    while {![chain_reaches $net "scan_out\[$bit\]"]} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $bit breaks after $length flops ([llength $loads] scan inputs on one net)"
            break
        }
        set last [lindex $loads 0]
        if {[dict exists $visited [$last getName]]} {
            fail "chain $bit meets [$last getName] a second time"
            break
        }
        dict set visited [$last getName] $bit
        dict set clocks [scan_clock_of $last] 1
        incr length
        set net [[$last findITerm QN] getNet]
    }
    if {[dict size $clocks] > 1} {
        fail "chain $bit mixes clocks [dict keys $clocks]"
    }
    if {$last ne "" && [scan_first_stage $last [lindex [dict keys $clocks] 0]]} {
        fail "chain $bit ends on [$last getName], which may be a synchronizer's first stage"
    }
    if {$length > 0} {
        incr chains
        puts [format "  chain %d: %5d flops on %s" $bit $length [dict keys $clocks]]
    }
}
if {$chains != $target_chains} {
    fail "$chains scan chains, not $target_chains"
}
if {[dict size $visited] != $scan_flops} {
    fail "[expr {$scan_flops - [dict size $visited]}] of $scan_flops scan flops are on no chain"
}
pass "$chains chains hold [dict size $visited] of $scan_flops scan flops"

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$failures > 0} {
    puts "Floorplan and scan checks: $failures failed"
    exit 1
}
puts "Floorplan and scan checks: all passed"
