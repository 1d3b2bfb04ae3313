# Synthesis, equivalence and cell counts

TOP ?= rop_blender
LANES ?= 4
TOOL_THREADS ?= 4
EQUIV_DIR ?= build/equiv
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_BUDGET_S ?= 3600
EQUIV_GOLDEN_X ?= auto

comma := ,
empty :=
space := $(empty) $(empty)

RTL_FILES := $(addprefix $(SOURCE_PREFIX),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
CONSTRAINTS := $(wildcard flow/constraints/$(TOP)_*.sdc)

# Slow-corner libraries, in the order that synthesis reads them
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
               $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x64.lib

.PHONY: synth equiv cells

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

# Hash the inputs, so that synthesis is redone for new content and never for a new date alone
# Builds of both outlines share this folder and may check it at once, so each writes its own copy.
$(SYNTH_DIR)/inputs.sha: FORCE | $(ECO_COPY_STAMP)
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && \
	{ sha256sum $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(SOURCE_PREFIX)design.json; echo "LANES=$(LANES)"; echo "CORE_PERIOD_PS=$(CORE_PERIOD_PS)"; } > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "synth: inputs changed"; fi

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	mkdir -p $(SYNTH_DIR)
	{ gatesyn tools/synth.tcl top $(TOP) out $(SYNTH_DIR) lanes $(LANES) threads $(TOOL_THREADS) \
	    libdir $(ASAP7_LIB_DIR) sdc flow/constraints/$(TOP)_func.sdc files "$(RTL_FILES)" 2>&1; echo $$? > $(SYNTH_DIR)/synth.status; } \
	  | tee $(SYNTH_DIR)/synth.log
	test "$$(cat $(SYNTH_DIR)/synth.status)" = 0
	cp $(CONSTRAINTS) $(SYNTH_DIR)/

# Equivalence of NETLIST against the RTL
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder with every input copied one level below. Scan outputs are taken off both sides, since the
# chains exist only in the netlist once they are stitched.
equiv: $(NETLIST)
	rm -rf $(EQUIV_DIR)/inputs
	mkdir -p $(EQUIV_DIR)/inputs
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) -G LANES=$(LANES) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/inputs/ref.findings \
	  -o $(EQUIV_DIR)/inputs/ref.v $(RTL_FILES)
	perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?),\s*scan_out\b/$$1/; s/^(\s*)output(\s*\[[^\]]*\])?\s*scan_out\s*;/$${1}wire$$2 scan_out;/m' \
	  $(NETLIST) > $(EQUIV_DIR)/inputs/net.v
	! grep -Eq '^\s*output.*\bscan_out\b' $(EQUIV_DIR)/inputs/net.v
	if [ -d "$(EQUIV_HINTS)" ]; then cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/inputs/stages; fi
	@# Let an x of the RTL stand for any value only where the reference holds one
	golden_x=$(EQUIV_GOLDEN_X); \
	if [ $$golden_x = auto ]; then \
	  if grep -Eqw '^(x|undriven|full_case|parallel_case)' $(EQUIV_DIR)/inputs/ref.findings; \
	  then golden_x=dont_care; else golden_x=free; fi; \
	fi; \
	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(CELL_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, apb_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  if [ -d $(EQUIV_DIR)/inputs/stages ]; then echo "hints: [inputs/stages]"; fi; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cat $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml; status=$$?; \
	  echo "equiv: eqcheck exit $$status (only 0 passes)"; test $$status -eq 0

# Cell count of NETLIST
cells: $(NETLIST)
	gatesyn counts $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --top $(TOP) $(NETLIST) \
	  > $(dir $(NETLIST))counts.txt
	awk '$$NF ~ /_ASAP7_/ || $$NF == "fakeram_256x64" { \
	       total += $$1; area += $$2; \
	       if ($$NF ~ /^fakeram/) { macros += $$1; macro_area += $$2 } \
	       else if ($$NF ~ /^(BUF|TIE)/) spare += $$1; \
	       if ($$NF ~ /^DFF/) flops += $$1; \
	       if ($$NF ~ /^ICG/) gates += $$1; \
	       if ($$NF ~ /_SL$$/) slvt += $$1 } \
	     END { cells = total - macros; \
	       printf "cells %d: %d macros, %d standard cells, %d without buffers and ties\n", \
	         total, macros, cells, cells - spare; \
	       printf "flops %d, clock gates %d, SLVT %.1f%% of standard cells\n", flops, gates, 100 * slvt / cells; \
	       printf "area %.1f um2: cells %.1f, macros %.1f\n", area, area - macro_area, macro_area }' \
	  $(dir $(NETLIST))counts.txt
