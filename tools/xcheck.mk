# Reset X check

XCHECK_DIR ?= build/xcheck$(LEVEL_SUFFIX)
XCHECK_RTL_DIR ?= $(SOURCE_PREFIX)rtl
XCHECK_SEED ?= 1
# The power-up order of the interface: core_rst_n stays low until apb_rst_n has been low for five
# apb_clk edges, which is 54 core_clk edges.
XCHECK_PLUSARGS ?= +core_reset_edges=60
XCHECK_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_CELLS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(XCHECK_CELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v))
XCHECK_RTL := $(patsubst rtl/%,$(XCHECK_RTL_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: xcheck

# Run the bench in four states with the kit's cell models, among them the clock gate, read where they lie
xcheck: | $(ECO_COPY_STAMP)
	@test "$(words $(XCHECK_CELLS))" = 5 || { echo "xcheck: kit cell models missing in $(XCHECK_CELL_DIR)"; exit 1; }
	mkdir -p $(XCHECK_DIR)
	poppy sim --top rop_blender_xcheck_tb --seed $(XCHECK_SEED) --threads 2 --build-threads 2 -nospecify \
	  $(addprefix -v ,$(XCHECK_CELLS)) sim/fakeram_256x64.v $(XCHECK_RTL) tests/xcheck/rop_blender_xcheck_tb.sv \
	  $(XCHECK_PLUSARGS) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; cat $(XCHECK_DIR)/xcheck.log; \
	  test $$status = 0 && grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# Reset X check on the final netlist, spare cells included
# The kit ships models of its RVT cells only, so the LVT and SLVT models are made from them at run time by
# renaming the modules. The flavours differ in timing alone, which -nospecify leaves out.
XCHECK_NETLIST_DIR ?= build/xcheck-netlist$(LEVEL_SUFFIX)
XCHECK_FLAVOUR_CELLS := $(foreach flavour,L SL,$(patsubst $(XCHECK_CELL_DIR)/%,$(XCHECK_NETLIST_DIR)/cells/$(flavour)_%,$(XCHECK_CELLS)))

.PHONY: xcheck-netlist

$(XCHECK_NETLIST_DIR)/cells/L_%: $(XCHECK_CELL_DIR)/%
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(XCHECK_NETLIST_DIR)/cells/SL_%: $(XCHECK_CELL_DIR)/%
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

xcheck-netlist: $(FINAL_DIR)/rop_blender.v $(XCHECK_FLAVOUR_CELLS)
	@test "$(words $(XCHECK_CELLS))" = 5 || { echo "xcheck-netlist: kit cell models missing in $(XCHECK_CELL_DIR)"; exit 1; }
	poppy sim --top rop_blender_xcheck_tb --seed $(XCHECK_SEED) --threads 2 --build-threads 2 -nospecify \
	  $(addprefix -v ,$(XCHECK_CELLS) $(XCHECK_FLAVOUR_CELLS)) sim/fakeram_256x64.v $(FINAL_DIR)/rop_blender.v \
	  tests/xcheck/rop_blender_xcheck_tb.sv $(XCHECK_PLUSARGS) > $(XCHECK_NETLIST_DIR)/xcheck.log 2>&1; \
	  status=$$?; cat $(XCHECK_NETLIST_DIR)/xcheck.log; \
	  test $$status = 0 && grep -q "^XCHECK PASS" $(XCHECK_NETLIST_DIR)/xcheck.log
