# Scan shift simulation

FLOW_HOME ?= /opt/orfs/flow
SCAN_NETLIST ?= $(FINAL_DIR)/rop_blender.v
SCAN_VIEW ?= $(or $(HANDOFF_DIR),build/handoff)/rop_blender_scan.txt
SCAN_DIR ?= build/checks/scan$(LEVEL_SUFFIX)
SCAN_SEED ?= 1
SCAN_THREADS := 4
SCAN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_RVT_CELLS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v))

.PHONY: scan-shift

# Shift a pseudo-random pattern through every chain of SCAN_NETLIST
# The chains come from the hand-off's scan chain view, which must have been traced in the same netlist.
# The kit has Verilog models for RVT only. The LVT and SLVT cells share their function, so their models
# are RVT copies renamed in the work folder.
scan-shift: $(SCAN_VIEW)
	@test "$(words $(SCAN_RVT_CELLS))" = 5 || { echo "SCAN SHIFT FAIL: kit cell models missing in $(SCAN_CELL_DIR)"; exit 1; }
	@test -f $(SCAN_NETLIST) || { echo "SCAN SHIFT FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	python3 tests/scan/scan_chains.py $(SCAN_VIEW) --netlist $(SCAN_NETLIST) \
	  -o $(SCAN_DIR)/scan_chains.svh --taps $(SCAN_DIR)/scan_taps.svh
	for flavour in L SL; do \
	  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(SCAN_RVT_CELLS) > $(SCAN_DIR)/cells_$$flavour.v || exit 1; \
	done
	@echo "scan: simulating $(SCAN_NETLIST) against $(SCAN_VIEW)"
	poppy sim --top rop_blender_scan_tb --seed $(SCAN_SEED) --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	  -nospecify --timescale 1ns/1ps -I $(SCAN_DIR) $(addprefix -v ,$(SCAN_RVT_CELLS) $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v) \
	  sim/fakeram_256x64.v $(SCAN_NETLIST) tests/scan/rop_blender_scan_tb.sv > $(SCAN_DIR)/scan.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/scan.log; \
	  if [ $$status = 0 ] && grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/scan.log; then exit 0; fi; \
	  grep -q "^SCAN SHIFT FAIL" $(SCAN_DIR)/scan.log || echo "SCAN SHIFT FAIL: simulator exit $$status, no result"; \
	  exit 1
