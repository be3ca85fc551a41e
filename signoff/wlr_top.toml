# Etawah-WLR top level: implementation settings for sign-off
include = "signoff/wlr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/wlr_top/results/asap7/wlr_top/base/1_2_yosys.v"
odb = "build/wlr_top/results/asap7/wlr_top/base/6_final.odb"
gds = "build/wlr_top/results/asap7/wlr_top/base/6_final.gds"

# SRAMs: the kit's views with the project's overwrite models
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

# The channel partition, hardened on its own and placed four times
[[macro]]
name = "wlr_channel"
lef = "build/wlr_top/views/wlr_channel.lef"
gds = "build/wlr_channel/results/asap7/wlr_channel/base/6_final.gds"
lib = { slow = "build/wlr_top/views/wlr_channel_slow.lib", fast = "build/wlr_top/views/wlr_channel_fast.lib", typical = "build/wlr_top/views/wlr_channel_typical.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wlr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wlr_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wlr_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wlr_top.sdc"]

# Scan is added after synthesis: flops swapped at the floorplan, chains
# stitched after global placement, partition chains continued through top
# segments to their scan_out ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan twins and chains are added by the flow after synthesis; the RTL ties the top's own scan_out bits low and wires the partitions' scan_out pins straight to the ports"

# Lockup latches at each chain's end and where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, open while their clock is low, at each chain's end and wherever a chain changes clock, so the next flop or the tester takes the bit on a later rising edge"
