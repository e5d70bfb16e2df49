# ==========================================================================
# signoff/ilv_quadrant_func.sdc : quadrant sign-off and hand-off constraints,
# functional mode, with the budget set
# ==========================================================================

# The quadrant's sign-off runs, the project's flat timing check and the
# hand-off views read this file. The quadrant flow is built with the
# implementation constraints (constraints/ilv_quadrant_func.sdc), which are
# the same except for the port budgets named below, and each of those is
# tighter there on the quadrant's side.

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
# Port budgets
# --------------------------------------------------------------------------

# The budget set. Each budget counts from the mean clock arrival at the
# quadrant's registers, as the top's flat timing counts it for every copy,
# and holds in all four placements on both sides: flat timing of run 43
# (make check-flat-timing) measured, for every boundary bit of every copy,
# the range of budgets that the quadrant and the top both meet, setup at SS
# and hold at FF. Each budget below lies inside its bus's range in every
# copy. Where run 43's flat timing showed a budget of the implementation
# constraints outside its range, the budget was moved into it:
#   - the pass controls that reach every unit (pass_window, pass_mode,
#     pass_start, pass_order, step_entry, step_issue): 470 to 430 ps, since
#     the quadrant allows no more than 443.9 ps on pass_window[2] at SS;
#   - reset_n: 560 to 540 ps. Run 43 gave the quadrant side 560.2 ps, but
#     with the top of run 68 (clock 581.0 ps at the east quadrants, 590.8 ps
#     at the west ones) the quadrant side meets no more than 555.5 ps at
#     u_quad_se and the top side needs no less than 438.8 ps at u_quad_sw
#     (views/budgets/budgets.toml). 540 ps leaves the quadrant 15 ps, more
#     than the 4 to 6 ps by which flat timing has read a block's inner paths
#     worse than the block alone;
#   - spine outputs, setup: 600 to 580 ps, since the quadrant delivers
#     row_collision[3] no earlier than a 593.5 ps budget allows;
#   - spine outputs, hold: -15 to -6 ps, since the quadrant holds scan_out[0]
#     only to a budget of -9.8 ps at FF. The top holds the other side: its
#     last ECO round (flow/eco_budget_hold.tcl) pads its paths from the
#     quadrant's spine outputs to this budget.
# Minimum delays below zero ask the quadrant to hold against a top that
# delivers before its mean clock arrival.

set lane_inputs  [get_ports {lane_wr_data* lane_wr_valid*}]
set lane_outputs [get_ports {lane_rd_data* lane_rd_valid*}]

set_input_delay  {*}$outside -max 500 $lane_inputs
set_input_delay  {*}$outside -min -30 $lane_inputs
set_output_delay {*}$outside -max 420 $lane_outputs
set_output_delay {*}$outside -min 10  $lane_outputs

# Spine ports, inner edge. Every spine port is registered in the quadrant
# and on the top's side.
set pass_controls [get_ports {pass_window* pass_mode* pass_start pass_order \
    step_entry step_issue}]
set spine_inputs [get_ports {quad_index* scan_en scan_in* pass_base* pass_dil_s* \
    pass_kind* pass_lanes* pass_latency* pass_rec_* step_entry_data* \
    set_lane* set_bank* set_flag rd_from_top* wr_from_top*}]
set spine_outputs [get_ports {scan_out* tag_bank* tag_valid* rd_to_top* wr_to_top* \
    row_collision*}]

set_input_delay  {*}$outside -max 430 $pass_controls
set_input_delay  {*}$outside -min -30 $pass_controls
set_input_delay  {*}$outside -max 470 $spine_inputs
set_input_delay  {*}$outside -min -30 $spine_inputs
set_input_delay  {*}$outside -max 540 [get_ports reset_n]
set_input_delay  {*}$outside -min -30 [get_ports reset_n]
set_output_delay {*}$outside -max 580 $spine_outputs
set_output_delay {*}$outside -min -6  $spine_outputs
