# ============================================================================
# top_pdn.tcl : jerboa_ilv power grid and bump sources
# ============================================================================

set out_dir $::env(OUT_DIR)

read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# Rails and M5 to M7 straps serve the spine and the strips. pdngen keeps the
# M6 and M7 straps off the quadrants, which have their own grid, so those
# layers stay free there for the spine crossings and the soft-bit bus. M8 and
# M9 cover the whole die and carry no signal. The M5 straps take the
# quadrant's pitch and phase: the switch's 6 um line SRAMs, fed by two strap
# pairs at the former 2.7 um pitch, read 2.2% of drop, and the quadrant's
# pins find their tracks free in the spine.
set core_x      [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set quad_x      [ord::dbu_to_microns [[[$block findInst u_quad_nw] getBBox] xMin]]
set strap_pitch 2.16
set m5_offset   [expr {fmod($quad_x + $strap_pitch - $core_x, $strap_pitch)}]
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4 -offset 2.0

# M9 straps alternate between VDD and VSS every tenth of the bump pitch, so
# that every bump lands on the straps of its own net. At 3.0 um they leave
# the 1.0 um that the kit asks between wide wires. The pattern stands 1 um
# west of the bump centres, so that the west strip has a VDD strap over it
# and the VSS strap beside it overlaps its edge.
set bump_pitch 40.0
set m9_width   3.0
set m9_step    [expr {$bump_pitch / 10}]
set m9_shift   -1.0
set m9_offset  [expr {fmod($bump_pitch / 2 + $m9_shift - $core_x + 2 * $m9_step, 2 * $m9_step)}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_step - $m9_width}] \
  -pitch [expr {2 * $m9_step}] -offset $m9_offset

# Via spacing: V6 arrays need a 0.078 um cut pitch and V8 arrays 0.114 um,
# or the default arrays break the kit's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Quadrants and SRAMs
# ----------------------------------------------------------------------------

# The drop analysis draws a block's current at the centre of each of its pin
# shapes, so the quadrant's whole current enters the top at the middle of its
# M5 straps. Over the quadrants M8 therefore belongs to this grid and is set
# from the pins' midline, with a narrow VSS and VDD strap 0.26 um either side
# of it: the 0.12 um strap between a pin's middle and its nearest stack, and
# not M8 or M9, made most of the drop. Below 0.5 um the two straps need only
# the minimum spacing. Each stack keeps to four cut rows, so that its M6 pads
# still take about a seventh of the M6 tracks above the quadrants, and it
# passes V6, hence the same cut pitch.
set quadrant  [[ord::get_db] findMaster ilv_quadrant]
set pin_low   [$quadrant getHeight]
set pin_high  0
foreach mpin [[$quadrant findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    set pin_low  [expr {min($pin_low, [$box yMin])}]
    set pin_high [expr {max($pin_high, [$box yMax])}]
  }
}
set pin_mid   [ord::dbu_to_microns [expr {($pin_low + $pin_high) / 2}]]
set m8_width  0.48
set m8_step   0.26
set m8_pitch  5.4
define_pdn_grid -name quadrants -macro -cells ilv_quadrant -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid quadrants -layer M8 -width $m8_width \
  -spacing [expr {2 * $m8_step - $m8_width}] -pitch $m8_pitch -starts_with GROUND \
  -offset [expr {fmod($pin_mid - $m8_step, $m8_pitch)}]

# Three more VSS straps near the midline give each VSS pin two further stacks
# at 1.02 and 1.24 um from its middle and a third at 1.78 um. The analysis
# netlist of this grid (write_pg_spice) put about 8.6 ohm between each VSS
# pin's middle and M8: 1.5 ohm of M5 to the stack and 7 ohm in its three
# cut levels, which with 64 VSS pins and 64 mW a quadrant is most of the
# top's VSS drop. With the three straps the flow's estimate on the grid alone
# (quadrants at 64.31 mW each) fell from 12.8 to 9.9 mV at u_quad_sw and VDD
# kept its 10.4 mV. The straps are VSS only: one next to the VDD strap of the
# pair, 0.28 um away, made pdngen shrink every VDD stack of the grid to fewer
# rows, and a VDD strap below the pair would meet a VSS piece of the west
# strip at the quadrant's edge. Offsets are to the strap's centre. The three
# take twelve more M6 tracks near each quadrant's middle.
foreach dy {-1.02 -1.78 1.24} {
  add_pdn_stripe -grid quadrants -layer M8 -width $m8_width -nets VSS -pitch $m8_pitch \
    -number_of_straps 1 -offset [expr {$pin_mid + $dy}]
}
add_pdn_connect -grid quadrants -layers {M5 M8} -max_rows 4 -cut_pitch 0.078
add_pdn_connect -grid quadrants -layers {M8 M9} -cut_pitch 0.114

