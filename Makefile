# Etawah-WLR build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
CORES ?= 4

export FLOW_HOME

.PHONY: all ci test model bench early place signoff clean

all: ci

include flow/wlr_channel/flow.mk
include flow/wlr_top/flow.mk
include scripts/own.mk

# Model and script tests
test:
	$(PYTHON) -m pytest -q tests

# Protocol models, outside CI
model:
	bash scripts/run_models.sh

# Bench and mutants on the RTL, with the lock and design checks
bench:
	$(SIGNOFF) run signoff/wlr_top.toml --only lock,design,bench,mutants --out build/signoff/bench

# Constraints and taps of both levels before routing
early: wlr_channel_place wlr_top_views wlr_top_synth
	$(SIGNOFF) run signoff/wlr_channel.toml --early $(WLR_CHANNEL_RESULTS)/3_place.odb --out build/signoff/wlr_channel.early
	$(SIGNOFF) run signoff/wlr_top.toml --early $(WLR_TOP_RESULTS)/1_2_yosys.v --out build/signoff/wlr_top.early

# What CI runs on every landing. The steps run one after another, because
# the flow's own make breaks its floorplan step when it inherits parallel jobs.
ci: test bench wlr_channel_check early

# Every level from a clean checkout to GDS, sign-off of each level and the
# project's own checks (hours; outside CI)
signoff: signoff_all

clean:
	rm -rf build/*
