# ==========================================================================
# scan_stitch.tcl : scan flop swap and chain stitching by location
# ==========================================================================

# --------------------------------------------------------------------------
# Flop swap
# --------------------------------------------------------------------------

# SDFHxN is DFFHQNxN with a scan mux ahead of D, so with SE low it has the
# same function. Flops with an asynchronous reset have no scan twin and stay
# as they are, the reset synchronizers among them. The top's port stages of
# the quadrant chains stay plain flops too, because they are shift stages of
# those chains and must not join the top's own. Synthesis names them after
# the nets they drive (scan_port_in[k]_reg and scan_out[k]_reg), which the
# pattern below matches. The instance is rebuilt under its own name, because
# odb swaps only masters with equal pins.
set scan_port_stage {^(scan_port_in|scan_out)\\?\[[0-9]+\\?\]_reg$}

proc scan_swap_flops {enable_port} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set bterm  [$block findBTerm $enable_port]
    set enable [$bterm getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block $enable_port]
        $bterm connect $enable
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set old [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $old -> edge size flavour]} {
            continue
        }
        set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} {
            continue
        }

        set name [$inst getName]
        if {[regexp $::scan_port_stage $name]} {
            continue
        }

        set place  [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set pins   {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }

        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $name]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $inst setOrient $orient
            $inst setLocation {*}$place
            $inst setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

# --------------------------------------------------------------------------
# Flop queries
# --------------------------------------------------------------------------

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# Clock port of a flop, traced back through buffers, inverters and clock
# gates
proc scan_clock_of {inst} {
    # Macros and hardened blocks count as sequential but have no CLK pin
    set clk_pin [$inst findITerm CLK]
    if {$clk_pin eq "NULL"} {
        return ""
    }
    set net [$clk_pin getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell  [$driver getInst]
        set input [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$cell findITerm $input]
        if {$iterm eq "NULL"} {
            break
        }
        set net [$iterm getNet]
    }
    return ""
}

# A flop whose data comes, within three gates, from an input port or from a
# flop of another clock may be the first stage of a synchronizer. A chain
# must not end there, because the scan output would then read a stage that
# can go metastable.
proc scan_first_stage {inst clock} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return 1
                }
            }
            set driver [scan_driver $net]
            if {$driver eq ""} {
                continue
            }
            set cell [$driver getInst]
            if {[[$cell getMaster] isSequential]} {
                if {[scan_clock_of $cell] ne $clock} {
                    return 1
                }
                continue
            }
            foreach iterm [$cell getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

# Snake order over bands of the given height, going north when up is 1
proc scan_snake {flops up band} {
    set keyed {}
    foreach flop $flops {
        lassign $flop name x y
        set row [expr {int(floor($y / $band))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$up ? $row : -$row}] $along $name $x $y]
    }
    set ordered {}
    foreach entry [lsort -real -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lrange $entry 2 4]
    }
    return $ordered
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

# Port buffering runs before the chains exist, so a chain's ports get their
# buffer here when they have none: the scan input a new one, the scan output
# the one that drove its tied-off value.
proc scan_new_buffer {block name master input output} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $buffer
}

proc scan_port_buffer {net} {
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        if {[regexp {^BUF} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "A"} {
            return [$load getInst]
        }
    }
    return ""
}

proc scan_chain_input {block port master near} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan port $port does not exist"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    set buffer [scan_port_buffer $net]
    if {$buffer ne ""} {
        return [[$buffer findITerm Y] getNet]
    }
    set output [odb::dbNet_create $block "${port}_scan_buffered"]
    set buffer [scan_new_buffer $block "${port}_scan_buffer" $master $net $output]
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
    return $output
}

