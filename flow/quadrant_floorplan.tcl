# ==========================================================================
# quadrant_floorplan.tcl : quadrant outline, macros, pins, rows and taps
# ==========================================================================

source $::env(SETTINGS)
set out_dir $::env(OUT_DIR)

# --------------------------------------------------------------------------
# Netlist and constraints
# --------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $out_dir/1_synth.v
link_design $::env(DESIGN)

# A constraint that matches nothing, or an endpoint without a constraint,
# stops the flow. Constraints add up within a session, so the shift mode's
# endpoints are checked here before the functional mode is read, and the
# functional mode's in the placement stage, where it is read alone.
proc read_checked_sdc {sdc} {
    tee -quiet -variable messages [list read_sdc $sdc]
    if {[regexp {WARNING|ERROR} $messages]} {
        puts $messages
        error "$sdc names an object that does not exist"
    }
}

# OpenSTA passes no rising edge through a clock gate whose SE pin is held
# at 1, so in shift mode the registers behind the gates would launch nothing
# and a register that they alone feed would read as unconstrained. The
# gates' SE pins are held at 0 for this check, which times both clock arcs.
read_checked_sdc $::env(SDC_SHIFT)
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
}
tee -quiet -variable messages {check_setup -verbose}
puts $messages
if {[regexp {Warning} $messages]} {
    error "unconstrained or unclocked timing endpoints in $::env(SDC_SHIFT)"
}
read_checked_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set banks   [macros_of $block fakeregfile_128x64]
set replays [macros_of $block fakeregfile_32x46]
set bank_master   [[$block findInst [lindex $banks 0]] getMaster]
set replay_master [[$block findInst [lindex $replays 0]] getMaster]
set bank_width    [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height   [expr {double([$bank_master getHeight]) / $dbu}]
set replay_width  [expr {double([$replay_master getWidth]) / $dbu}]
set replay_height [expr {double([$replay_master getHeight]) / $dbu}]
if {[llength $banks] != 2 * $bank_columns || [llength $replays] != 3} {
    error "expected [expr {2 * $bank_columns}] bank and 3 replay SRAMs,\
        found [llength $banks] and [llength $replays]"
}

# The core holds cells and macros at the starting utilization, in the plan's
# aspect ratio. Columns take whole sites and the height whole rows.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area  [expr {($cell_area + $macro_area) / $core_utilization}]
set aspect     [expr {$plan_height / $plan_width}]
set width      [expr {sqrt($core_area / $aspect)}]
set pitch      [expr {floor($width / ($bank_columns + 1) / $site_width) * $site_width}]
set channel    [expr {floor(($pitch - $bank_width) / $site_width) * $site_width}]
set core_width [expr {ceil(($bank_columns * $pitch + $channel + $replay_width) / $site_width) * $site_width}]
set height     [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Rows, M4 tracks and the macro pins meet on a 2.16 um grid in y, counted
# from the die's origin. The array of bank columns has a routing channel
# across its middle and sits between the spine band and the lane band.
set grid        2.16
set array       [expr {2 * $bank_height + $mid_gap}]
set least       [expr {ceil((2 * $band_least + $array) / $row_height) * $row_height}]
if {$height < $least} {
    puts "Core height raised from $height to $least um to fit the SRAM columns"
    set height $least
}
set core_height $height
set spine_band  [expr {round(($core_height - $array) * $spine_share / $grid) * $grid}]
set x0 $die_margin
set y0 $die_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$x1 + $die_margin}] [expr {$y1 + $die_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $::env(TRACKS)

puts [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um (plan %.0f x %.0f), utilization %.1f%%" \
    $core_width $core_height $plan_width $plan_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Column pitch %.3f um, channel %.3f um" $pitch $channel]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

proc place_macro_at {block name x y orientation halo} {
    set dbu  [$block getDbUnitsPerMicron]
    set inst [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# Each bank is one column of two stacked SRAMs, in network order from west
# to east, with its pins facing the channel on its west side.
set column_base [expr {ceil(($y0 + $spine_band) / $grid) * $grid}]
for {set column 0} {$column < $bank_columns} {incr column} {
    set x [expr {$x0 + $column * $pitch + $channel}]
    foreach level {0 1} {
        set name [lindex $banks [expr {2 * $column + $level}]]
        place_macro_at $block $name $x [expr {$column_base + $level * ($bank_height + $mid_gap)}] \
            $macro_orientation $macro_halo
    }
}

# Replay SRAMs stand in a column of their own at the east end, with their
# pins facing the last bank column, so that they block no track of the
# bands, whose horizontal wires carry the networks' outer stages.
set replay_x    [expr {$x0 + $bank_columns * $pitch + $channel}]
set replay_step [expr {floor(($array - [llength $replays] * $replay_height) / ([llength $replays] + 1) / $grid) * $grid}]
set k 0
foreach name $replays {
    set y [expr {$column_base + $replay_step + $k * ($replay_height + $replay_step)}]
    set y [expr {round($y / $grid) * $grid}]
    place_macro_at $block $name $replay_x $y $macro_orientation $macro_halo
    incr k
}

# --------------------------------------------------------------------------
# Channel keep-outs
# --------------------------------------------------------------------------

# Each SRAM input takes a register beside the pins and, after the clock tree,
# a few hold buffers. The channel beside the pins keeps that room free of
# other logic through a partial blockage.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight] / $dbu / $dbu}]

proc input_count {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" \
                && ![regexp {clk} [$mterm getName]]} {
            incr count
        }
    }
    return $count
}

proc keep_room {block name x_low x_high y_low y_high reserve} {
    set area    [expr {($x_high - $x_low) * ($y_high - $y_low)}]
    set density [expr {max(10, floor(100.0 * (1.0 - $reserve / $area)))}]
    create_blockage -region [list $x_low $y_low $x_high $y_high] -max_density $density
    puts [format "Keep-out %-40s %6.1f um2 reserved, max density %3.0f%%" $name $reserve $density]
}

for {set column 0} {$column < $bank_columns} {incr column} {
    set lower [$block findInst [lindex $banks [expr {2 * $column}]]]
    set upper [$block findInst [lindex $banks [expr {2 * $column + 1}]]]
    set inputs [expr {[input_count $lower] + [input_count $upper]}]
    set x_high [expr {double([[$lower getBBox] xMin]) / $dbu - $macro_halo}]
    set x_low  [expr {$column == 0 ? $x0 : $x_high - $channel + 2 * $macro_halo}]
    keep_room $block "column $column" $x_low $x_high $column_base \
        [expr {$column_base + 2 * $bank_height + $mid_gap}] [expr {$hold_buffers * $inputs * $buffer_area}]
}

foreach name $replays {
    set inst    [$block findInst $name]
    set reserve [expr {$hold_buffers * [input_count $inst] * $buffer_area}]
    set x_high  [expr {double([[$inst getBBox] xMin]) / $dbu - $macro_halo}]
    set x_low   [expr {$x_high - 2.0 * $reserve / $replay_height}]
    set y_low   [expr {double([[$inst getBBox] yMin]) / $dbu}]
    keep_room $block $name $x_low $x_high $y_low [expr {$y_low + $replay_height}] $reserve
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Pins stand on M5 tracks that the supply straps leave free, so each pin's
# wire can run straight into the core.
set tracks      [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]
set track_start [expr {double([lindex $tracks 0]) / $dbu}]
set track_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
set strap_pair  [expr {2 * $strap_width + $strap_spacing}]
set used_tracks [dict create]

proc free_track {x} {
    global track_pitch track_start strap_pitch strap_offset strap_pair strap_spacing x0 used_tracks
    set track [expr {round(($x - $track_start) / $track_pitch)}]
    while 1 {
        set position [expr {$track_start + $track * $track_pitch}]
        set phase [expr {fmod($position - $x0 - $strap_offset + $strap_pitch, $strap_pitch)}]
        set clear [expr {$phase > $strap_pair + $strap_spacing && $phase < $strap_pitch - $strap_spacing}]
        if {$clear && ![dict exists $used_tracks $track]} {
            dict set used_tracks $track 1
            return $position
        }
        incr track
    }
}

proc place_edge_pin {name x edge} {
    global pin_layer die_margin y1
    set y [expr {$edge eq "north" ? $y1 + $die_margin : 0.0}]
    place_pin -pin_name $name -layer $pin_layer -location [list [free_track $x] $y] \
        -pin_size {0.024 0.192} -force_to_die_boundary
}

proc bit_of {name} {
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    return $bit
}

# Lanes on the outer edge, each lane's 34 pins in its own eighth
set lane_pins [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^lane_(rd|wr)_(data|valid)\[(\d+)\]$} $name -> direction kind bit]} {
        set lane [expr {$kind eq "data" ? $bit / 16 : $bit}]
        set rank [expr {($direction eq "rd" ? 0 : 20) + ($kind eq "valid" ? 0 : 1 + $bit % 16)}]
        dict lappend lane_pins $lane [list $rank $name]
    }
}
set segment $pitch
foreach lane [lsort -integer [dict keys $lane_pins]] {
    set pins [lsort -integer -index 0 [dict get $lane_pins $lane]]
    set step [expr {$segment / [llength $pins]}]
    set k 0
    foreach pin $pins {
        place_edge_pin [lindex $pin 1] [expr {$x0 + $lane * $segment + ($k + 0.5) * $step}] \
            $lane_side
        incr k
    }
}

