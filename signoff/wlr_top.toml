# Etawah-WLR top level: implementation settings for sign-off
include = "signoff/wlr_top.limits.toml"
design = "design.json"
patience = 6

# The flow variant judged: eco3, the routed top after the third round of
# its repair stage and threshold swaps, is the hand-off. Another variant
# (base, eco, eco2, swap) is judged with -D variant=NAME. Synthesis is the base
# run's in every variant.
[vars]
variant = "eco3"

[files]
synth = "build/wlr_top/results/asap7/wlr_top/base/1_2_yosys.v"
odb = "build/wlr_top/results/asap7/wlr_top/$variant/6_final.odb"
gds = "build/wlr_top/results/asap7/wlr_top/$variant/6_final.gds"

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
gds = "build/wlr_channel/results/asap7/wlr_channel/eco/6_final.gds"
lib = { slow = "build/wlr_top/views/wlr_channel_slow.lib", fast = "build/wlr_top/views/wlr_channel_fast.lib", typical = "build/wlr_top/views/wlr_channel_typical.lib" }

# Power from the workload's full-rate writes, a move in flight in every
# channel; the read and mixed phases that follow are left out
[power]
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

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

# Clock-domain crossings of the top's own logic. The partitions' crossings
# are judged in the partition's own run.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stages"]
modes = ["func", "mbist"]
reason = "asynchronous core reset, asserted at once and released through the core reset synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset_sync.stages", "u_port_handshake_reset_sync.stages"]
modes = ["func", "mbist"]
reason = "asynchronous register-port reset, released through one synchronizer in reg_clk and one in clk for the handshake's clk side"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_reset_sync.stages", "u_tap_handshake_reset_sync.stages"]
modes = ["func", "mbist"]
reason = "asynchronous TAP reset, released through one synchronizer in tck and one in clk for the BIST handshake's clk side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.port_req", "u_reg_port.core_ack"]
reason = "four-phase request and acknowledge of the register port between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_write", "u_reg_port.port_addr", "u_reg_port.port_wdata"]
reason = "access fields held in reg_clk while the request is up; clk takes them on the issue that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
reason = "read data held in clk while the acknowledge is up; reg_clk takes it when the synchronized acknowledge arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_req", "u_bist.start_ack"]
reason = "four-phase BIST start request and acknowledge between tck and clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_select"]
reason = "signature select, written through the TAP before the signature is read and held while it is"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.running", "u_bist.done", "u_bist.refused", "u_bist.fail", "u_bist.signature"]
reason = "BIST results into tck, read through the TAP: running, done, refused and the fail bits each come straight from a register in clk; done, refused and the fail bits are held from the end of a run until the next start, and the signature register follows the selected engine's result, steady once the run has ended and while the select is held"

# Faults special to this project, each planted in a copy of the project
[[fault]]
patch = "tests/faults/region_read_beyond.patch"
fails = "bench"
