# Etawah-WLR channel partition: implementation settings for sign-off
include = "signoff/wlr_channel.limits.toml"
design = "designs/wlr_channel.json"
patience = 2

# The flow variant signed off: eco, the repaired routed database, is the
# hand-off; another variant's run is judged with -D variant=NAME
[vars]
variant = "eco"

[files]
synth = "build/wlr_channel/results/asap7/wlr_channel/$variant/1_2_yosys.v"
odb = "build/wlr_channel/results/asap7/wlr_channel/$variant/6_final.odb"
gds = "build/wlr_channel/results/asap7/wlr_channel/$variant/6_final.gds"

# SRAMs: the kit's views with the project's overwrite models
[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wlr_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wlr_channel.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wlr_channel.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wlr_channel.sdc"]

# Port budgets of the partition. The partition registers every port, so each
# side of a top-to-partition path gets its share of the 1.0 ns cycle: 600 ps
# outside on the request, response and control buses, which cross the top's
# north band, and 550 ps on the media port, whose top pins lie straight below.
[[timing.port]]
name = "*"
input_ns = [0.05, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["req_*", "rsp_*", "cpl_*", "spare_*", "ret_*", "cfg_*", "enable", "gap_interval*", "idle", "init_done", "bist_*"]
input_ns = [0.05, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["media_*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# The media response's tag and valid may arrive 60 ps early for hold: the
# top's budgets count from its registers' mean arrival, which leads this
# partition's registers at the fast corner (see the SDC)
[[timing.port]]
name = ["media_rsp_tag*", "media_rsp_valid"]
input_ns = [-0.06, 0.55]

# Scan ports in shift mode, at 100 MHz
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode", "rst_n"]
modes = ["shift"]
input_ns = [0.05, 4.5]
output_ns = [0.0, 4.5]

# Scan is added after synthesis: flops swapped at the floorplan, chains
# stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan twins and chains are added by the flow after synthesis; the RTL's scan_out is tied low"

# Each chain ends in a lockup latch at its scan_out
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at each chain's end, open while clk is low, so that the next chain or the tester takes the bit on a later rising edge"

# The channel field of a retirement record is filled in at the top
[[allow]]
what = "constant_output"
names = ["ret_record[30]", "ret_record[31]"]
reason = "record bits [31:30] carry the channel number, which the top's retirement log inserts; the partition sends them as 0"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stages"]
modes = ["func", "mbist"]
reason = "asynchronous core reset, asserted at once and released through the two-stage reset synchronizer"

# Registers that synthesis merged with equal ones
[[retimed]]
registers = ["u_move_engine.g_buffer*.u_collar.expected*", "u_spare_table.g_bank*.u_collar.expected*",
  "u_move_engine.destination_id*", "u_move_engine.source_id*", "u_move_engine.lookup_wait*",
  "u_move_engine.beats*", "u_move_engine.lookup_todo*", "u_move_engine.copy_first*",
  "u_move_engine.stash_word_second*", "u_move_engine.move_region*", "u_hazard.linger*", "u_hazard.s7_slot*",
  "u_media.tag_owner*", "u_media.top_credits*", "u_media.stash_read_pointer*", "u_media.beats_passed*",
  "u_media.drain_first*", "u_spare_table.s6_slot_address*", "move_source*", "s7_region*",
  "u_retire.alternative_bank*"]
reason = "Yosys merges registers that always hold equal values (the collars' expected words, copies of IDs and counters kept per entry, pipeline copies of the region and slot) and recodes the relocation's two-bit bank choice one-hot, so the routed netlist has no register under these names; what they feed is compared over the random runs, and the final netlist is proved equal to the synthesized one"