proc scan_chain_output {block port master last} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan port $port does not exist"
    }
    set chain [scan_output_net $last]
    set net   [$bterm getNet]
    if {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] \
                && [llength [$net getITerms]] == 1} {
            set input [[$driver getInst] findITerm A]
            set old [$input getNet]
            $input connect $chain
            if {$old ne "NULL"} {
                scan_remove_dead $old
            }
            return
        }
        $bterm disconnect
        scan_remove_dead $net
    }
    set net [odb::dbNet_create $block "${port}_scan_buffered"]
    $bterm connect $net
    set buffer [scan_new_buffer $block "${port}_scan_buffer" $master $chain $net]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Remove the cells that drove a scan output before stitching (a tie cell,
# sometimes behind buffers) once they drive nothing.
proc scan_remove_dead {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            return
        }
        set driver [scan_driver $net]
        odb::dbNet_destroy $net
        if {$driver eq ""} {
            return
        }
        set cell [$driver getInst]
        if {![regexp {^(TIE|BUF)} [[$cell getMaster] getName]]} {
            return
        }
        set input [$cell findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $cell
    }
}

# Chain k of COUNT runs from port SCAN_IN[FIRST+k] to SCAN_OUT[FIRST+k],
# and REPORT lists its flops in order. Only the block's own flops are
# stitched, because a hardened block keeps its chains behind its scan pins.
# Chains stay within one clock each. The clocks share the chains by their
# number of flops, every clock getting at least one. Within a clock, the
# flops are cut by x into equal slices, chain k taking the k-th slice from
# the west, and each slice is run north along its west half and back south
# along its east half, so that both chain ends lie at the south edge.
proc scan_stitch_chains {scan_in scan_out first count report {buffer BUFx2_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} {
            continue
        }
        set clock [scan_clock_of $inst]
        if {$clock eq ""} {
            error "scan flop [$inst getName] has no clock port"
        }
        set box [$inst getBBox]
        dict lappend domains $clock [list [$inst getName] \
            [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
            [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
    set clocks [lsort [dict keys $domains]]
    if {[llength $clocks] > $count} {
        error "[llength $clocks] clocks need more than $count chains"
    }

    set total   0
    set largest [lindex $clocks 0]
    foreach clock $clocks {
        set size [llength [dict get $domains $clock]]
        incr total $size
        if {$size > [llength [dict get $domains $largest]]} {
            set largest $clock
        }
    }
    set shares [dict create]
    set given  0
    foreach clock $clocks {
        set share [expr {max(1, int(round(double($count) * [llength [dict get $domains $clock]] / $total)))}]
        dict set shares $clock $share
        incr given $share
    }
    dict incr shares $largest [expr {$count - $given}]

    set file  [open $report w]
    set chain 0
    foreach clock $clocks {
        set flops [lsort -real -index 1 [dict get $domains $clock]]
        set share [dict get $shares $clock]
        set size  [llength $flops]
        for {set slice 0} {$slice < $share} {incr slice} {
            set part [lrange $flops [expr {$slice * $size / $share}] [expr {($slice + 1) * $size / $share - 1}]]
            set half [expr {[llength $part] / 2}]
            set order [concat \
                [scan_snake [lrange $part 0 [expr {$half - 1}]] 1 2.16] \
                [scan_snake [lrange $part $half end] 0 2.16]]

            set insts {}
            foreach flop $order {
                lappend insts [$block findInst [lindex $flop 0]]
            }
            for {set k [expr {[llength $insts] - 1}]} {$k > 0} {incr k -1} {
                if {![scan_first_stage [lindex $insts $k] $clock]} {
                    break
                }
            }
            set last [expr {[llength $insts] - 1}]
            if {$k != $last} {
                set moved [lindex $insts $k]
                set insts [lreplace $insts $k $k]
                lappend insts $moved
            }

            set bit [expr {$first + $chain}]
            set net [scan_chain_input $block "$scan_in\[$bit\]" $buffer [lindex $insts 0]]
            foreach inst $insts {
                [$inst findITerm SI] connect $net
                set net [scan_output_net $inst]
            }
            scan_chain_output $block "$scan_out\[$bit\]" $buffer [lindex $insts end]

            puts $file "chain $bit $scan_in\[$bit\] $scan_out\[$bit\] clock $clock length [llength $insts]"
            foreach inst $insts {
                puts $file "  [$inst getName]"
            }
            puts [format "Scan chain %2d: %-6s %5d flops" $bit $clock [llength $insts]]
            incr chain
        }
    }
    close $file
}
