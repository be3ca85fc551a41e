# Etawah-WLR channel partition make targets

WLR_CHANNEL_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
WLR_CHANNEL_ROOT := $(abspath $(WLR_CHANNEL_MK_DIR)/../..)
WLR_CHANNEL_WORK ?= $(WLR_CHANNEL_ROOT)/build/wlr_channel
WLR_CHANNEL_VARIANT ?= base
WLR_CHANNEL_CORES ?= 4
WLR_CHANNEL_LAYOUT_CORES ?= 8
WLR_CHANNEL_RESULTS = $(WLR_CHANNEL_WORK)/results/asap7/wlr_channel/$(WLR_CHANNEL_VARIANT)

# DONT_USE_CELLS must be given here: the platform file overwrites it.
# DFFHQx4 is barred because it has no scan twin.
WLR_CHANNEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

WLR_CHANNEL_ORFS_ARGS = --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(WLR_CHANNEL_MK_DIR)/config.mk \
  WORK_HOME=$(WLR_CHANNEL_WORK) \
  FLOW_VARIANT=$(WLR_CHANNEL_VARIANT) \
  DONT_USE_CELLS='$(WLR_CHANNEL_DONT_USE)'
WLR_CHANNEL_ORFS = $(MAKE) $(WLR_CHANNEL_ORFS_ARGS) NUM_CORES=$(WLR_CHANNEL_CORES)

# Clock tree and routing run on eight threads
WLR_CHANNEL_ORFS_LAYOUT = $(MAKE) $(WLR_CHANNEL_ORFS_ARGS) NUM_CORES=$(WLR_CHANNEL_LAYOUT_CORES)

# Remove a step's database when one of its hooks is newer, because ORFS
# tracks only some hooks itself
wlr_channel_stale = for hook in $(2); do \
  if [ $(WLR_CHANNEL_MK_DIR)/$$hook -nt $(WLR_CHANNEL_RESULTS)/$(1) ]; then \
    rm -f $(WLR_CHANNEL_RESULTS)/$(1); fi; done

.PHONY: wlr_channel_synth wlr_channel_floorplan wlr_channel_place wlr_channel_report \
  wlr_channel_check wlr_channel_clean wlr_channel_cts wlr_channel_grt wlr_channel_route wlr_channel_final wlr_channel_eco \
  wlr_channel_eco2

wlr_channel_synth:
	$(WLR_CHANNEL_ORFS) synth

wlr_channel_floorplan: wlr_channel_synth
	$(call wlr_channel_stale,2_1_floorplan.odb,floorplan.tcl pins.tcl)
	$(WLR_CHANNEL_ORFS) floorplan

wlr_channel_place: wlr_channel_floorplan
	$(call wlr_channel_stale,3_3_place_gp.odb,scan_stitch.tcl)
	$(call wlr_channel_stale,3_5_place_dp.odb,place_checks.tcl)
	$(WLR_CHANNEL_ORFS) place

wlr_channel_cts: wlr_channel_place
	$(call wlr_channel_stale,4_1_cts.odb,cts_pre.tcl cts_post.tcl scan_reorder.tcl clock_report.tcl)
	$(WLR_CHANNEL_ORFS_LAYOUT) cts

wlr_channel_grt: wlr_channel_cts
	$(call wlr_channel_stale,5_1_grt.odb,grt_pre.tcl)
	$(WLR_CHANNEL_ORFS_LAYOUT) grt

wlr_channel_route: wlr_channel_grt
	$(WLR_CHANNEL_ORFS_LAYOUT) route

# Fill, final report and GDS
wlr_channel_final: wlr_channel_route
	$(WLR_CHANNEL_ORFS_LAYOUT) finish

# Repair of the routed database, as a variant of its own, whose results are
# the partition's hand-off. It first adds the supply via stacks that the grid
# generator leaves out on row rails that lie on a macro halo's edge
# (scripts/rail_vias.py); with --rerouted the script does not check signal
# wires, since the stage routes every signal net again. The ECO then sizes up
# the buffers of nets over the slew target, moves slow clock pins, repairs
# what is left, routes the partition again, and speeds up paths short of
# setup by threshold swaps. The variant's final report and GDS follow from
# its 6_1_fill.odb, and sign-off takes its synthesized netlist from base.
WLR_CHANNEL_ECO = $(WLR_CHANNEL_WORK)/results/asap7/wlr_channel/eco
WLR_CHANNEL_ECO_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(WLR_CHANNEL_MK_DIR)/config.mk WORK_HOME=$(WLR_CHANNEL_WORK) \
  FLOW_VARIANT=eco DONT_USE_CELLS='$(WLR_CHANNEL_DONT_USE)' NUM_CORES=$(WLR_CHANNEL_LAYOUT_CORES)

