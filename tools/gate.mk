# Placement gate

GATE_LOG := $(FLOW_WORK)/placed/place_gate.log

.PHONY: place-gate

# Hold the placed design to its constraints, banks and supplies
# The gate fails on an unconstrained endpoint, a constraint that matches nothing (a warning of the
# timer that a name was not found), a bank that is loose, outside the core, rotated or overlapping,
# an illegal cell and a supply pin on no net.
place-gate: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(dir $(GATE_LOG))
	PLACED_DB=$< GATE_SDC=$(FLOW_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYPNR) -exit $(FLOW_ROOT)/flow/scripts/place_gate.tcl > $(GATE_LOG) 2>&1; \
	  status=$$?; cat $(GATE_LOG); test $$status = 0
	@if grep -E '(WARNING|Warning).*(not found|matches no)' $(GATE_LOG); then \
	  echo "place_gate: FAIL, a constraint matches nothing"; exit 1; fi
	@grep -q '^place_gate: PASS' $(GATE_LOG)
