# Etawah-WLR top level make targets

WLR_TOP_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
WLR_TOP_ROOT := $(abspath $(WLR_TOP_MK_DIR)/../..)
WLR_TOP_WORK ?= $(WLR_TOP_ROOT)/build/wlr_top
WLR_TOP_VARIANT ?= base
WLR_TOP_CORES ?= 8
WLR_TOP_RESULTS = $(WLR_TOP_WORK)/results/asap7/wlr_top/$(WLR_TOP_VARIANT)
WLR_TOP_VIEWS ?= $(WLR_TOP_WORK)/views
WLR_TOP_PLAN ?= $(WLR_TOP_WORK)/plan

# The partition's database that its views are written from: the repaired
# routed one (its eco variant) if it is there, else the routed, placed or
# floorplanned one of its base run
WLR_PARTITION_BASE ?= $(WLR_TOP_ROOT)/build/wlr_channel/results/asap7/wlr_channel/base
WLR_PARTITION_ECO ?= $(WLR_TOP_ROOT)/build/wlr_channel/results/asap7/wlr_channel/eco
WLR_PARTITION_RESULTS ?= $(if $(wildcard $(WLR_PARTITION_ECO)/6_final.odb),$(WLR_PARTITION_ECO),$(WLR_PARTITION_BASE))
WLR_PARTITION_DB ?= $(firstword $(wildcard $(WLR_PARTITION_RESULTS)/6_final.odb $(addprefix $(WLR_PARTITION_BASE)/,3_place.odb 2_floorplan.odb)))

# DONT_USE_CELLS must be given here: the platform file overwrites it.
# DFFHQx4 is barred because it has no scan twin.
WLR_TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

WLR_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(WLR_TOP_MK_DIR)/config.mk \
  WORK_HOME=$(WLR_TOP_WORK) \
  FLOW_VARIANT=$(WLR_TOP_VARIANT) \
  NUM_CORES=$(WLR_TOP_CORES) \
  WLR_TOP_VIEWS=$(WLR_TOP_VIEWS) \
  WLR_TOP_PLAN=$(WLR_TOP_PLAN) \
  WLR_PARTITION_GDS=$(WLR_PARTITION_RESULTS)/6_final.gds \
  DONT_USE_CELLS='$(WLR_TOP_DONT_USE)'

# Views are written with the partition's own flow settings, one corner a
# session, into the top's work area
WLR_TOP_VIEW_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(WLR_TOP_ROOT)/flow/wlr_channel/config.mk \
  WORK_HOME=$(WLR_TOP_VIEWS)/work \
  NUM_CORES=$(WLR_TOP_CORES) \
  WLR_VIEW_DIR=$(WLR_TOP_VIEWS) \
  WLR_VIEW_DB=$(WLR_PARTITION_DB) \
  RUN_SCRIPT=$(WLR_TOP_MK_DIR)/views.tcl

.PHONY: wlr_top_views wlr_top_synth wlr_top_plan wlr_top_floorplan wlr_top_place wlr_top_report wlr_top_band wlr_top_clean \
  wlr_top_cts wlr_top_grt wlr_top_route wlr_top_final wlr_top_eco wlr_top_eco2 wlr_top_eco3 wlr_top_swap wlr_top_scan_check wlr_top_handoff

wlr_top_views:
	@test -n "$(WLR_PARTITION_DB)" || { echo "wlr_top_views: no partition database under $(WLR_PARTITION_RESULTS)"; exit 1; }
	$(WLR_TOP_VIEW_RUN) WLR_VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow run
	$(WLR_TOP_VIEW_RUN) WLR_VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast run
	$(WLR_TOP_VIEW_RUN) WLR_VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical run

wlr_top_synth:
	@test -f $(WLR_TOP_VIEWS)/wlr_channel.lef || { echo "wlr_top_synth: no partition views in $(WLR_TOP_VIEWS); make wlr_top_views first"; exit 1; }
	$(WLR_TOP_ORFS) synth

