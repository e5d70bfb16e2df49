# ==========================================================================
# ilv_quadrant_func.sdc : quadrant constraints, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: shift disabled. The clock gates then follow their enables.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Drivers, loads and derates
# --------------------------------------------------------------------------

# Every input is driven by a buffer of the top, and every output drives one
# at the quadrant's edge.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file views are typical only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# --------------------------------------------------------------------------
# Lane ports, outer edge
# --------------------------------------------------------------------------

# Budgets of the plan's section 7, set from flat timing of both levels.
# Each leaves the top's side a margin where the quadrant has room, since the
# quadrant's own repair meets its side and nothing in the top's flow sees
# the budget. Minimum delays below zero ask the quadrant to hold against a
# top that delivers before its mean clock arrival.
set lane_inputs  [get_ports {lane_wr_data* lane_wr_valid*}]
set lane_outputs [get_ports {lane_rd_data* lane_rd_valid*}]

set_input_delay  {*}$outside -max 500 $lane_inputs
set_input_delay  {*}$outside -min -30 $lane_inputs
set_output_delay {*}$outside -max 420 $lane_outputs
set_output_delay {*}$outside -min 10  $lane_outputs

# --------------------------------------------------------------------------
# Spine ports, inner edge
# --------------------------------------------------------------------------

# Every spine port is registered in the quadrant and on the top's side, so
# one budget covers all four placements. The reset comes from the top's
# synchronizer across the spine and takes the longest. Its 560 ps split the
# cycle by measurement (plan, section 7): the quadrant of run 29 took 221 ps
# from its pin to the farthest unit's reset copy and missed a 620 ps budget
# by 26.6 ps at SS, while the top on that quadrant's global-route views
# delivered the reset by 517 ps (run 30).
set spine_inputs [get_ports {quad_index* scan_en scan_in* pass_* step_* \
    set_lane* set_bank* set_flag rd_from_top* wr_from_top*}]
set spine_outputs [get_ports {scan_out* tag_bank* tag_valid* rd_to_top* wr_to_top* \
    row_collision*}]

set_input_delay  {*}$outside -max 470 $spine_inputs
set_input_delay  {*}$outside -min -30 $spine_inputs
set_input_delay  {*}$outside -max 560 [get_ports reset_n]
set_input_delay  {*}$outside -min -30 [get_ports reset_n]
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min -15 $spine_outputs
