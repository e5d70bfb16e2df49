# ============================================================================
# top_floorplan.tcl : jerboa_ilv die, quadrants, SRAMs and pins
# ============================================================================

set out_dir $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(QUADRANT_LEF)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(QUADRANT_LIB)] {
  read_liberty $lib
}
read_verilog $out_dir/1_synth.v
link_design $::env(DESIGN)

# A constraint that matches nothing stops the flow. Shift mode is read first,
# so that the functional mode stays in force for the endpoint check.
foreach sdc [list $::env(SDC_SHIFT) $::env(SDC_FUNC)] {
  tee -quiet -variable messages [list read_sdc $sdc]
  if {[regexp {WARNING|ERROR} $messages]} {
    puts $messages
    error "$sdc names an object that does not exist"
  }
}

tee -quiet -variable messages {check_setup -verbose}
puts $messages
if {[regexp {Warning} $messages]} {
  error "unconstrained or unclocked timing endpoints"
}

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set quadrant [$db findMaster ilv_quadrant]
set table    [$db findMaster fakeram7_256x32]
set replay   [$db findMaster fakeregfile_32x46]
set quad_w   [um [$quadrant getWidth]]
set quad_h   [um [$quadrant getHeight]]
set table_w  [um [$table getWidth]]
set table_h  [um [$table getHeight]]
set replay_h [um [$replay getHeight]]

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_h  [um [$site getHeight]]
set site_w [um [$site getWidth]]

# A quadrant's pins stand on its own M5 tracks, so its x origin stays on the
# M5 pitch in both orientations. Its y origin stays on the row grid.
set m5_pitch [um [[$tech findLayer M5] getPitch]]

# Port buffer strips, and the channel between the quadrants of a row
set west_strip  [snap_up 6.0 $m5_pitch]
set south_strip [snap_up 4.0 $row_h]
set row_channel 6.0

# The LDPC table stands upright at the west end of the spine, with 9 um above
# and below it for its halo and rows of spine logic. With 3 um, the global
# route of the spine overflowed its horizontal layers near the middle
# stage and spilled onto M6 over the quadrants (24,388 overflowing edges
# after two rip-up rounds), so the spine was made 12 um taller.
set spine_margin 9.0
set spine_h [snap_up [expr {$table_h + 2 * $spine_margin}] $row_h]

set quad_x_west  $west_strip
# The eastern pair stands a whole number of the quadrant's 2.16 um strap
# pitch from the western pair, so that one M5 strap phase in the spine
# leaves the tracks in front of every quadrant's spine-edge pins free. The
# channel between a row's quadrants holds a pair of the top's M8 straps
# between the quadrants' own M8 grids: at 4.4 um pdngen could not fit one
# (PDN-0179).
set strap_pitch  2.16
set quad_x_east  [expr {$quad_x_west + [snap_up [expr {$quad_w + $row_channel}] $strap_pitch]}]
set quad_y_south $south_strip
set spine_y0     [expr {$quad_y_south + $quad_h}]
set quad_y_north [snap_up [expr {$spine_y0 + $spine_h}] $row_h]
set spine_y1     $quad_y_north
set spine_yc     [expr {($spine_y0 + $spine_y1) / 2}]

set die_w [snap_up [expr {$quad_x_east + $quad_w + $west_strip}] $site_w]
set die_h [snap_up [expr {$quad_y_north + $quad_h + $south_strip}] $row_h]

# Rows stop one row short of the die edge, so that the outer rails keep their
# vias inside the die.
set core_x [expr {4 * $site_w}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x $row_h [expr {$die_w - $core_x}] [expr {$die_h - $row_h}]]
source $::env(TRACKS)

# ----------------------------------------------------------------------------
# Quadrants
# ----------------------------------------------------------------------------

# The southern pair is mirrored about the spine, so that both rows face it
# with their spine-edge pins. place_macro puts the pins on the top's tracks.
place_macro -macro_name u_quad_nw -location [list $quad_x_west $quad_y_north] -orientation R0
place_macro -macro_name u_quad_ne -location [list $quad_x_east $quad_y_north] -orientation R0
place_macro -macro_name u_quad_sw -location [list $quad_x_west $quad_y_south] -orientation MX
place_macro -macro_name u_quad_se -location [list $quad_x_east $quad_y_south] -orientation MX

# ----------------------------------------------------------------------------
# Spine SRAMs
# ----------------------------------------------------------------------------

proc insts_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# West end of the spine: the LDPC table with its pins facing east, a logic
# channel, then the two replay SRAMs of the switch-setting unit with their
# pins facing west into the same channel. The channel holds the registers
# beside the SRAM pins and their hold buffers. The replay pair leaves a gap on
# the spine's centre line for the clock trunk.
set sram_channel 10.0
set replay_gap   2.16
set table_x      $west_strip
set replay_x     [expr {$table_x + $table_w + $sram_channel}]

