# Jerboa-ILV quadrant partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 2.5, fakeregfile_32x46 = 1.0 }

[timing]
max_delay_ns = 0.888

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline: cells and macros at the 53% start utilization of the requirements,
# at 16 recursion units (synthesized cells about 4,410 um2, macros 4,801 um2),
# in the floorplan's aspect ratio with its 1.08 um margin. The bound allows a
# start one point lower (52%).
[[goal]]
figure = "die_area_um2"
max = 18600
