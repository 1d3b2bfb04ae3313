# Tile blender build

SHELL := /bin/bash
.DEFAULT_GOAL := all
PYTHON ?= python3

include mk/level.mk
include mk/eco.mk
include tools/tools.mk
include tools/flow.mk
include tools/xcheck.mk
include tools/gate.mk
include tools/handoff.mk
include tools/scan.mk
include tools/lanes.mk
include tools/power.mk
include tools/reports.mk
include mk/checks.mk
include mk/reports.mk

.PHONY: all test ci unit function bench early floorplan-check model signoff own-checks

all: final routed-picture handoff

# Synthesize before the floorplan
$(FLOW_NETLIST): $(SYNTH_DIR)/$(TOP).v
$(FLOW_STAMPS)/floorplan.sha: | $(FLOW_NETLIST)

# Continuous integration
test: ci

ci:
	bash scripts/ci.sh

# Reference model tests
unit: $(ECO_COPY_STAMP)
	cd $(or $(ECO_SRC),.) && $(PYTHON) -m pytest -q tests/model

# Bench, coverage, mutants and the lock, on the RTL alone
function: $(ECO_COPY_STAMP)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function$(LEVEL_SUFFIX)

# Lock, design and bench alone, as CI runs them on an ECO level
bench: $(ECO_COPY_STAMP)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out build/signoff/bench$(LEVEL_SUFFIX)

# Constraints and taps on the placed design
# An ECO level is not placed from its own netlist, so its synthesized netlist stands in.
EARLY_INPUT := $(if $(ECO),$(FLOW_NETLIST),$(PLACED_DEF))
early: $(if $(ECO),$(FLOW_NETLIST),placed-def)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out build/signoff/early$(LEVEL_SUFFIX)

# Floorplan and scan targets on the placed design
floorplan-check: placed-def
	$(PYTHON) flow/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --outline $(OUTLINE) \
	  --synth-netlist $(FLOW_NETLIST)

# Ordering models, outside CI
model:
	$(MAKE) -C model/murphi

# Whole sign-off of the routed block, then the project's own checks
# A failing step does not stop the later ones, so that one run shows every miss.
signoff: final $(if $(ECO),$(FLOW_NETLIST))
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/$(SIGNOFF_NAME) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks: final
	status=0; \
	for check in scan-shift xcheck xcheck-netlist insertion vt-share utilization cell-count; do \
	  echo "own-checks: $$check"; \
	  $(MAKE) $$check || { echo "own-checks: $$check FAILED"; status=1; }; \
	done; \
	exit $$status
