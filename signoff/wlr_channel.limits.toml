# Etawah-WLR channel partition: limits of the specification
kind = "block"
kit = "asap7"

# Twice the estimate of 22,000 cells
cells = 44000

[limits]
# The partition's share of the 2.4% allowed at the heaviest draw
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeram7_256x32 = 2.0 }

# Clocks by mode; scan shift runs at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist"]
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: measured cell and macro area at 53% starting
# utilization, 25,589 um2
[[goal]]
figure = "die_area_um2"
max = 25600
