# ============================================================================
# ilv_quadrant.toml : sign-off configuration of the hardened quadrant
# ============================================================================

include = "signoff/ilv_quadrant.limits.toml"
design  = "designs/ilv_quadrant.json"
patience = 4

[files]
synth = "build/ilv_quadrant/1_synth.v"
odb   = "build/ilv_quadrant/7_final.odb"
gds   = "build/ilv_quadrant/7_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/signoff/ilv_quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/signoff/ilv_quadrant_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, one set for all four placements
# ----------------------------------------------------------------------------

# The budget set of signoff/ilv_quadrant_*.sdc in the constraints: each
# bus's budget lies inside the range that the flat timing of both levels
# measured on every copy (views/budgets).

[[timing.port]]
name      = ["lane_*"]
modes     = ["func"]
input_ns  = [-0.030, 0.500]
output_ns = [0.010, 0.420]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["reset_n"]
modes     = ["func"]
input_ns  = [-0.030, 0.540]
output_ns = [-0.006, 0.580]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["pass_window*", "pass_mode*", "pass_start", "pass_order", "step_entry", "step_issue"]
modes     = ["func"]
input_ns  = [-0.030, 0.430]
output_ns = [-0.006, 0.580]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [-0.030, 0.470]
output_ns = [-0.006, 0.580]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["lane_*"]
modes     = ["shift"]
input_ns  = [-0.030, 4.0]
output_ns = [0.010, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [-0.030, 4.0]
output_ns = [-0.006, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Quasi-static inputs
# ----------------------------------------------------------------------------

# The quadrant has one clock, and reset_n comes from the top's synchronizer
# on that clock, so it is timed like any other spine input.
[[crossing]]
scheme = "static"
from   = ["quad_index*"]
reason = "placement index, tied to a constant at each instance of the top"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "held low in functional mode and high in scan shift, and never switched while the clock runs"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# The top's table SRAM, needed only by the bench around the quadrant
[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The quadrant is simulated where it stands in the top's bench, so its power
# is that of u_quad_nw in the top's workload. The grid is fed at its M5 pins.
[power]
workload = "test=workload"
mode     = "func"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by placement after synthesis"

# ----------------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/ilv_quadrant/*.lef"
built     = "build/views/ilv_quadrant/*.lef"

[[rebuilt]]
committed = "views/ilv_quadrant/*.lib"
built     = "build/views/ilv_quadrant/*.lib"

[[rebuilt]]
committed = "views/ilv_quadrant/*.sdc"
built     = "build/views/ilv_quadrant/*.sdc"

# ----------------------------------------------------------------------------
# Faults of the design reviews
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