# Derive the outline and the macro places from the synthesized netlist. A
# new plan makes the floorplan and placement stale.
wlr_top_plan: wlr_top_synth
	@mkdir -p $(WLR_TOP_PLAN)
	@if [ ! -f $(WLR_TOP_PLAN)/plan.tcl ] || [ $(WLR_TOP_RESULTS)/1_synth.odb -nt $(WLR_TOP_PLAN)/plan.tcl ] \
	    || [ $(WLR_TOP_MK_DIR)/plan.py -nt $(WLR_TOP_PLAN)/plan.tcl ]; then \
	  openroad -no_init -exit -threads $(WLR_TOP_CORES) -python $(WLR_TOP_MK_DIR)/plan.py \
	    --odb $(WLR_TOP_RESULTS)/1_synth.odb --out $(WLR_TOP_PLAN) 2>&1 | tee $(WLR_TOP_PLAN)/plan.log \
	    && $(WLR_TOP_ORFS) clean_floorplan clean_place; \
	else \
	  echo "wlr_top_plan: $(WLR_TOP_PLAN)/plan.tcl is up to date"; \
	fi

# The flow tracks only the first hook file and not its settings, so a
# change to any hook, to the settings or to the plan makes the floorplan and
# placement stale here
WLR_TOP_HOOKS = $(WLR_TOP_PLAN)/plan.tcl $(addprefix $(WLR_TOP_MK_DIR)/,config.mk scan_swap.tcl scan_domains.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl request_driver.tcl global_place_post.tcl port_buffers.tcl bus_repeaters.tcl scan_stitch.tcl place_checks.tcl)

# After the grid, scripts/rail_vias.py adds the supply via stacks that the
# grid generator leaves out on row rails that lie on a macro halo's edge,
# and its result replaces the floorplan's database; no signal is routed yet,
# so it checks the crossings against the grid only. The step runs again when
# the grid or the script changes, and placement then follows.
WLR_TOP_RAIL_VIAS_LOG = $(WLR_TOP_WORK)/logs/asap7/wlr_top/$(WLR_TOP_VARIANT)/2_5_rail_vias.log

wlr_top_floorplan: wlr_top_plan
	@for hook in $(WLR_TOP_HOOKS); do \
	  if [ -f $(WLR_TOP_RESULTS)/2_1_floorplan.odb ] && [ $$hook -nt $(WLR_TOP_RESULTS)/2_1_floorplan.odb ]; then \
	    echo "wlr_top_floorplan: $$hook changed"; \
	    $(WLR_TOP_ORFS) clean_floorplan clean_place; \
	    break; \
	  fi; \
	done
	$(WLR_TOP_ORFS) floorplan
	@if [ ! -f $(WLR_TOP_RAIL_VIAS_LOG) ] || [ $(WLR_TOP_RESULTS)/2_4_floorplan_pdn.odb -nt $(WLR_TOP_RAIL_VIAS_LOG) ] \
	    || [ $(WLR_TOP_ROOT)/scripts/rail_vias.py -nt $(WLR_TOP_RAIL_VIAS_LOG) ]; then \
	  rm -f $(WLR_TOP_RAIL_VIAS_LOG) $(WLR_TOP_RESULTS)/2_5_rail_vias.odb && \
	  openroad -python -no_init -exit $(WLR_TOP_ROOT)/scripts/rail_vias.py \
	    --in $(WLR_TOP_RESULTS)/2_4_floorplan_pdn.odb --out $(WLR_TOP_RESULTS)/2_5_rail_vias.odb \
	    > $(WLR_TOP_RAIL_VIAS_LOG).tmp 2>&1; status=$$?; cat $(WLR_TOP_RAIL_VIAS_LOG).tmp; \
	  test $$status = 0 && test -f $(WLR_TOP_RESULTS)/2_5_rail_vias.odb || { echo "wlr_top_floorplan: rail via step failed"; exit 1; }; \
	  cp $(WLR_TOP_RESULTS)/2_5_rail_vias.odb $(WLR_TOP_RESULTS)/2_floorplan.odb && \
	  mv $(WLR_TOP_RAIL_VIAS_LOG).tmp $(WLR_TOP_RAIL_VIAS_LOG); \
	fi

wlr_top_place: wlr_top_floorplan
	$(WLR_TOP_ORFS) place

