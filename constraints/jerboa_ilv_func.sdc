# ==========================================================================
# jerboa_ilv_func.sdc : cluster top constraints, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk     -period 888  [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: shift disabled, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# --------------------------------------------------------------------------
# Drivers, loads and derates
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  [get_ports {lane_rd_data* lane_rd_valid*}]
set_load 10 [get_ports {cmd_ready cmd_done cmd_error softbit_out_* reg_rdata* reg_ack reg_error \
    scan_out*}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeregfile_* */fakeram7_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set main_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# --------------------------------------------------------------------------
# clk: lanes
# --------------------------------------------------------------------------

set lane_inputs  [get_ports {lane_wr_data* lane_wr_valid*}]
set lane_outputs [get_ports {lane_rd_data* lane_rd_valid*}]

set_input_delay  {*}$main_outside -max 355 $lane_inputs
set_input_delay  {*}$main_outside -min 0   $lane_inputs
set_output_delay {*}$main_outside -max 355 $lane_outputs
set_output_delay {*}$main_outside -min 0   $lane_outputs

# --------------------------------------------------------------------------
# clk: command port and soft-bit bus
# --------------------------------------------------------------------------

set command_inputs  [get_ports {cmd_valid cmd_data* softbit_in_*}]
set command_outputs [get_ports {cmd_ready cmd_done cmd_error softbit_out_*}]

set_input_delay  {*}$main_outside -max 400 $command_inputs
set_input_delay  {*}$main_outside -min 0   $command_inputs
set_output_delay {*}$main_outside -max 400 $command_outputs
set_output_delay {*}$main_outside -min 0   $command_outputs

# --------------------------------------------------------------------------
# clk: reset and test ports
# --------------------------------------------------------------------------

# The last scan chain holds the reg_clk flops, so its ports belong to
# reg_clk in this mode too: timed from clk, their paths into and out of that
# chain crossed with the clk tree's latency in the port delay, which no
# crossing bound of one period can hold.
set register_chain 39
set main_scan_in  {}
set main_scan_out {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
    lappend main_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend main_scan_out [get_ports "scan_out\[$chain\]"]
}
set main_inputs [concat [get_ports {scan_en scan_mode}] $main_scan_in]

set_input_delay  {*}$main_outside -max 355 $main_inputs
set_input_delay  {*}$main_outside -min 0   $main_inputs
set_output_delay {*}$main_outside -max 355 $main_scan_out
set_output_delay {*}$main_outside -min 0   $main_scan_out

# --------------------------------------------------------------------------
# reg_clk: register port
# --------------------------------------------------------------------------

set register_inputs  [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_rdata* reg_ack reg_error}]

set_input_delay  {*}$register_outside -max 2000 $register_inputs
set_input_delay  {*}$register_outside -min 0    $register_inputs
set_output_delay {*}$register_outside -max 2000 $register_outputs
set_output_delay {*}$register_outside -min 0    $register_outputs

set_input_delay  {*}$register_outside -max 355 [get_ports "scan_in\[$register_chain\]"]
set_input_delay  {*}$register_outside -min 0   [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$register_outside -max 355 [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$register_outside -min 0   [get_ports "scan_out\[$register_chain\]"]

# rst_n is asynchronous to both clocks. It clears u_reset_main on clk and
# the main-reset flag u_main_flag on reg_clk at once, and each releases two
# edges after rst_n rises. The assertion reaches the register port only as
# the reset of the registers that the flag clears and through main_sync, a
# two-flop synchronizer for the port's state machine, so its timing as a
# reg_clk input below bounds the release alone. Its path into u_reset_main
# is a crossing into clk under the bound below. Timed from clk as well, its
# path into the reg_clk flag would start at the clk tree's mean arrival
# (about 630 ps at SS) and could never meet a bound of one clk period.
set_input_delay  {*}$register_outside -max 355 [get_ports rst_n]
set_input_delay  {*}$register_outside -min 0   [get_ports rst_n]

# --------------------------------------------------------------------------
# Crossings between clk and reg_clk
# --------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing enters a two-stage synchronizer
# or is held stable by the handshake while its synchronized qualifier
# arrives, so it needs no hold check. Its delay stays bounded to one main
# period, which keeps the bits of a held word within one sampling cycle.
# rst_n reaches u_reset_main through the same bound.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