# The SRAM supply pins are M4 stripes, crossed by the spine's M5 straps. M6
# straps at the M5 pitch over each SRAM take its current up from the M5
# straps. With only the spine's M6 at 5.4 um, each 32x46 (7.2 mW with its
# clock pin) read 11.7 mV of VSS drop, against about 5 mV for the cells
# beside it.
define_pdn_grid -name srams -macro -cells {fakeram7_256x32 fakeregfile_32x46} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

# The quadrants cut the strip's M8 short of the VSS strap over the strip's
# edge, so that the strip's cells found VSS only through its M7 and read
# 11.9 mV of drop. Each VSS piece of M8 in the west strip is drawn on to the
# quadrant's edge and joined to that strap with the via of the strip's outer
# VSS strap.
set quad_x   [[[$block findInst u_quad_sw] getBBox] xMin]
set vss      [$block findNet VSS]
set m8       [[ord::get_db_tech] findLayer M8]
set pieces   {}
set edge_via {}
foreach wire [$vss getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8" && [$box xMax] < $quad_x} {
        set edge_via $via
      }
    } elseif {[$box getTechLayer] eq $m8 && [$box xMax] < $quad_x} {
      lappend pieces [list $wire [$box xMax] [$box yMin] [$box yMax]]
    } elseif {[[$box getTechLayer] getName] eq "M9" && [$box xMin] < $quad_x && [$box xMax] > $quad_x} {
      set edge_strap_x [$box xMin]
    }
  }
}
if {$edge_via eq "" || ![info exists edge_strap_x] || [llength $pieces] == 0} {
  error "west strip: no VSS strap, via or M8 piece found at the strip's edge"
}
set via_x [expr {($edge_strap_x + $quad_x) / 2}]
foreach piece $pieces {
  lassign $piece wire x1 y0 y1
  odb::dbSBox_create $wire $m8 $x1 $y0 $quad_x $y1 STRIPE
  odb::dbSBox_create $wire $edge_via $via_x [expr {($y0 + $y1) / 2}] STRIPE
}
puts "west strip: [llength $pieces] VSS pieces of M8 joined to the strap at [ord::dbu_to_microns $edge_strap_x] um"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every instance's supply pins are on their nets, and each net reaches every
# rail, SRAM pin and quadrant pin.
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
  check_power_grid -net $net -error_file $out_dir/2_pdn_$net.rpt
}

# ----------------------------------------------------------------------------
# Bump sources
# ----------------------------------------------------------------------------

# Power enters at the chip's bumps over the cluster, VDD and VSS each on a
# 40 um pitch and offset from each other by half of it. A bump is taken as a
# pad of half the pitch that lands on every M9 strap of its net beneath it,
# so its feed points are where those straps cross the pad, at 4 um steps.
set die   [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]
set pad   [expr {$bump_pitch / 2}]

set sources [open $out_dir/power_sources.toml w]
puts $sources "# Bumps over jerboa_ilv: VDD and VSS each on a $bump_pitch um pitch, pads of"
puts $sources "# $pad um, fed where the M9 straps of the net cross the pad (layer, x, y in um)."
puts $sources "\[power\]"
foreach {net start} [list VDD [expr {$bump_pitch / 2}] VSS $bump_pitch] {
  set points {}
  set bumps 0
  for {set y $start} {$y < $die_h} {set y [expr {$y + $bump_pitch}]} {
    for {set x $start} {$x < $die_w} {set x [expr {$x + $bump_pitch}]} {
      incr bumps
      foreach dx {-2 0 2} {
        foreach dy {-2 -1 0 1 2} {
          set px [expr {$x + $m9_shift + $dx * $m9_step}]
          set py [expr {$y + $dy * $m9_step}]
          if {$px > 0 && $px < $die_w && $py > 0 && $py < $die_h} {
            lappend points [format {["M9", %.3f, %.3f]} $px $py]
          }
        }
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "$net bumps: $bumps, feed points: [llength $points]"
}
close $sources

write_db $out_dir/2_pdn.odb