# Later steps are made stale by their own hooks only. ORFS tracks the global
# route hook itself.
wlr_top_stale = for hook in $(3); do \
  if [ -f $(WLR_TOP_RESULTS)/$(1) ] && [ $(WLR_TOP_MK_DIR)/$$hook -nt $(WLR_TOP_RESULTS)/$(1) ]; then \
    echo "$@: $$hook changed"; \
    $(WLR_TOP_ORFS) $(2); \
    break; \
  fi; \
done

wlr_top_cts: wlr_top_place
	$(call wlr_top_stale,4_1_cts.odb,clean_cts,cts_pre.tcl cts_post.tcl clock_balance.tcl scan_reorder.tcl scan_domains.tcl clock_report.tcl)
	$(WLR_TOP_ORFS) cts

wlr_top_grt: wlr_top_cts
	$(WLR_TOP_ORFS) grt

# Detailed route and fill cells, on 12 threads. Before it, drt_pre.tcl cuts
# the band's M5 straps back from the partitions' edge pins. The router stops
# after WLR_TOP_ROUTE_ITERATIONS passes, so that a route that no longer
# converges ends with its violations reported rather than running on: the
# first top route took 2 hours to its eighth pass and stood at 665 there.
WLR_TOP_ROUTE_CORES ?= 12
WLR_TOP_ROUTE_ITERATIONS ?= 12
wlr_top_route: wlr_top_grt
	$(WLR_TOP_ORFS) NUM_CORES=$(WLR_TOP_ROUTE_CORES) PRE_DETAIL_ROUTE_TCL=$(WLR_TOP_MK_DIR)/drt_pre.tcl \
	  DETAILED_ROUTE_END_ITERATION=$(WLR_TOP_ROUTE_ITERATIONS) route

# Metal fill, extraction, final report and the GDS with the partitions'
# own GDS merged
wlr_top_final: wlr_top_route
	$(call wlr_top_stale,6_final.odb,clean_finish,final_pre.tcl final_post.tcl clock_report.tcl)
	$(WLR_TOP_ORFS) finish

