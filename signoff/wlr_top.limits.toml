# Etawah-WLR top level: limits of the specification
kind = "block"
kit = "asap7"

# Own cells of the top, partitions excluded: twice the estimate of 16,000
cells = 32000

[limits]
# 3% at 1.25 times the heaviest draw is 2.4% at the heaviest draw,
# shared out as 1.8% for the top and 0.6% for each partition
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 2.0 }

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
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist"]
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface
[[timing.port]]
name = ["host_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["media*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one request per cycle under uniform traffic, gap moves included
[[goal]]
figure = "bench_host_requests_per_cycle"
min = 1.0

# Host transfer to media command without contention
[[goal]]
figure = "bench_request_to_command_cycles"
max = 14

# Outline at RTL freeze: four partitions, two channels, the centre column
# and the north band, 960.8 x 196.0 um
[[goal]]
figure = "die_area_um2"
max = 188400
