# ============================================================================
# top_place.tcl : jerboa_ilv placement, scan chains and repair
# ============================================================================

set out_dir $::env(OUT_DIR)
set step    $::env(PLACE_STEP)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(QUADRANT_LIB)] {
  read_liberty $lib
}
if {$step eq "global"} {
  read_db $out_dir/2_pdn.odb
} else {
  read_db $out_dir/3_3_place_gp.odb
}
read_sdc $::env(SDC_FUNC)
source $::env(SET_RC)

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]

# Centre of the cells of each spine unit, to see that each sits where the
# floorplan intends
proc report_units {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set units {u_command u_register u_switch u_middle u_softbit_west u_softbit_east}
  set report [open $file w]
  foreach unit $units {
    set count 0
    set x 0.0
    set y 0.0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "^$unit\[./\]" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count > 0} {
      puts $report [format "%-16s %6d cells, centre %7.1f %7.1f um" $unit $count \
        [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
    }
  }
  close $report
  puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

if {$step eq "global"} {
  source flow/scan_stitch.tcl
  puts "Scan flops swapped: [scan_swap_flops scan_en]"

  # --------------------------------------------------------------------------
  # Soft-bit station fences
  # --------------------------------------------------------------------------

  # The stations stand in the spine near a quarter and three quarters of the
  # width, just outside the column of the quadrant clock pin, on the side away
  # from the die centre. Each fence has a box above and one below a band along
  # the spine's centre line. The band and the columns are left to the clock
  # trunk and its split. They are not placement blockages, because the placer
  # counts every blockage into the fixed area of each fence (GPL-0301). The
  # fences are made after the flop swap, which rebuilds the flops as new
  # instances.
  set dbu      [$block getDbUnitsPerMicron]
  set gap      [expr {round(1.08 * $dbu)}]
  set spine_y0 [expr {[[[$block findInst u_quad_sw] getBBox] yMax] + $gap}]
  set spine_y1 [expr {[[[$block findInst u_quad_nw] getBBox] yMin] - $gap}]
  set band_y0  [expr {($spine_y0 + $spine_y1) / 2 - $gap}]
  set band_y1  [expr {($spine_y0 + $spine_y1) / 2 + $gap}]
  set height   [expr {double($spine_y1 - $spine_y0 - ($band_y1 - $band_y0)) / $dbu}]
  set clock_x  {}
  foreach name {u_quad_nw u_quad_ne} {
    set box [[[$block findInst $name] findITerm clk] getBBox]
    lappend clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }

  foreach {unit side} {u_softbit_west west u_softbit_east east} {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
      if {[string first $unit/ [$inst getName]] == 0} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
    if {[llength $members] == 0} {
      error "no cells found in $unit"
    }
    set width [expr {round($area / 0.5 / $height * $dbu)}]
    if {$side eq "west"} {
      set x_high [expr {[lindex $clock_x 0] - 2 * $gap}]
      set x_low  [expr {$x_high - $width}]
    } else {
      set x_low  [expr {[lindex $clock_x 1] + 2 * $gap}]
      set x_high [expr {$x_low + $width}]
    }
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x_low $spine_y0 $x_high $band_y0
    odb::dbBox_create $region $x_low $band_y1 $x_high $spine_y1
    set group [odb::dbGroup_create $region $unit]
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "Fence %-16s %5d cells, %6.1f um2, x %.1f to %.1f um" $unit \
      [llength $members] $area [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}]]
  }

  # --------------------------------------------------------------------------
  # Port buffers and tie cells
  # --------------------------------------------------------------------------

  # Every switching port gets a buffer in its strip
  buffer_ports

  foreach tie [list $::env(TIELO_CELL) $::env(TIEHI_CELL)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
  }

  # --------------------------------------------------------------------------
  # Global placement and scan chains
  # --------------------------------------------------------------------------

  global_placement -timing_driven -routability_driven -density 0.60 \
    -pad_left 1 -pad_right 1
  estimate_parasitics -placement

  # Chains 32 to 39 belong to the top. The stitcher keeps clk and reg_clk
  # flops in separate chains.
  scan_stitch_chains scan_in scan_out 32 8 $out_dir/3_scan_chains.txt

  tee -quiet -variable messages {check_setup -verbose}
  puts $messages
  if {[regexp {Warning} $messages]} {
    error "unconstrained or unclocked timing endpoints"
  }

  report_units $out_dir/3_3_place_gp_units.txt
  report_worst_slack -max -digits 1
  report_tns -digits 1
  write_db $out_dir/3_3_place_gp.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The scan enable is set free for repair, which then buffers its net, and
# later hold repair sees the shift paths. The functional mode holds it low by
# case analysis. Global placement keeps the case analysis, because with the
# enable free its timing-driven buffering stopped on a scan input's net
# (RSZ-2008).
#
# The command unit's pass parameters fan out to all four quadrants across
# the spine, 160 um and more, and their routes detour round the spine's
# crowded layers. Repaired to the placement estimate alone, they reached
# 429 ps of slew at SS against 320 once routed, so the repair keeps a margin.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# No cell padding here: with the fences, padding crashes the detailed placer
# (signal 11 in its group placement).
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Supply check
# ----------------------------------------------------------------------------

# Buffers added by repair join the supply nets here, and every instance's
# supply pins must then be on their nets.
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/3_place_$net.rpt
}

write_db $out_dir/3_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_units $out_dir/3_place_units.txt

set report $out_dir/3_place_timing.rpt
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_design_area}
tee -append -file $report {report_checks -path_delay max -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1}
tee -append -file $report {report_checks -path_delay min -group_path_count 3 \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Congestion estimate from a global route that is not kept
tee -file $out_dir/3_place_congestion.rpt {global_route -allow_congestion -verbose \
  -congestion_report_file $out_dir/3_place_congestion_markers.rpt}

# ----------------------------------------------------------------------------
# Static drop estimate
# ----------------------------------------------------------------------------

# A first estimate at 0.7 V from the bumps of the sign-off configuration.
# Each quadrant draws its planned 58.6 mW (Jerboa-ILV specification, section
# 12.3), each SRAM its macro power, the top's cells their default activity.
# The platform gives M8 and M9 no resistance, so they take the sign-off value.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ilv_quadrant      { set_pdnsim_inst_power -inst [$inst getName] -power 0.0586 }
    fakeram7_256x32   { set_pdnsim_inst_power -inst [$inst getName] -power 0.0015 }
    fakeregfile_32x46 { set_pdnsim_inst_power -inst [$inst getName] -power 0.0010 }
  }
}

set sources [open $out_dir/power_sources.toml]
set net ""
foreach line [split [read $sources] \n] {
  if {[regexp {^sources\.(\w+)} $line -> found]} {
    set net $found
    set vsrc($net) [open $out_dir/3_place_$net.vsrc w]
  } elseif {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    puts $vsrc($net) "$x, $y, 1.6, [expr {$net eq "VDD" ? 0.7 : 0.0}]"
  }
}
close $sources
close $vsrc(VDD)
close $vsrc(VSS)
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
tee -file $out_dir/3_place_drop.rpt \
  [list analyze_power_grid -net VDD -vsrc $out_dir/3_place_VDD.vsrc]
tee -append -file $out_dir/3_place_drop.rpt \
  [list analyze_power_grid -net VSS -vsrc $out_dir/3_place_VSS.vsrc]

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

set ::env(QT_QPA_PLATFORM) offscreen
set cells_only {-display_option {Layers/* false} -display_option {Instances/Physical/* false}}
save_image -width 1600 {*}$cells_only $out_dir/3_place.png
