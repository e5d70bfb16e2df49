# ============================================================================
# jerboa_ilv.toml : sign-off configuration of the cluster top
# ============================================================================

include = ["signoff/jerboa_ilv.limits.toml", "signoff/jerboa_ilv_bumps.toml"]
design  = "design.json"
patience = 6

# The hand-off is the database after the ECO round (7_final); -D stage=6_final
# judges the routed database before it.
[vars]
stage = "7_final"

[files]
synth = "build/jerboa_ilv/1_synth.v"
odb   = "build/jerboa_ilv/$stage.odb"
gds   = "build/jerboa_ilv/$stage.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jerboa_ilv_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jerboa_ilv_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "ilv_quadrant"
lef  = "build/ilv_quadrant/views/ilv_quadrant.lef"
gds  = "build/ilv_quadrant/7_final.gds"
lib  = { slow = "build/ilv_quadrant/views/ilv_quadrant_slow.lib", typical = "build/ilv_quadrant/views/ilv_quadrant_typical.lib", fast = "build/ilv_quadrant/views/ilv_quadrant_fast.lib" }

# ----------------------------------------------------------------------------
# Clock-domain crossings and asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_register.u_bridge.request_level_reg"]
reason = "request level of the four-phase register handshake, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register.u_file.acknowledge_level_reg"]
reason = "acknowledge level of the register handshake, held until the request falls"

[[crossing]]
scheme = "qualified"
from   = [
    "u_register.u_bridge.request_write_reg",
    "u_register.u_bridge.request_address*",
    "u_register.u_bridge.request_wdata*",
]
reason = "request word, not reset and loaded only while the crossing is free, so held from the edge that raises request_level until the acknowledge is seen low, and through a main reset until two reg_clk edges after the flag clears; used only after u_request_sync has seen request_level"

[[crossing]]
scheme = "qualified"
from   = ["u_register.u_file.response_rdata*", "u_register.u_file.response_error_reg"]
reason = "response word, not reset, so held from the edge that raises acknowledge_level until the next access starts, also through a main reset; taken only after u_acknowledge_sync has seen that level"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "main reset, asserted asynchronously and released through u_reset_main on clk and the main-reset flag u_main_flag on reg_clk; the port's state machine takes the flag's assertion only through the two-flop main_sync, and the flag clears only its own registers"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
modes  = ["func"]
reason = "register port reset, asserted asynchronously and released through u_reset_register on reg_clk; of the flag's registers only request_level samples it, through launch, and the request word does not depend on that edge"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan_mode passes both reset pins round their synchronizers, so that the tester drives the resets directly"

[[crossing]]
scheme = "static"
from   = ["scan_en", "scan_mode"]
reason = "held low in functional mode and high in scan shift, and never switched while a clock runs"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]",
    "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]",
    "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
    "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "command bits 63 to 53 are ignored, and no register or table entry holds write bits above 23"

# ----------------------------------------------------------------------------
# Power goal
# ----------------------------------------------------------------------------

# Power goal of release 1.1: 290 mW under the workload, against 307.03 mW
# in release 1.0, by clock gating of the SRAM ports and register groups
[[goal]]
figure = "power_mw"
max    = 290

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each quadrant draws its own run's power at the requirements' SRAM figures
# (2.5 mW a 128x64, 1.0 mW a 32x46): its cells' 21.3 mW and 43.0 mW of SRAMs
# (the quadrant's sign-off run of run 37: 182.0 mW in all, of which 160.7 mW
# in its macros). The quadrant's own run adds its macro figures to the kit
# views' clock-pin energy, about 6 mW a 128x64 at 1.125 GHz; taken as is,
# that would draw 118 mW a quadrant that the requirements do not count.
# scripts/drop_sum.tcl holds this figure to the quadrant's run. The bump feed
# points come from the top's M9 grid by scripts/bump_sources.tcl.
[power]
workload = "test=workload"
mode     = "func"
macro_mw.ilv_quadrant = 64.3

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by placement after synthesis"

# ----------------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/jerboa_ilv/*.lef"
built     = "build/views/jerboa_ilv/*.lef"

[[rebuilt]]
committed = "views/jerboa_ilv/*.lib"
built     = "build/views/jerboa_ilv/*.lib"

[[rebuilt]]
committed = "views/jerboa_ilv/*.sdc"
built     = "build/views/jerboa_ilv/*.sdc"

[[rebuilt]]
committed = "views/pins/*.csv"
built     = "build/views/pins/*.csv"

# The budget set comes from flat timing of both levels, so the top's run
# compares it; the quadrant's run then needs nothing built after it.
[[rebuilt]]
committed = "views/budgets/budgets*"
built     = "build/views/budgets/budgets*"

# ----------------------------------------------------------------------------
# Faults of the design reviews and the floorplan
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/fault_replay_no_mask.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_word_select.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_write_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_parameter_copy.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_step_flag_per_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_step_phase_free.patch"
fails = "bench"

# A read in flight at a main reset: its reply, when taken, is whole and
# comes at the first reg_clk edge after rst_n falls (test=main_reset)
[[fault]]
patch = "tests/cases/fault_reply_word_at_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_reply_after_reset.patch"
fails = "bench"

# The register port's resets within a sampling window, which only the
# crossing bench of make check-register-crossing can show
[[fault]]
patch   = "tests/cases/fault_register_crossing.patch"
command = "make check-register-crossing"
says    = "REGISTER CROSSING FAIL"

# One north lane pin moved to the south edge, which the pin check of the
# project's own targets script must find
[[fault]]
name    = "lane_pin_moved"
build   = "CASE_DB=build/jerboa_ilv/$stage.odb CASE_OUT=build/jerboa_ilv/$stage.odb openroad -no_init -no_splash -exit tests/cases/targets_lane_pin_moved.tcl"
command = "make check-pins TOP_STAGE=$stage"
says    = "off the edge, first lane_rd_valid[3]"
needs   = ["build/jerboa_ilv/$stage.odb"]
