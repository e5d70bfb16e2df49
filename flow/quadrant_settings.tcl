# ==========================================================================
# quadrant_settings.tcl : quadrant floorplan, grid and placement settings
# ==========================================================================

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

set core_utilization  0.53
set plan_width        136.0
set plan_height       114.0
set die_margin        1.08
set macro_orientation R0
set macro_halo        1.08
set mid_gap           8.64
set band_least        6.48
set spine_share       0.5
set bank_columns      8
set hold_buffers      5
set lane_side         north
set spine_side        south
set pin_layer         M5
set tap_distance      25

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set signal_layers     {M2 M5}
set clock_layers      {M4 M5}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set rail_layers       {M1 M2}
set strap_layer       M5
set strap_width       0.12
set strap_spacing     0.072
# Half the first pitch: sign-off read 1.12% of drop at the 6 um replay and
# settings SRAMs, which draw a bank's power between two strap pairs; a third
# pair across each of them shortens their M4 stripes and doubles the cuts.
set strap_pitch       2.16
set strap_offset      1.08
set supply_pin_layer  M5

# --------------------------------------------------------------------------
# Placement and scan
# --------------------------------------------------------------------------

set place_density     0.60
set cell_padding      1
set scan_chains       8