# Settings of the first stage:
# - a register clock pin over 65 ps at the slow corner is moved to a nearer
#   leaf buffer; the bound stands for sign-off's 60 ps at the typical corner;
# - every net is routed again along the kept global routes, because the
#   router stops on pins of unchanged nets (DRT-1231) when their wires are
#   kept;
# - the partition's SDC is read again, for the hold budget that the media
#   tag and valid carry (see the SDC), and hold is repaired to a 5 ps margin;
# - a port register more than 40 ps ahead of the mean clock arrival gets a
#   clock buffer ahead of it on its leaf, 10 ps inside the specification's
#   50, on branch nets of a gated tree too;
# - the nets that the stage changes are timed on placement estimates, since
#   with no wire at all their loads read too light for hold (EST-0027).
WLR_CHANNEL_ECO_ARGS = WLR_ECO_CLOCK_SLEW=65 WLR_ECO_ROUTE_ALL=1 WLR_ECO_HOLD_MARGIN=5 \
  WLR_ECO_PORT_SKEW=40 WLR_ECO_BRANCH_PORT_SKEW=1 WLR_ECO_ESTIMATE_NEW=1 \
  WLR_ECO_SDC=$(WLR_CHANNEL_ROOT)/constraints/wlr_channel.sdc \
  RUN_SCRIPT=$(WLR_CHANNEL_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

# The second stage swaps threshold variants on the routed result until setup
# keeps 5 ps, and undoes any swap that takes hold under 5 ps.
WLR_CHANNEL_ECO_SWAP_ARGS = WLR_ECO_SWAP=1 WLR_ECO_SETUP_MARGIN=5 WLR_ECO_HOLD_MARGIN=5 \
  RUN_SCRIPT=$(WLR_CHANNEL_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_swap

wlr_channel_eco: wlr_channel_final
	@if [ ! -f $(WLR_CHANNEL_ECO)/6_final.gds ] || [ $(WLR_CHANNEL_RESULTS)/6_final.odb -nt $(WLR_CHANNEL_ECO)/6_final.gds ] \
	    || [ $(WLR_CHANNEL_ROOT)/flow/eco.tcl -nt $(WLR_CHANNEL_ECO)/6_final.gds ] \
	    || [ $(WLR_CHANNEL_ROOT)/scripts/rail_vias.py -nt $(WLR_CHANNEL_ECO)/6_final.gds ]; then \
	  mkdir -p $(WLR_CHANNEL_ECO) $(WLR_CHANNEL_WORK)/logs/asap7/wlr_channel/eco && \
	  rm -f $(WLR_CHANNEL_ECO)/5_eco_in.odb && \
	  openroad -python -no_init -exit $(WLR_CHANNEL_ROOT)/scripts/rail_vias.py --rerouted \
	    --in $(WLR_CHANNEL_RESULTS)/6_final.odb --out $(WLR_CHANNEL_ECO)/5_eco_in.odb \
	    2>&1 | tee $(WLR_CHANNEL_WORK)/logs/asap7/wlr_channel/eco/6_0_rail_vias.log && \
	  test -f $(WLR_CHANNEL_ECO)/5_eco_in.odb && \
	  cp $(WLR_CHANNEL_RESULTS)/6_final.sdc $(WLR_CHANNEL_ECO)/5_eco_in.sdc && \
	  cp $(WLR_CHANNEL_RESULTS)/1_2_yosys.v $(WLR_CHANNEL_ECO)/1_2_yosys.v && \
	  cp $(WLR_CHANNEL_RESULTS)/scan_chains.txt $(WLR_CHANNEL_RESULTS)/scan_chains_cts.txt $(WLR_CHANNEL_ECO)/ && \
	  $(WLR_CHANNEL_ECO_RUN) $(WLR_CHANNEL_ECO_ARGS) run && \
	  cp $(WLR_CHANNEL_ECO)/6_1_fill.sdc $(WLR_CHANNEL_ECO)/6_final.sdc && \
	  $(WLR_CHANNEL_ECO_RUN) do-6_report && \
	  $(WLR_CHANNEL_ECO_RUN) $(WLR_CHANNEL_ECO_SWAP_ARGS) run && \
	  $(WLR_CHANNEL_ECO_RUN) do-6_report do-gds; \
	else \
	  echo "wlr_channel_eco: $(WLR_CHANNEL_ECO)/6_final.gds is up to date"; \
	fi

# Second round of the repair, in the variant eco2, on the first round's routed
# and extracted result, reading that extraction: for a layout whose first
# round leaves hold short. It is not part of CI or of signoff_all; the
# README names the commit at which it ran. make -o wlr_channel_eco
# wlr_channel_eco2 takes the first round as it is.
WLR_CHANNEL_ECO2 = $(WLR_CHANNEL_WORK)/results/asap7/wlr_channel/eco2
WLR_CHANNEL_ECO2_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(WLR_CHANNEL_MK_DIR)/config.mk WORK_HOME=$(WLR_CHANNEL_WORK) \
  FLOW_VARIANT=eco2 DONT_USE_CELLS='$(WLR_CHANNEL_DONT_USE)' NUM_CORES=$(WLR_CHANNEL_LAYOUT_CORES)
WLR_CHANNEL_ECO2_ARGS = $(WLR_CHANNEL_ECO_ARGS) WLR_ECO_ESTIMATE_NEW=1 \
  WLR_ECO_SPEF=$(WLR_CHANNEL_ECO)/6_final.spef

wlr_channel_eco2: wlr_channel_eco
	@if [ ! -f $(WLR_CHANNEL_ECO2)/6_final.gds ] || [ $(WLR_CHANNEL_ECO)/6_final.odb -nt $(WLR_CHANNEL_ECO2)/6_final.gds ] \
	    || [ $(WLR_CHANNEL_ROOT)/flow/eco.tcl -nt $(WLR_CHANNEL_ECO2)/6_final.gds ]; then \
	  mkdir -p $(WLR_CHANNEL_ECO2) && \
	  cp $(WLR_CHANNEL_ECO)/6_final.odb $(WLR_CHANNEL_ECO2)/5_eco_in.odb && \
	  cp $(WLR_CHANNEL_ECO)/6_final.sdc $(WLR_CHANNEL_ECO2)/5_eco_in.sdc && \
	  cp $(WLR_CHANNEL_ECO)/1_2_yosys.v $(WLR_CHANNEL_ECO2)/1_2_yosys.v && \
	  cp $(WLR_CHANNEL_ECO)/scan_chains.txt $(WLR_CHANNEL_ECO)/scan_chains_cts.txt $(WLR_CHANNEL_ECO2)/ && \
	  $(WLR_CHANNEL_ECO2_RUN) $(WLR_CHANNEL_ECO2_ARGS) run && \
	  cp $(WLR_CHANNEL_ECO2)/6_1_fill.sdc $(WLR_CHANNEL_ECO2)/6_final.sdc && \
	  $(WLR_CHANNEL_ECO2_RUN) do-6_report && \
	  $(WLR_CHANNEL_ECO2_RUN) $(WLR_CHANNEL_ECO_SWAP_ARGS) run && \
	  $(WLR_CHANNEL_ECO2_RUN) do-6_report do-gds; \
	else \
	  echo "wlr_channel_eco2: $(WLR_CHANNEL_ECO2)/6_final.gds is up to date"; \
	fi

# Report cells, utilization and slack of the placed partition in each mode
wlr_channel_report:
	for mode in flow func shift capture mbist; do \
	  $(WLR_CHANNEL_ORFS) run RUN_SCRIPT=$(WLR_CHANNEL_MK_DIR)/report.tcl \
	    RUN_LOG_NAME_STEM=report_$$mode WLR_REPORT_DB=3_place.odb \
	    $$(test $$mode = flow || echo SIGNOFF_MODE=$$mode) || exit 1; \
	done

# Hold the placed partition to its floorplan and scan targets
WLR_CHANNEL_LEF = $(FLOW_HOME)/platforms/asap7/lef
wlr_channel_check: wlr_channel_place
	rm -f $(WLR_CHANNEL_RESULTS)/3_place.odb.def
	$(WLR_CHANNEL_ORFS) 3_place.odb.def
	python3 $(WLR_CHANNEL_ROOT)/scripts/check_floorplan.py \
	  --def $(WLR_CHANNEL_RESULTS)/3_place.odb.def \
	  --config $(WLR_CHANNEL_MK_DIR)/config.mk \
	  --lef $(foreach flavour,L R SL,$(WLR_CHANNEL_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(WLR_CHANNEL_LEF)/fakeram7_64x256.lef $(WLR_CHANNEL_LEF)/fakeram7_256x32.lef

wlr_channel_clean:
	rm -rf $(WLR_CHANNEL_WORK)