# Repair of the routed top, as a variant of its own (see flow/eco.tcl), which
# gives the top's hand-off. Its first run on top-route-5 (top-eco-1) rerouted
# changed clock branch nets with detours, one from 197 to 839 um, and came out
# far worse than its input (runs/wlr_top_eco_1.rst); clock edits now change
# leaf nets and single-load gate nets only. The clock gate delays and the fast
# gate that top-eco-2 named were measured on top-route-5's tree; the clock
# tree stage now balances each gate's registers to the mean itself
# (cts_post.tcl), so this stage names no gate. The first stage:
# - moves clock pins over 65 ps at the slow corner to a leaf as deep and at
#   most 0.7 times as far, or gives them a leaf buffer of their own;
# - delays the port registers more than 40 ps ahead of the mean on leaf
#   nets, 10 ps inside the specification's 50;
# - repairs slew and load;
# - shortens the global route's HB4 delay cells that stand on paths under
#   5 ps of setup at slow, where hold through them keeps its 5 ps margin
#   (top-route-7: the BIST start bit into u_channel0 at -96.7 ps behind one
#   of 201 ps), then repairs setup with a 5 ps margin without removing
#   buffers;
# - repairs hold with a 5 ps margin, leaving out the media tag and valid
#   inputs, whose short branches the partition pads;
# - routes every net again along the kept global routes, as the partition's
#   stage does: routing only the changed nets (4,198 on top-route-7) stopped
#   in the router's third pass on a pin without an access point (DRT-1231
#   on u_randomizer.steer_data[29]$_DFF_P_/D, after 60 minutes).
# The second swaps threshold variants on the routed result until setup keeps
# 15 ps, passing over endpoints whose paths have no faster stage.
WLR_TOP_ECO = $(WLR_TOP_WORK)/results/asap7/wlr_top/eco
WLR_TOP_ECO_ARGS = WLR_ECO_HOLD_MARGIN=5 WLR_ECO_CLOCK_SLEW=65 WLR_ECO_CLOCK_SPLIT=1 WLR_ECO_PORT_SKEW=40 \
  WLR_ECO_HOLD_CELL_SETUP=5 WLR_ECO_SETUP_REPAIR=5 WLR_ECO_ROUTE_ALL=1 \
  WLR_ECO_HOLD_EXCLUDE='media*_rsp_tag[*] media*_rsp_valid' \
  RUN_SCRIPT=$(WLR_TOP_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
# The swaps keep 15 ps of setup in the flow's timer, which reads both
# corners in one session: on top-eco-2 it read +5.1 ps where one corner a
# session, as sign-off times, read -3.7 ps on the same wires.
WLR_TOP_ECO_SWAP_ARGS = WLR_ECO_SWAP=1 WLR_ECO_SETUP_MARGIN=15 WLR_ECO_HOLD_MARGIN=5 WLR_ECO_SWAP_PASSES=3000 \
  RUN_SCRIPT=$(WLR_TOP_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_swap
wlr_top_eco: wlr_top_final
	@if [ ! -f $(WLR_TOP_ECO)/6_final.gds ] || [ $(WLR_TOP_RESULTS)/6_final.odb -nt $(WLR_TOP_ECO)/6_final.gds ] \
	    || [ $(WLR_TOP_ROOT)/flow/eco.tcl -nt $(WLR_TOP_ECO)/6_final.gds ]; then \
	  mkdir -p $(WLR_TOP_ECO) && \
	  cp $(WLR_TOP_RESULTS)/6_final.odb $(WLR_TOP_ECO)/5_eco_in.odb && \
	  cp $(WLR_TOP_RESULTS)/6_final.sdc $(WLR_TOP_ECO)/5_eco_in.sdc && \
	  cp $(WLR_TOP_RESULTS)/scan_chains.txt $(WLR_TOP_RESULTS)/scan_chains_cts.txt $(WLR_TOP_ECO)/ && \
	  $(WLR_TOP_ORFS) FLOW_VARIANT=eco NUM_CORES=$(WLR_TOP_ROUTE_CORES) $(WLR_TOP_ECO_ARGS) run && \
	  cp $(WLR_TOP_ECO)/6_1_fill.sdc $(WLR_TOP_ECO)/6_final.sdc && \
	  $(WLR_TOP_ORFS) FLOW_VARIANT=eco do-6_report && \
	  $(WLR_TOP_ORFS) FLOW_VARIANT=eco $(WLR_TOP_ECO_SWAP_ARGS) run && \
	  $(WLR_TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds; \
	else \
	  echo "wlr_top_eco: $(WLR_TOP_ECO)/6_final.gds is up to date"; \
	fi

# Second round of the repair, in the variant eco2, on the first round's
# routed and extracted result (top-eco-3): the first round timed its new nets
# without parasitics, and sign-off then found 68 hold misses at FF (-30.5 ps
# on a chain-end lockup latch whose clock pin it had moved 104 um), 30 slew
# misses at SS and -55.2 ps of setup. This round reads the first round's
# extraction, so only its own new nets lack parasitics, and:
# - repairs hold with an 8 ps margin, the media tag and valid inputs of
#   u_channel0 to u_channel2 left out as before; u_channel3's are repaired,
#   since they missed hold at FF (-9.6 ps) with 21 ps of setup to spare;
# - lets clock pins on branch nets move or get a leaf buffer, with the bound
#   raised to 90 ps at SS: sign-off found two pins over the specification's
#   60 ps at TT (u_regfile.cfg_rdata_seen[0] at 149.5 ps, 158.4 at SS), and
#   at 65 ps the stage's first attempt also gave three late chain-end
#   lockup latches (76 to 78 ps at SS, under 60 at TT) a buffer of their
#   own, which took them 33 ps later;
# - gives u_channel0 to u_channel2 one clock buffer each ahead of their clock
#   pins (47, 22 and 46 ps ahead of the top's registers at slow, their media
#   tag inputs 12 to 36 ps short of setup at SS);
# - moves port registers over 40 ps late to a leaf near the mean within 20 um;
# - buffers host_rsp_ready at its pin (the host gate's enable, -55.2 ps).
WLR_TOP_ECO2 = $(WLR_TOP_WORK)/results/asap7/wlr_top/eco2
WLR_TOP_ECO2_ARGS = WLR_ECO_HOLD_MARGIN=8 WLR_ECO_CLOCK_SLEW=90 WLR_ECO_CLOCK_SPLIT=1 WLR_ECO_BRANCH_CLOCK_SLEW=1 \
  WLR_ECO_PORT_SKEW=40 WLR_ECO_LATE_PORT=40 WLR_ECO_PARTITION_DELAY='u_channel0 1 u_channel1 1 u_channel2 1' \
  WLR_ECO_PORT_BUFFER=host_rsp_ready WLR_ECO_HOLD_CELL_SETUP=5 WLR_ECO_SETUP_REPAIR=5 WLR_ECO_ROUTE_ALL=1 \
  WLR_ECO_HOLD_EXCLUDE='media0_rsp_tag[*] media1_rsp_tag[*] media2_rsp_tag[*] media0_rsp_valid media1_rsp_valid media2_rsp_valid' \
  WLR_ECO_SPEF=$(WLR_TOP_ECO)/6_final.spef \
  RUN_SCRIPT=$(WLR_TOP_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
wlr_top_eco2: wlr_top_eco
	@if [ ! -f $(WLR_TOP_ECO2)/6_final.gds ] || [ $(WLR_TOP_ECO)/6_final.odb -nt $(WLR_TOP_ECO2)/6_final.gds ] \
	    || [ $(WLR_TOP_ROOT)/flow/eco.tcl -nt $(WLR_TOP_ECO2)/6_final.gds ]; then \
	  mkdir -p $(WLR_TOP_ECO2) && \
	  cp $(WLR_TOP_ECO)/6_final.odb $(WLR_TOP_ECO2)/5_eco_in.odb && \
	  cp $(WLR_TOP_ECO)/6_final.sdc $(WLR_TOP_ECO2)/5_eco_in.sdc && \
	  cp $(WLR_TOP_ECO)/scan_chains.txt $(WLR_TOP_ECO)/scan_chains_cts.txt $(WLR_TOP_ECO2)/ && \
	  $(WLR_TOP_ORFS) FLOW_VARIANT=eco2 NUM_CORES=$(WLR_TOP_ROUTE_CORES) $(WLR_TOP_ECO2_ARGS) run && \
	  cp $(WLR_TOP_ECO2)/6_1_fill.sdc $(WLR_TOP_ECO2)/6_final.sdc && \
	  $(WLR_TOP_ORFS) FLOW_VARIANT=eco2 do-6_report && \
	  $(WLR_TOP_ORFS) FLOW_VARIANT=eco2 $(WLR_TOP_ECO_SWAP_ARGS) run && \
	  $(WLR_TOP_ORFS) FLOW_VARIANT=eco2 do-6_report do-gds; \
	else \
	  echo "wlr_top_eco2: $(WLR_TOP_ECO2)/6_final.gds is up to date"; \
	fi

# Third round of the repair, in the variant eco3, on the second round's
# routed and extracted result (top-eco-4). Sign-off found there setup -29.5
# ps at SS (host_rsp_ready into the host gate's enable, then the media tags
# of u_channel0 and u_channel2, -13.7 and -11.3 ps), hold -24.3 ps at FF on
# 64 endpoints (the lockup scan_lockup_45_1 behind the second round's leaf
# buffer, the media inputs of u_channel1 behind its new clock buffer, a few
# of u_channel3's and host_cpl_ready), and 9 pins over 320 ps of slew. This
# round:
# - times the nets that its edits change with placement estimates, not with
#   no wire, which is how the second round's hold repair missed the lockup
#   and u_channel1's inputs;
# - gives the host gate two more clock buffers ahead of its clock pin: its
#   521 registers, all of them port registers, sat 19 to 109 ps ahead of the
#   mean at SS (about 33 on average) and 17 to 72 at FF, and its enable
#   gains the same time; the worst hold into them at FF was 17.3 ps and the
#   worst setup out of them 404 ps at SS;
# - gives u_channel0 and u_channel2 one more clock buffer each (their media
#   tags -13.7 and -11.3 ps at SS, their registers 24.7 and 21.9 ps ahead of
#   the top's at slow; the media data of u_channel0 keep 63 ps of setup at
#   SS for the hold padding that follows at FF);
# - lets early port registers on branch nets get a buffer of their own
#   (host_rsp_data[272] sat 109 ps ahead on a branch of the host gate's tree);
# - puts a repeater half-way along each net whose load slew at SS is over
#   272 ps after sizing (the nine sign-off misses were all long routed nets
#   from strong drivers);
# - repairs hold with the same 8 ps margin and the same inputs left out.
WLR_TOP_ECO3 = $(WLR_TOP_WORK)/results/asap7/wlr_top/eco3
WLR_TOP_ECO3_ARGS = WLR_ECO_ESTIMATE_NEW=1 WLR_ECO_HOLD_MARGIN=8 WLR_ECO_CLOCK_SLEW=90 WLR_ECO_CLOCK_SPLIT=1 \
  WLR_ECO_BRANCH_CLOCK_SLEW=1 WLR_ECO_PORT_SKEW=40 WLR_ECO_BRANCH_PORT_SKEW=1 WLR_ECO_LATE_PORT=40 \
  WLR_ECO_GATE_DELAY='u_response.u_host_gate.u_icg 2' WLR_ECO_PARTITION_DELAY='u_channel0 1 u_channel2 1' \
  WLR_ECO_WIRE_REPEAT=272 WLR_ECO_HOLD_CELL_SETUP=5 WLR_ECO_SETUP_REPAIR=5 WLR_ECO_ROUTE_ALL=1 \
  WLR_ECO_HOLD_EXCLUDE='media0_rsp_tag[*] media1_rsp_tag[*] media2_rsp_tag[*] media0_rsp_valid media1_rsp_valid media2_rsp_valid' \
  WLR_ECO_SPEF=$(WLR_TOP_ECO2)/6_final.spef \
  RUN_SCRIPT=$(WLR_TOP_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
wlr_top_eco3: wlr_top_eco2
	@if [ ! -f $(WLR_TOP_ECO3)/6_final.gds ] || [ $(WLR_TOP_ECO2)/6_final.odb -nt $(WLR_TOP_ECO3)/6_final.gds ] \
	    || [ $(WLR_TOP_ROOT)/flow/eco.tcl -nt $(WLR_TOP_ECO3)/6_final.gds ]; then \
	  mkdir -p $(WLR_TOP_ECO3) && \
	  cp $(WLR_TOP_ECO2)/6_final.odb $(WLR_TOP_ECO3)/5_eco_in.odb && \
	  cp $(WLR_TOP_ECO2)/6_final.sdc $(WLR_TOP_ECO3)/5_eco_in.sdc && \
	  cp $(WLR_TOP_ECO2)/scan_chains.txt $(WLR_TOP_ECO2)/scan_chains_cts.txt $(WLR_TOP_ECO3)/ && \
	  $(WLR_TOP_ORFS) FLOW_VARIANT=eco3 NUM_CORES=$(WLR_TOP_ROUTE_CORES) $(WLR_TOP_ECO3_ARGS) run && \
	  cp $(WLR_TOP_ECO3)/6_1_fill.sdc $(WLR_TOP_ECO3)/6_final.sdc && \
	  $(WLR_TOP_ORFS) FLOW_VARIANT=eco3 do-6_report && \
	  $(WLR_TOP_ORFS) FLOW_VARIANT=eco3 $(WLR_TOP_ECO_SWAP_ARGS) run && \
	  $(WLR_TOP_ORFS) FLOW_VARIANT=eco3 do-6_report do-gds; \
	else \
	  echo "wlr_top_eco3: $(WLR_TOP_ECO3)/6_final.gds is up to date"; \
	fi

# Threshold swaps on the routed top, in the variant swap, which was the top's
# hand-off in release 1.0 (top-swap-1, made at a 5 ps margin): the second
# stage of the repair alone, on the routed database of the base run and its
# own extraction. LVT, RVT and SLVT variants of a cell share their LEF
# geometry, so no wire changes. It swaps until setup keeps the margin above
# or no path under it has a faster stage, and undoes a swap that takes hold
# below 5 ps or below its starting slack, or adds negative hold slack.
WLR_TOP_SWAP = $(WLR_TOP_WORK)/results/asap7/wlr_top/swap
wlr_top_swap: wlr_top_final
	@if [ ! -f $(WLR_TOP_SWAP)/6_final.gds ] || [ $(WLR_TOP_RESULTS)/6_final.odb -nt $(WLR_TOP_SWAP)/6_final.gds ] \
	    || [ $(WLR_TOP_ROOT)/flow/eco.tcl -nt $(WLR_TOP_SWAP)/6_final.gds ]; then \
	  mkdir -p $(WLR_TOP_SWAP) && \
	  cp $(WLR_TOP_RESULTS)/6_1_fill.odb $(WLR_TOP_RESULTS)/6_1_fill.sdc $(WLR_TOP_RESULTS)/6_final.sdc \
	    $(WLR_TOP_RESULTS)/6_final.spef $(WLR_TOP_RESULTS)/scan_chains.txt $(WLR_TOP_RESULTS)/scan_chains_cts.txt $(WLR_TOP_SWAP)/ && \
	  $(WLR_TOP_ORFS) FLOW_VARIANT=swap NUM_CORES=2 $(WLR_TOP_ECO_SWAP_ARGS) run && \
	  $(WLR_TOP_ORFS) FLOW_VARIANT=swap NUM_CORES=2 do-6_report do-gds; \
	else \
	  echo "wlr_top_swap: $(WLR_TOP_SWAP)/6_final.gds is up to date"; \
	fi

# Trace the top's chains in the latest database and hold every chain of both
# levels to the scan targets
WLR_SCAN_CHECK_DB ?= $(lastword $(wildcard $(addprefix $(WLR_TOP_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 6_final.odb)))
wlr_top_scan_check:
	@test -n "$(WLR_SCAN_CHECK_DB)" || { echo "wlr_top_scan_check: no placed top under $(WLR_TOP_RESULTS)"; exit 1; }
	$(WLR_TOP_ORFS) run RUN_SCRIPT=$(WLR_TOP_MK_DIR)/scan_check.tcl RUN_LOG_NAME_STEM=wlr_top_scan_check \
	  WLR_SCAN_CHECK_DB=$(WLR_SCAN_CHECK_DB)

wlr_top_clean:
	rm -rf $(WLR_TOP_WORK)

# Size and slow-corner timing of the placed top
wlr_top_report: wlr_top_place
	$(WLR_TOP_ORFS) run RUN_SCRIPT=$(WLR_TOP_MK_DIR)/report_place.tcl RUN_LOG_NAME_STEM=wlr_top_report

# Global route of the placed top and the band's busiest cuts (half an hour)
wlr_top_band: wlr_top_place
	$(WLR_TOP_ORFS) run RUN_SCRIPT=$(WLR_TOP_MK_DIR)/report_band.tcl RUN_LOG_NAME_STEM=wlr_top_band

# Hand-off of both levels: GDS, abstract, Liberty at each corner, final
# netlist, extracted wires, constraints of each mode and the chain
# descriptions, from the partition's repaired routed database (its eco
# variant) and the top's repaired routed one after the repair stage's third
# round (its eco3 variant). The partition's views must have been written
# from its routed database, and every file must be there at the end.
WLR_HANDOFF ?= $(WLR_TOP_ROOT)/build/handoff
WLR_HANDOFF_TOP ?= $(WLR_TOP_ECO3)
WLR_HANDOFF_MODES = func shift capture mbist
WLR_HANDOFF_CORNERS = slow fast typical
WLR_HANDOFF_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  WORK_HOME=$(WLR_HANDOFF)/work \
  NUM_CORES=$(WLR_TOP_CORES) \
  RUN_SCRIPT=$(WLR_TOP_MK_DIR)/handoff_sdc.tcl
WLR_HANDOFF_FILES = $(foreach level,wlr_channel wlr_top,$(addprefix $(WLR_HANDOFF)/$(level)/, \
  $(level).gds $(level).lef $(level).v $(level).spef scan_chains.txt \
  $(foreach corner,$(WLR_HANDOFF_CORNERS),$(level)_$(corner).lib) \
  $(foreach mode,$(WLR_HANDOFF_MODES),$(level)_$(mode).sdc)))

wlr_top_handoff: wlr_top_eco3
	@test -f $(WLR_PARTITION_RESULTS)/6_final.odb || { echo "wlr_top_handoff: no routed partition in $(WLR_PARTITION_RESULTS)"; exit 1; }
	@test $(WLR_TOP_VIEWS)/wlr_channel_slow.lib -nt $(WLR_PARTITION_RESULTS)/6_final.odb || \
	  { echo "wlr_top_handoff: the partition views are older than its routed database; make wlr_top_views and the top again"; exit 1; }
	rm -rf $(WLR_HANDOFF)/wlr_channel $(WLR_HANDOFF)/wlr_top
	mkdir -p $(WLR_HANDOFF)/wlr_channel $(WLR_HANDOFF)/wlr_top
	cp $(WLR_PARTITION_RESULTS)/6_final.gds $(WLR_HANDOFF)/wlr_channel/wlr_channel.gds
	cp $(WLR_PARTITION_RESULTS)/6_final.v $(WLR_HANDOFF)/wlr_channel/wlr_channel.v
	cp $(WLR_PARTITION_RESULTS)/6_final.spef $(WLR_HANDOFF)/wlr_channel/wlr_channel.spef
	cp $(WLR_PARTITION_RESULTS)/scan_chains_cts.txt $(WLR_HANDOFF)/wlr_channel/scan_chains.txt
	cp $(WLR_TOP_VIEWS)/wlr_channel.lef $(foreach corner,$(WLR_HANDOFF_CORNERS),$(WLR_TOP_VIEWS)/wlr_channel_$(corner).lib) \
	  $(WLR_HANDOFF)/wlr_channel/
	cp $(WLR_HANDOFF_TOP)/6_final.gds $(WLR_HANDOFF)/wlr_top/wlr_top.gds
	cp $(WLR_HANDOFF_TOP)/6_final.v $(WLR_HANDOFF)/wlr_top/wlr_top.v
	cp $(WLR_HANDOFF_TOP)/6_final.spef $(WLR_HANDOFF)/wlr_top/wlr_top.spef
	cp $(WLR_HANDOFF_TOP)/scan_chains_cts.txt $(WLR_HANDOFF)/wlr_top/scan_chains.txt
	for corner in $(WLR_HANDOFF_CORNERS); do \
	  $(WLR_TOP_ORFS) run RUN_SCRIPT=$(WLR_TOP_MK_DIR)/views.tcl RUN_LOG_NAME_STEM=handoff_views_$$corner \
	    WLR_VIEW_CORNER=$$corner WLR_VIEW_DB=$(WLR_HANDOFF_TOP)/6_final.odb WLR_VIEW_DIR=$(WLR_HANDOFF)/wlr_top || exit 1; \
	done
	for mode in $(WLR_HANDOFF_MODES); do \
	  $(WLR_HANDOFF_RUN) DESIGN_CONFIG=$(WLR_TOP_ROOT)/flow/wlr_channel/config.mk RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    WLR_HANDOFF_MODE=$$mode WLR_HANDOFF_DB=$(WLR_PARTITION_RESULTS)/6_final.odb \
	    WLR_HANDOFF_SPEF=$(WLR_PARTITION_RESULTS)/6_final.spef \
	    WLR_HANDOFF_SDC=$(WLR_HANDOFF)/wlr_channel/wlr_channel_$$mode.sdc run || exit 1; \
	  $(WLR_HANDOFF_RUN) DESIGN_CONFIG=$(WLR_TOP_MK_DIR)/config.mk RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    WLR_TOP_VIEWS=$(WLR_TOP_VIEWS) WLR_TOP_PLAN=$(WLR_TOP_PLAN) \
	    WLR_HANDOFF_MODE=$$mode WLR_HANDOFF_DB=$(WLR_HANDOFF_TOP)/6_final.odb \
	    WLR_HANDOFF_SPEF=$(WLR_HANDOFF_TOP)/6_final.spef \
	    WLR_HANDOFF_SDC=$(WLR_HANDOFF)/wlr_top/wlr_top_$$mode.sdc run || exit 1; \
	done
	@missing=0; for file in $(WLR_HANDOFF_FILES); do \
	  test -s $$file || { echo "wlr_top_handoff: missing $$file"; missing=1; }; \
	done; \
	test $$missing = 0 && echo "wlr_top_handoff: $(words $(WLR_HANDOFF_FILES)) files in $(WLR_HANDOFF)"
