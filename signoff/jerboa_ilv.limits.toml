# Jerboa-ILV cluster top: the specification's limits

kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_32x46 = 1.0, fakeram7_256x32 = 1.5 }

[timing]
max_delay_ns = 0.888

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ports in functional mode
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["cmd_*", "softbit_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Throughput: a K = 6,144 half-iteration takes 6,144 / RECURSION_UNITS cycles plus fill
[[goal]]
figure = "halfiter_fill_cycles"
value = "bench_halfiter_cycles - 6144 / bench_recursion_units"
max = 64

[[goal]]
figure = "bench_recursion_units"
min = 16
max = 32

# Outline: four quadrants at the 53% start utilization (die 145 x 126 um each,
# at most 18,600 um2), a spine of 60.2 um and plain channels, near square.
# The bound allows quadrants started one point lower (52%).
[[goal]]
figure = "die_area_um2"
max = 100000