# Spine edge: each signal sits at its network position (lane, bank or
# switch), so the wires to the spine run straight. Command and control
# fields, which every position reads, are shared out over the eight
# positions in their port order.
proc position_of {name} {
    set bit [bit_of $name]
    if {[regexp {^(rd|wr)_(to|from)_top\[} $name]} {
        return [expr {$bit / 17}]
    }
    if {[regexp {^tag_bank\[} $name]} {
        return [expr {$bit / 5}]
    }
    if {[regexp {^(tag_valid|set_bank_active|row_collision|scan_in|scan_out)\[} $name]} {
        return $bit
    }
    if {[regexp {^set_(lane|bank)\[} $name -> side]} {
        set stage  [expr {$bit / 4}]
        set switch [expr {$bit % 4}]
        set span   [expr {1 << ($side eq "lane" ? $stage : 2 - $stage)}]
        return [expr {($switch / $span) * 2 * $span + $switch % $span}]
    }
    return -1
}

set group_rank {tag_bank 1 tag_valid 1 set_lane 2 set_bank 2 set_bank_active 2 scan_in 3 scan_out 3
    rd_to_top 4 rd_from_top 5 wr_to_top 6 wr_from_top 7 row_collision 8}
set spine_pins [dict create]
set control {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND" || $name eq "clk" || [regexp {^lane_} $name]} {
        continue
    }
    set position [position_of $name]
    if {$position < 0} {
        lappend control $name
    } else {
        regexp {^([a-z_]+)} $name -> bus
        dict lappend spine_pins $position [list [dict get $group_rank $bus] [bit_of $name] $name]
    }
}
set control [lsort -dictionary $control]
set share   [expr {int(ceil([llength $control] / 8.0))}]
for {set position 0} {$position < 8} {incr position} {
    set pins {}
    foreach name [lrange $control [expr {$position * $share}] [expr {($position + 1) * $share - 1}]] {
        lappend pins [list 0 0 $name]
    }
    lappend pins {*}[lsort -integer -index 1 [lsort -integer -index 0 [dict get $spine_pins $position]]]
    set step [expr {$segment / [llength $pins]}]
    set k 0
    foreach pin $pins {
        place_edge_pin [lindex $pin 2] [expr {$x0 + $position * $segment + ($k + 0.5) * $step}] $spine_side
        incr k
    }
}

# The clock enters at the centre of the spine edge, where the top's
# symmetric split ends.
place_edge_pin clk [expr {$x0 + $core_width / 2}] $spine_side

# --------------------------------------------------------------------------
# Routing layers, rows and taps
# --------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

tapcell -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Every row segment beside a macro must carry a tap, however short it is.
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [$box xMin]
    }
}
set untapped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        puts "Row [$row getName] has no tap"
        incr untapped
    }
}
if {$untapped > 0} {
    error "$untapped rows without a tap"
}
puts "Rows [llength [$block getRows]], taps [llength [concat {*}[dict values $taps]]]"

write_db $out_dir/2_floorplan.odb
