# Etawah-WLR own sign-off checks

OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3
SIGNOFF ?= signoff
OWN_THREADS ?= 3
OWN_BUILD ?= $(OWN_ROOT)/build/own

# Sign-off runs of both levels, whose layouts and parasitics the checks read
OWN_TOP_RUN ?= $(OWN_ROOT)/build/signoff/wlr_top
OWN_CHANNEL_RUN ?= $(OWN_ROOT)/build/signoff/wlr_channel
OWN_TOP_NETLIST ?= $(OWN_TOP_RUN)/layout/final.v
OWN_CHANNEL_NETLIST ?= $(OWN_CHANNEL_RUN)/layout/final.v
OWN_CHANNEL_DEF ?= $(OWN_CHANNEL_RUN)/layout/final.def

# Chain descriptions from the flows. Each level's clock tree step reorders
# its chains and writes the final order to scan_chains_cts.txt.
# The top's hand-off variant, under a name of its own: flow/wlr_top/flow.mk
# sets WLR_TOP_RESULTS to the base run.
OWN_TOP_RESULTS ?= $(OWN_ROOT)/build/wlr_top/results/asap7/wlr_top/eco3
OWN_CHANNEL_RESULTS ?= $(OWN_ROOT)/build/wlr_channel/results/asap7/wlr_channel/eco
OWN_TOP_CHAINS ?= $(OWN_TOP_RESULTS)/scan_chains_cts.txt
OWN_CHANNEL_CHAINS ?= $(OWN_CHANNEL_RESULTS)/scan_chains_cts.txt
OWN_PARTITION_CHAINS = --chains u_channel0:0:$(OWN_CHANNEL_CHAINS) --chains u_channel1:11:$(OWN_CHANNEL_CHAINS) \
  --chains u_channel2:22:$(OWN_CHANNEL_CHAINS) --chains u_channel3:33:$(OWN_CHANNEL_CHAINS)

OWN_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
OWN_LEFS = $(foreach flavour,L R SL,$(OWN_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(OWN_LEF_DIR)/fakeram7_64x256.lef $(OWN_LEF_DIR)/fakeram7_256x32.lef $(OWN_LEF_DIR)/fakeram_256x64.lef

OWN_CHECKS = own_flat_timing own_scan_shift own_xcheck own_netlist_bist own_levels own_ir own_scan_exception

.PHONY: own_checks $(OWN_CHECKS) own_netlist_sims own_test signoff_all

# Every mode at the slow and fast corners, both levels' parasitics, one sta
# session each
own_flat_timing:
	$(PYTHON) $(OWN_ROOT)/scripts/own_flat_timing.py --root $(OWN_ROOT) \
	  --top-netlist $(OWN_TOP_NETLIST) --partition-netlist $(OWN_CHANNEL_NETLIST) \
	  --top-spef slow=$(OWN_TOP_RUN)/parasitics/SS.spef --top-spef fast=$(OWN_TOP_RUN)/parasitics/FF.spef \
	  --partition-spef slow=$(OWN_CHANNEL_RUN)/parasitics/SS.spef --partition-spef fast=$(OWN_CHANNEL_RUN)/parasitics/FF.spef \
	  --sdc $(OWN_ROOT)/constraints/wlr_top.sdc --jobs 2 --out $(OWN_BUILD)/flat_timing

# The partition's eleven chains alone, then all 48 through the linked top;
# both run, and the target fails if either failed
own_scan_shift:
	@status=0; \
	$(PYTHON) $(OWN_ROOT)/scripts/own_scan_shift.py --netlist $(OWN_CHANNEL_NETLIST) --top wlr_channel \
	  --chains $(OWN_CHANNEL_CHAINS) --expect-chains 11 --clock clk \
	  --hold test_mode=1 --hold scan_en=1 --hold rst_n=1 --threads $(OWN_THREADS) --out $(OWN_BUILD)/scan_channel \
	  || status=1; \
	$(PYTHON) $(OWN_ROOT)/scripts/own_scan_shift.py --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_CHANNEL_NETLIST) \
	  --top wlr_top --chains $(OWN_TOP_CHAINS) $(OWN_PARTITION_CHAINS) --expect-chains 48 --clock clk --clock reg_clk \
	  --hold test_mode=1 --hold scan_en=1 --hold rst_n=1 --hold reg_rst_n=1 --threads $(OWN_THREADS) \
	  --out $(OWN_BUILD)/scan_top || status=1; \
	exit $$status

own_xcheck:
	$(PYTHON) $(OWN_ROOT)/scripts/own_xcheck.py --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_CHANNEL_NETLIST) \
	  --out $(OWN_BUILD)/xcheck

