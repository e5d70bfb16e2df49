# ==========================================================================
# signoff/ilv_quadrant_shift.sdc : quadrant sign-off and hand-off
# constraints, scan shift mode, with the budget set
# ==========================================================================

# The quadrant's sign-off runs, the project's flat timing check and the
# hand-off views read this file; the quadrant flow is built with the
# implementation constraints (constraints/ilv_quadrant_shift.sdc), which
# differ only in the minimum port delays below.

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: scan muxes select the chain and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Drivers, loads and derates
# --------------------------------------------------------------------------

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

# The top's shift budget of 4.0 ns plus its wire from the west edge
set_input_delay  {*}$outside -max 4300 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4300 [all_outputs]

# Hold does not depend on the period, so the minimum delays are those of the
# functional mode (signoff/ilv_quadrant_func.sdc), which the flat timing of
# both levels measured in shift too. The implementation constraints hold
# every port at 0, and the quadrant's hold repair ran in shift on the
# functional mode's budgets.
set_input_delay  {*}$outside -min -30 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 10  [get_ports {lane_rd_data* lane_rd_valid*}]
set_output_delay {*}$outside -min -6  [get_ports {scan_out* tag_bank* tag_valid* \
    rd_to_top* wr_to_top* row_collision*}]
