# Etawah-WLR channel partition flow settings

# Design
export PLATFORM = asap7
export DESIGN_NAME = wlr_channel
export DESIGN_NICKNAME = wlr_channel

WLR_CHANNEL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export WLR_CHANNEL_FLOW
export WLR_ROOT = $(abspath $(WLR_CHANNEL_FLOW)/../..)

# The channel's own modules land as rtl/wlr_channel*.sv.
WLR_CHANNEL_RTL ?= $(sort $(wildcard $(WLR_ROOT)/rtl/wlr_channel*.sv))
export VERILOG_FILES = $(WLR_ROOT)/rtl/wlr_pkg.sv \
  $(WLR_ROOT)/rtl/wlr_clock_gate.sv \
  $(WLR_ROOT)/rtl/wlr_sync.sv \
  $(WLR_ROOT)/rtl/wlr_reset_sync.sv \
  $(WLR_ROOT)/rtl/wlr_mbist_collar.sv \
  $(WLR_ROOT)/rtl/wlr_sram_64x256.sv \
  $(WLR_ROOT)/rtl/wlr_sram_256x32.sv \
  $(WLR_CHANNEL_RTL)
export SDC_FILE = $(WLR_ROOT)/constraints/wlr_channel.sdc

# Macros: two line buffers and four spare-table banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Corners: synthesis maps at the slow corner, later stages time slow and fast
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold flavours. LVT comes first, so flops and clock buffers are LVT
# and SLVT is left to the paths that need it.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# The stock adder map and ABC's area-first mapping miss 1.0 ns at this size.
# DFFHQx4 has no scan twin, so it is barred on make's command line in flow.mk,
# because the platform file overwrites DONT_USE_CELLS.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The request queue is 16 lines of flip-flops by design.
export SYNTH_MEMORY_MAX_BITS = 16384

# Floorplan: the outline is derived from the synthesized area in floorplan.tcl
export WLR_START_UTILIZATION = 53
export WLR_ASPECT = 0.593
export PRE_FLOORPLAN_TCL = $(WLR_CHANNEL_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(WLR_CHANNEL_FLOW)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Macro placement, keep-outs, taps and supply grid
export MACRO_PLACEMENT_TCL = $(WLR_CHANNEL_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(WLR_CHANNEL_FLOW)/pdn.tcl

# Placement
# Cells fill about half of the rows left beside the macros and their halos.
# A target density of 0.62 lets each unit gather near its pins and macros and
# still leaves room for repair and hold buffers.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(WLR_CHANNEL_FLOW)/scan_stitch.tcl
export WLR_SCAN_CHAINS = 11

# Stop on an open supply pin, an illegal macro or an unconstrained point
export POST_DETAIL_PLACE_TCL = $(WLR_CHANNEL_FLOW)/place_checks.tcl

# Repair at both corners, with some margin left for sign-off. On the third
# routed partition the flow's timer read +4.1 ps of setup where sign-off read
# -1.6 ps (scan_out[10]), so setup keeps 10 ps too.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# Clock tree
# The stock repair after the tree keeps the port budgets of the ideal clock,
# so it is skipped, and the hook after the tree reads the constraints again
# and repairs. The tree uses BUFx12 in place of the stock choice of BUFx24.
# Together with the M5 wire estimate and the banks moved to the register
# tree, that took the mean insertion delay from 401 to 343 ps at the slow
# corner.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(WLR_CHANNEL_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(WLR_CHANNEL_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export WLR_SDC_FILE = $(SDC_FILE)

# Global routing: layer adjustments in the hook, see grt_pre.tcl
export PRE_GLOBAL_ROUTE_TCL = $(WLR_CHANNEL_FLOW)/grt_pre.tcl