# A fault-free run, then one more for each macro number in OWN_BIST_FAULTS
# with a stuck bit in that macro alone ('all' plants each of the 27 in turn)
OWN_BIST_FAULTS ?= 13
own_netlist_bist:
	$(PYTHON) $(OWN_ROOT)/scripts/own_netlist_bist.py --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_CHANNEL_NETLIST) \
	  $(foreach macro,$(OWN_BIST_FAULTS),--fault-macro $(macro)) --threads $(OWN_THREADS) --out $(OWN_BUILD)/bist

# The hand-off's netlist simulations on copies of their inputs, kept with
# checksums in OWN_SIMS, so that a later flow run cannot change them midway
OWN_SIMS ?= $(OWN_ROOT)/build/own_sims/latest
own_netlist_sims:
	@mkdir -p $(OWN_SIMS)/inputs/top $(OWN_SIMS)/inputs/channel
	cp $(OWN_TOP_NETLIST) $(OWN_SIMS)/inputs/top/final.v
	cp $(OWN_TOP_CHAINS) $(OWN_SIMS)/inputs/top/scan_chains_cts.txt
	cp $(OWN_CHANNEL_NETLIST) $(OWN_SIMS)/inputs/channel/final.v
	cp $(OWN_CHANNEL_CHAINS) $(OWN_SIMS)/inputs/channel/scan_chains_cts.txt
	cd $(OWN_SIMS)/inputs && sha256sum top/* channel/* > SHA256SUMS
	@failed=""; \
	for check in own_netlist_bist own_scan_shift own_xcheck; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check OWN_BUILD=$(OWN_SIMS) \
	    OWN_TOP_NETLIST=$(OWN_SIMS)/inputs/top/final.v OWN_TOP_CHAINS=$(OWN_SIMS)/inputs/top/scan_chains_cts.txt \
	    OWN_CHANNEL_NETLIST=$(OWN_SIMS)/inputs/channel/final.v \
	    OWN_CHANNEL_CHAINS=$(OWN_SIMS)/inputs/channel/scan_chains_cts.txt || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own_netlist_sims: FAIL:$$failed"; exit 1; fi; \
	echo "own_netlist_sims: PASS"

# Reads the clock figures of the last flat timing run
own_levels:
	$(PYTHON) $(OWN_ROOT)/scripts/own_levels.py --top-netlist $(OWN_TOP_NETLIST) \
	  --partition-netlist $(OWN_CHANNEL_NETLIST) --partition-def $(OWN_CHANNEL_DEF) --lef $(OWN_LEFS) \
	  --chains $(OWN_TOP_CHAINS) $(OWN_PARTITION_CHAINS) --flat-timing $(OWN_BUILD)/flat_timing/flat_timing.json

# Proof that the scan data between the levels is not captured outside shift
OWN_SEQ_LIBS = $(foreach flavour,LVT RVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
own_scan_exception:
	$(PYTHON) $(OWN_ROOT)/scripts/own_scan_exception.py --top-netlist $(OWN_TOP_NETLIST) \
	  --channel-netlist $(OWN_CHANNEL_NETLIST) $(addprefix --liberty ,$(OWN_SEQ_LIBS))

own_ir:
	$(PYTHON) $(OWN_ROOT)/scripts/own_ir.py --top-run $(OWN_TOP_RUN) --partition-run $(OWN_CHANNEL_RUN)

# Run every check, go on after a failure, and fail at the end if any failed
own_checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own_checks: FAIL:$$failed"; exit 1; fi; \
	echo "own_checks: PASS"

# The scripts' own tests, each on a bad input
own_test:
	$(PYTHON) -m pytest -q $(OWN_ROOT)/tests/own

# Build every level to GDS, sign each off, then run the own checks. This
# takes hours and runs outside CI. Sign-off and the checks all run, and the
# target fails at the end if any of them failed.
signoff_all:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) wlr_channel_eco
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) wlr_top_views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) wlr_top_eco3
	@cd $(OWN_ROOT); failed=""; \
	$(SIGNOFF) run signoff/wlr_channel.toml --out build/signoff/wlr_channel || failed="$$failed wlr_channel"; \
	$(SIGNOFF) run signoff/wlr_top.toml --out build/signoff/wlr_top || failed="$$failed wlr_top"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own_checks || failed="$$failed own_checks"; \
	if [ -n "$$failed" ]; then echo "signoff_all: FAIL:$$failed"; exit 1; fi; \
	echo "signoff_all: PASS"
