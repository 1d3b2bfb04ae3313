# Tile blender build

SHELL := /bin/bash
.DEFAULT_GOAL := all
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/rop_blender.toml

include tools/tools.mk
include tools/flow.mk
include tools/xcheck.mk
include tools/gate.mk

.PHONY: all test ci unit function early floorplan-check model signoff

all: placed-def picture

# Synthesize before the floorplan
$(FLOW_NETLIST): $(SYNTH_DIR)/$(TOP).v
$(FLOW_STAMPS)/floorplan.sha: | $(FLOW_NETLIST)

# Continuous integration
test: ci

ci:
	bash scripts/ci.sh

# Reference model tests
unit:
	$(PYTHON) -m pytest -q tests/model

# Bench, coverage, mutants and the lock, on the RTL alone
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# Constraints and taps on the placed design
early: placed-def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# Floorplan and scan targets on the placed design
floorplan-check: placed-def
	$(PYTHON) flow/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk

# Ordering models, outside CI
model:
	$(MAKE) -C model/murphi