foreach name [insts_of fakeram7_256x32] {
  place_macro -macro_name $name -location [list $table_x [expr {$spine_yc - $table_h / 2}]] \
    -orientation MY
}
set replay_y [expr {$spine_yc + $replay_gap / 2}]
foreach name [insts_of fakeregfile_32x46] {
  place_macro -macro_name $name -location [list $replay_x $replay_y] -orientation R0
  set replay_y [expr {$replay_y - $replay_gap - $replay_h}]
}

# ----------------------------------------------------------------------------
# Macro check
# ----------------------------------------------------------------------------

# Every macro is fixed inside the die, overlaps no other macro, and each
# quadrant has the orientation of its row.
set die    [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults 0
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    puts "Macro $name is not fixed"
    incr faults
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "Macro $name lies outside the die"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Macro $name overlaps [$other getName]"
      incr faults
    }
  }
}
foreach {name orientation} {u_quad_nw R0 u_quad_ne R0 u_quad_sw MX u_quad_se MX} {
  if {[[$block findInst $name] getOrient] ne $orientation} {
    puts "Quadrant $name is not in $orientation"
    incr faults
  }
}
if {$faults > 0} {
  error "$faults macro placement faults"
}

# ----------------------------------------------------------------------------
# Outline report
# ----------------------------------------------------------------------------

proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [inst_box u_quad_sw] sw_x0 sw_y0 sw_x1 sw_y1
lassign [inst_box u_quad_se] se_x0 se_y0 se_x1 se_y1
lassign [inst_box u_quad_nw] nw_x0 nw_y0 nw_x1 nw_y1
lassign [inst_box u_quad_ne] ne_x0 ne_y0 ne_x1 ne_y1

set report [open $out_dir/2_floorplan_outline.txt w]
foreach {item value} [list \
    "quadrant width"      $quad_w \
    "quadrant height"     $quad_h \
    "die width"           $die_w \
    "die height"          $die_h \
    "west strip"          $nw_x0 \
    "east strip"          [expr {$die_w - $ne_x1}] \
    "north strip"         [expr {$die_h - $nw_y1}] \
    "south strip"         $sw_y0 \
    "north row channel"   [expr {$ne_x0 - $nw_x1}] \
    "south row channel"   [expr {$se_x0 - $sw_x1}] \
    "spine height"        [expr {$nw_y0 - $sw_y1}] \
    "SRAM channel"        $sram_channel] {
  puts $report [format "%-20s %9.3f um" $item $value]
}
close $report
puts [exec cat $out_dir/2_floorplan_outline.txt]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

suppress_message PPL 70

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_column {names layer x y step} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# Each lane port stands straight above or below the quadrant pin that it
# feeds, so its wire crosses the strip on one M5 track.
foreach bterm [$block getBTerms] {
  if {![string match lane_* [$bterm getName]]} {
    continue
  }
  set quad_iterm ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $quadrant} {
      set quad_iterm $iterm
    }
  }
  if {$quad_iterm eq ""} {
    error "lane port [$bterm getName] reaches no quadrant pin"
  }
  set box [$quad_iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[[$quad_iterm getInst] getOrient] eq "R0" ? $die_h : 0}]
  place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -force_to_die_boundary
}

# West edge of the spine on M4: the main clock and reset on the centre line,
# where the clock trunk starts, the command and scan ports above them and the
# register port below.
set step [expr {3 * [um [[$tech findLayer M4] getPitch]]}]
place_column {clk rst_n} M4 0 $spine_yc [expr {-$step}]
place_column [concat [port_names cmd_*] [port_names scan_*]] M4 0 \
  [expr {$spine_yc + 2 * $step}] $step
set register_ports [lsearch -all -inline -not -regexp [port_names reg_*] {^reg_(clk|rst_n)$}]
place_column [concat {reg_clk reg_rst_n} $register_ports] M4 0 \
  [expr {$spine_yc - 3 * $step}] [expr {-$step}]

# The soft-bit bus runs on M6 over the spine-side bands of the quadrants,
# the valid bit and the lower half of the word above the spine and the upper
# half below it. It leaves the east edge at the heights at which it entered.
set step [expr {2 * [um [[$tech findLayer M6] getPitch]]}]
foreach {side x} [list in 0 out $die_w] {
  set north [list softbit_${side}_valid]
  set south {}
  for {set bit 0} {$bit < 512} {incr bit} {
    if {$bit < 256} {
      lappend north softbit_${side}_data\[$bit\]
    } else {
      lappend south softbit_${side}_data\[$bit\]
    }
  }
  place_column $north M6 $x [expr {$spine_y1 + $step}] $step
  place_column $south M6 $x [expr {$spine_y0 - $step}] [expr {-$step}]
}

# ----------------------------------------------------------------------------
# Routing layers, rows and taps
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 1.08 -halo_width_y 0.54

write_db $out_dir/2_floorplan.odb
