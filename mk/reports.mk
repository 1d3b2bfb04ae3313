# Timing records, integration figures and the power breakdown

REPORTS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME       ?= /opt/orfs/flow
OPENROAD        ?= openroad
PYTHON          ?= python3
REPORT_DIR      ?= $(REPORTS_ROOT)/build/reports$(LEVEL_SUFFIX)
REPORT_THREADS  := 4
REPORT_LAYOUT   ?= $(or $(FINAL_DIR),$(REPORTS_ROOT)/build/flow/final)
REPORT_DEF      ?= $(REPORT_LAYOUT)/rop_blender.def
REPORT_SPEF     ?= $(REPORT_LAYOUT)/rop_blender.spef
REPORT_NETLIST  ?= $(REPORT_LAYOUT)/rop_blender.v
SIGNOFF_REPORT  ?= $(REPORTS_ROOT)/build/signoff/$(SIGNOFF_NAME)/report.json
LAYOUT_COMMIT   ?=
LAYOUT_RUN      ?=
POWER_RUN       ?= $(REPORTS_ROOT)/build/signoff/$(SIGNOFF_NAME)
POWER_FORMAT    ?= rst
POWER_TABLES    ?= $(REPORT_DIR)/power_breakdown.$(if $(filter text,$(POWER_FORMAT)),txt,rst)
POWER_SS_LEAKAGE ?=

REPORT_SCRIPTS  := $(REPORTS_ROOT)/flow/reports
REPORT_MODES    := $(REPORTS_ROOT)/flow/constraints
REPORT_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Corner libraries, as the hand-off views read them
REPORT_SS_LIBS ?= $(HANDOFF_SS_LIBS)
REPORT_FF_LIBS ?= $(HANDOFF_FF_LIBS)

REPORT_LIBERTY := $(REPORT_DIR)/liberty
shift_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(REPORT_LIBERTY)/$(notdir $(lib)),$(lib)))
session_libs = $(if $(filter shift,$(2)),$(call shift_libs,$(REPORT_$(1)_LIBS)),$(REPORT_$(1)_LIBS))

STALL_SESSIONS := SS-func SS-shift FF-func FF-shift
ARRIVAL_SESSIONS := SS FF

.PHONY: stall-report factor-report $(addprefix factor-report-,$(FACTOR_SESSIONS)) integration-figures $(addprefix stall-report-,$(STALL_SESSIONS)) \
  $(addprefix clock-arrival-,$(ARRIVAL_SESSIONS)) report-inputs report-liberty power-breakdown

# Check the inputs before any session
report-inputs:
	@test -n "$(strip $(REPORT_SS_LIBS))" -a -n "$(strip $(REPORT_FF_LIBS))" || \
	  { echo "reports: FAIL, no corner libraries (include tools/handoff.mk, or set REPORT_SS_LIBS and REPORT_FF_LIBS)"; exit 1; }
	@for file in $(REPORT_DEF) $(REPORT_SPEF) $(REPORT_NETLIST); do \
	  test -s $$file || { echo "reports: FAIL, no layout file $$file"; exit 1; }; \
	done
	@mkdir -p $(REPORT_DIR)
	@echo "reports: layout $(REPORT_DEF) (commit $(or $(LAYOUT_COMMIT),not given), run $(or $(LAYOUT_RUN),not given))"

# Copy the sequential libraries for shift mode
# The clock gates' falling arc carries a when condition on ENA and SE. With scan_en held high in shift
# mode the timer loses the rising edge behind every gate, so the shift sessions read copies without
# that line, as the sign-off's timing does. Functional mode holds scan_en low and reads the kit's files.
report-liberty: report-inputs
	@mkdir -p $(REPORT_LIBERTY)
	@for lib in $(REPORT_SS_LIBS) $(REPORT_FF_LIBS); do \
	  case $$lib in *_SEQ_*) \
	    copy=$(REPORT_LIBERTY)/$$(basename $$lib); \
	    sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $$copy || exit 1; \
	    removed=$$(( $$(grep -c "" $$lib) - $$(grep -c "" $$copy) )); \
	    [ $$removed -gt 0 ] || { echo "reports: FAIL, no clock gate condition found in $$lib"; exit 1; }; \
	    echo "reports: $$copy without $$removed clock gate conditions";; \
	  esac; \
	done

# One timer session per corner and mode
# Setup is timed at SS and hold at FF, each in a session that holds that corner's libraries alone.
define stall_session
stall-report-$(1)-$(2): report-inputs $(if $(filter shift,$(2)),report-liberty)
	@echo "stall-report: mode $(2) at $(1), log in $(REPORT_DIR)/stall_broadcast_$(1)_$(2).log"
	@rm -f $(REPORT_DIR)/stall_broadcast_$(1)_$(2).log
	@status=0; \
	PLATFORM_DIR=$(REPORT_PLATFORM) LAYOUT_DEF=$(REPORT_DEF) LAYOUT_SPEF=$(REPORT_SPEF) \
	  MODE_SDC_FILE=$(REPORT_MODES)/rop_blender_$(2).sdc LIBERTY_FILES="$(call session_libs,$(1),$(2))" \
	  REPORT_CORNER=$(1) REPORT_MODE=$(2) REPORT_DIR=$(REPORT_DIR) \
	  $(OPENROAD) -no_init -threads $(REPORT_THREADS) -log $(REPORT_DIR)/stall_broadcast_$(1)_$(2).log \
	  -exit $(REPORT_SCRIPTS)/stall_broadcast.tcl > $(REPORT_DIR)/stall_broadcast_$(1)_$(2).out 2>&1 || status=$$$$?; \
	grep -h "^stall_broadcast: " $(REPORT_DIR)/stall_broadcast_$(1)_$(2).log; \
	if [ $$$$status -ne 0 ] || ! grep -q "^stall_broadcast: PASS" $(REPORT_DIR)/stall_broadcast_$(1)_$(2).log; then \
	  tail -n 5 $(REPORT_DIR)/stall_broadcast_$(1)_$(2).out; \
	  echo "stall-report: FAIL, mode $(2) at $(1), exit $$$$status"; exit 1; \
	fi
endef
$(foreach session,$(STALL_SESSIONS),$(eval $(call stall_session,$(word 1,$(subst -, ,$(session))),$(word 2,$(subst -, ,$(session))))))

# Stall and broadcast record
stall-report: stall-report-SS-func stall-report-SS-shift .WAIT stall-report-FF-func stall-report-FF-shift
	@{ echo "Stall and broadcast timing of $(REPORT_DEF)"; \
	  echo "layout commit $(or $(LAYOUT_COMMIT),not given), run $(or $(LAYOUT_RUN),not given)"; \
	  echo "written by make stall-report with flow/reports/stall_broadcast.tcl"; \
	  echo "parasitics $(REPORT_SPEF), derates as each Derating section shows; the sign-off command's own figures rule"; \
	  for session in $(STALL_SESSIONS); do \
	    sed -n '/^== /,$$p' $(REPORT_DIR)/stall_broadcast_$$(echo $$session | tr - _).log; \
	  done; } > $(REPORT_DIR)/stall_broadcast.rpt
	@echo "stall-report: PASS, record in $(REPORT_DIR)/stall_broadcast.rpt"

# Stage R factor paths, setup at SS and hold at FF in functional mode
FACTOR_SESSIONS := SS FF
FACTOR_LABEL ?= $(SIGNOFF_NAME)

define factor_session
factor-report-$(1): report-inputs
	@echo "factor-report: $(FACTOR_LABEL) at $(1), log in $(REPORT_DIR)/factor_paths_$(1).log"
	@rm -f $(REPORT_DIR)/factor_paths_$(1).log
	@status=0; \
	PLATFORM_DIR=$(REPORT_PLATFORM) LAYOUT_DEF=$(REPORT_DEF) LAYOUT_SPEF=$(REPORT_SPEF) \
	  MODE_SDC_FILE=$(REPORT_MODES)/rop_blender_func.sdc LIBERTY_FILES="$(REPORT_$(1)_LIBS)" \
	  REPORT_CORNER=$(1) REPORT_MODE=func \
	  $(OPENROAD) -no_init -threads $(REPORT_THREADS) -log $(REPORT_DIR)/factor_paths_$(1).log \
	  -exit $(REPORT_SCRIPTS)/factor_paths.tcl > $(REPORT_DIR)/factor_paths_$(1).out 2>&1 || status=$$$$?; \
	grep -h "^factor_paths: " $(REPORT_DIR)/factor_paths_$(1).log; \
	if [ $$$$status -ne 0 ] || ! grep -q "^factor_paths: PASS" $(REPORT_DIR)/factor_paths_$(1).log; then \
	  tail -n 5 $(REPORT_DIR)/factor_paths_$(1).out; \
	  echo "factor-report: FAIL, $(1), exit $$$$status"; exit 1; \
	fi
endef
$(foreach corner,$(FACTOR_SESSIONS),$(eval $(call factor_session,$(corner))))

factor-report: $(addprefix factor-report-,$(FACTOR_SESSIONS))

# Clock arrival, one session per corner in functional mode
define arrival_session
clock-arrival-$(1): report-inputs
	@echo "integration-figures: clock arrival at $(1), log in $(REPORT_DIR)/clock_arrival_$(1).log"
	@rm -f $(REPORT_DIR)/clock_arrival_$(1).log
	@status=0; \
	PLATFORM_DIR=$(REPORT_PLATFORM) LAYOUT_DEF=$(REPORT_DEF) LAYOUT_SPEF=$(REPORT_SPEF) \
	  MODE_SDC_FILE=$(REPORT_MODES)/rop_blender_func.sdc LIBERTY_FILES="$(REPORT_$(1)_LIBS)" \
	  REPORT_CORNER=$(1) REPORT_MODE=func \
	  $(OPENROAD) -no_init -threads $(REPORT_THREADS) -log $(REPORT_DIR)/clock_arrival_$(1).log \
	  -exit $(REPORT_SCRIPTS)/clock_arrival.tcl > $(REPORT_DIR)/clock_arrival_$(1).out 2>&1 || status=$$$$?; \
	grep -h "^clock_arrival: " $(REPORT_DIR)/clock_arrival_$(1).log; \
	if [ $$$$status -ne 0 ] || ! grep -q "^clock_arrival: PASS" $(REPORT_DIR)/clock_arrival_$(1).log; then \
	  tail -n 5 $(REPORT_DIR)/clock_arrival_$(1).out; \
	  echo "integration-figures: FAIL, clock arrival at $(1), exit $$$$status"; exit 1; \
	fi
endef
$(foreach corner,$(ARRIVAL_SESSIONS),$(eval $(call arrival_session,$(corner))))

# Paths of a metal-only ECO at one corner, on the start layout and on the ECO's
# The start layout is the block's final one; paths through nets that the ECO added are missing there.
ECO_PATH_NETS ?= $(REPORTS_ROOT)/build/flow$(LEVEL_SUFFIX)/results/asap7/rop_blender/base/6_$(ECO)_nets.tcl
ECO_PATH_LAYOUTS := start eco
ECO_PATH_start := $(REPORTS_ROOT)/build/flow/final
ECO_PATH_eco := $(REPORT_LAYOUT)
define eco_path_session
eco-paths-$(1)-$(2): report-inputs
	@status=0; \
	PLATFORM_DIR=$(REPORT_PLATFORM) LAYOUT_DEF=$(ECO_PATH_$(1))/rop_blender.def LAYOUT_SPEF=$(ECO_PATH_$(1))/rop_blender.spef \
	  MODE_SDC_FILE=$(REPORT_MODES)/rop_blender_func.sdc LIBERTY_FILES="$(REPORT_$(2)_LIBS)" \
	  REPORT_CORNER=$(2) REPORT_MODE=func ECO_NETS=$(ECO_PATH_NETS) \
	  $(OPENROAD) -no_init -threads $(REPORT_THREADS) -log $(REPORT_DIR)/eco_paths_$(1)_$(2).log \
	  -exit $(REPORT_SCRIPTS)/eco_paths.tcl > $(REPORT_DIR)/eco_paths_$(1)_$(2).out 2>&1 || status=$$$$?; \
	if [ $$$$status -ne 0 ] || ! grep -q "^eco_paths: PASS" $(REPORT_DIR)/eco_paths_$(1)_$(2).log; then \
	  tail -n 5 $(REPORT_DIR)/eco_paths_$(1)_$(2).out; \
	  echo "eco-paths: FAIL, $(1) layout at $(2), exit $$$$status"; exit 1; \
	fi
endef
$(foreach layout,$(ECO_PATH_LAYOUTS),$(foreach corner,$(ARRIVAL_SESSIONS),$(eval $(call eco_path_session,$(layout),$(corner)))))

.PHONY: eco-paths
eco-paths: $(foreach layout,$(ECO_PATH_LAYOUTS),$(foreach corner,$(ARRIVAL_SESSIONS),eco-paths-$(layout)-$(corner)))
	@test -n "$(ECO_METAL)" || { echo "eco-paths: FAIL, give a metal-only ECO level"; exit 1; }
	@{ echo "Paths of $(ECO) at the sign-off's bars, functional mode, written by make eco-paths"; \
	  for corner in $(ARRIVAL_SESSIONS); do for layout in $(ECO_PATH_LAYOUTS); do \
	    echo "== $$layout layout, $$corner"; grep -h "^eco_paths: " $(REPORT_DIR)/eco_paths_$${layout}_$${corner}.log; \
	  done; done; } | tee $(REPORT_DIR)/eco_paths.rpt

# Zoomed pictures of a metal-only ECO, one for each edit, from the ECO's final DEF
# A metal-only ECO names its edits as ECO_PICTURE_EDITS_NAME, each a picture name and its cell patterns.
.PHONY: eco-pictures
eco-pictures:
	@test -n "$(ECO_METAL)" || { echo "eco-pictures: FAIL, give a metal-only ECO level"; exit 1; }
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(REPORT_PLATFORM) ECO_DEF=$(REPORT_DEF) ECO_NETS=$(ECO_PATH_NETS) \
	  ECO_PICTURE_DIR=$(REPORTS_ROOT)/runs/images ECO_PICTURE_STEM=rop_blender_$(ECO) \
	  ECO_PICTURE_EDITS="$(ECO_PICTURE_EDITS_$(ECO))" \
	  $(OPENROAD) -no_init -threads $(REPORT_THREADS) -exit $(REPORTS_ROOT)/flow/scripts/eco_pictures.tcl \
	  > $(REPORT_DIR)/eco_pictures.log 2>&1; status=$$?; grep "^eco_pictures: " $(REPORT_DIR)/eco_pictures.log; \
	  [ $$status -eq 0 ] && ! grep -q "^eco_pictures: FAIL" $(REPORT_DIR)/eco_pictures.log

# Integration record
# Each level keeps its figures in its own report folder. The tables hold one column for every level
# whose figures are there, so a later level, such as an ECO, adds its column by running this target.
integration-figures: $(addprefix clock-arrival-,$(ARRIVAL_SESSIONS))
	@$(PYTHON) $(REPORT_SCRIPTS)/integration_figures.py --def $(REPORT_DEF) --netlist $(REPORT_NETLIST) \
	  --signoff-report $(SIGNOFF_REPORT) --limits $(REPORTS_ROOT)/signoff/$(SIGNOFF_NAME).limits.toml \
	  --commit "$(LAYOUT_COMMIT)" --run "$(LAYOUT_RUN)" --level $(SIGNOFF_NAME) \
	  --arrival-logs $(foreach corner,$(ARRIVAL_SESSIONS),$(REPORT_DIR)/clock_arrival_$(corner).log) \
	  --json $(REPORT_DIR)/integration_figures.json --tables $(REPORT_DIR)/integration_tables.rst \
	  --levels '$(REPORTS_ROOT)/build/reports*/integration_figures.json' \
	  > $(REPORT_DIR)/integration_figures.log; \
	status=$$?; cat $(REPORT_DIR)/integration_figures.log; \
	[ $$status -eq 0 ] || { echo "integration-figures: FAIL"; exit 1; }
	@{ echo "Integration figures of $(REPORT_DEF)"; \
	  echo "written by make integration-figures with flow/reports/clock_arrival.tcl and integration_figures.py"; \
	  echo "parasitics $(REPORT_SPEF), derates of the functional constraints; the sign-off command's own figures rule"; \
	  echo ""; echo "== Clock arrival, mode func =="; \
	  grep -h "^clock_arrival: " $(foreach corner,$(ARRIVAL_SESSIONS),$(REPORT_DIR)/clock_arrival_$(corner).log); \
	  echo ""; cat $(REPORT_DIR)/integration_figures.log; } > $(REPORT_DIR)/integration_figures.rpt
	@echo "integration-figures: PASS, record in $(REPORT_DIR)/integration_figures.rpt, tables in $(REPORT_DIR)/integration_tables.rst"

# Power of a sign-off run by group and unit, banks, clock gates, idle clocks and leakage
# The tables name the command that writes them again.
POWER_REGENERATE = $(strip make $(if $(POWER_SS_LEAKAGE),leakage-report) power-breakdown POWER_RUN=$(POWER_RUN) \
  $(if $(POWER_SS_LEAKAGE),LEAKAGE_TSV=$(POWER_SS_LEAKAGE) POWER_SS_LEAKAGE=$(POWER_SS_LEAKAGE)) \
  $(if $(LAYOUT_COMMIT),LAYOUT_COMMIT=$(LAYOUT_COMMIT)) $(if $(LAYOUT_RUN),LAYOUT_RUN=$(LAYOUT_RUN)) POWER_FORMAT=$(POWER_FORMAT))

# The run's own power table, activity, netlist and bank view are read; SS leakage comes from
# make leakage-report (tools/power.mk) when POWER_SS_LEAKAGE names its table.
power-breakdown:
	@mkdir -p $(REPORT_DIR)
	@$(PYTHON) $(REPORTS_ROOT)/flow/power_breakdown.py --run $(POWER_RUN) \
	  $(if $(POWER_SS_LEAKAGE),--ss-leakage $(POWER_SS_LEAKAGE)) --tables $(POWER_TABLES) --format $(POWER_FORMAT) \
	  --layout "commit $(or $(LAYOUT_COMMIT),not given), run $(or $(LAYOUT_RUN),not given)" \
	  --regenerate "$(POWER_REGENERATE)" \
	  > $(REPORT_DIR)/power_breakdown.log; \
	status=$$?; cat $(REPORT_DIR)/power_breakdown.log; \
	[ $$status -eq 0 ] || { echo "power-breakdown: FAIL, exit $$status"; exit 1; }
	@echo "power-breakdown: PASS, tables in $(POWER_TABLES)"

# Cell area and placement by unit, wires across the middle band and the cells on the bank nets
UNIT_LAYOUT_DEF     ?= $(REPORT_DEF)
UNIT_LAYOUT_NETLIST ?= $(REPORT_NETLIST)
UNIT_LAYOUT_LEFS    ?= $(addprefix $(REPORT_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef)

.PHONY: unit-layout
unit-layout:
	@mkdir -p $(REPORT_DIR)
	@set -o pipefail; \
	$(PYTHON) $(REPORT_SCRIPTS)/unit_layout.py --def $(UNIT_LAYOUT_DEF) --netlist $(UNIT_LAYOUT_NETLIST) \
	  --lef $(UNIT_LAYOUT_LEFS) | tee $(REPORT_DIR)/unit_layout.txt || { echo "unit-layout: FAIL"; exit 1; }
	@echo "unit-layout: PASS, figures in $(REPORT_DIR)/unit_layout.txt"

# Reference pins of the hand-off and sign-off constraints
REFERENCE_HANDOFF ?= $(or $(HANDOFF_DIR),$(REPORTS_ROOT)/build/handoff)
REFERENCE_SIGNOFF ?= $(REPORTS_ROOT)/build/signoff/$(SIGNOFF_NAME)
REFERENCE_LIST    := $(REPORT_DIR)/reference_pins.list
REFERENCE_SESSIONS := SS-func SS-shift FF-func FF-shift
REFERENCE_LOGS     = $(foreach session,$(REFERENCE_SESSIONS),$(REPORT_DIR)/reference_pins_$(subst -,_,$(session)).log)
REFERENCE_REGENERATE = $(strip make reference-pins REPORT_LAYOUT=$(REPORT_LAYOUT) REFERENCE_HANDOFF=$(REFERENCE_HANDOFF) \
  REFERENCE_SIGNOFF=$(REFERENCE_SIGNOFF) $(if $(LAYOUT_COMMIT),LAYOUT_COMMIT=$(LAYOUT_COMMIT)) \
  $(if $(LAYOUT_RUN),LAYOUT_RUN=$(LAYOUT_RUN)))

.PHONY: reference-pins reference-pins-list $(addprefix reference-pins-,$(REFERENCE_SESSIONS))

# Compare the files and list the pins to measure
reference-pins-list: report-inputs
	@echo "reference-pins: hand-off $(REFERENCE_HANDOFF), sign-off run $(REFERENCE_SIGNOFF)"
	@$(PYTHON) $(REPORT_SCRIPTS)/reference_pins.py --handoff $(REFERENCE_HANDOFF) --signoff $(REFERENCE_SIGNOFF) \
	  --pins $(REFERENCE_LIST) > $(REPORT_DIR)/reference_pins_list.log; \
	status=$$?; grep -E "DIFFER|differences|pins to measure|FAIL" $(REPORT_DIR)/reference_pins_list.log; \
	[ $$status -eq 0 ] || { echo "reference-pins: FAIL, exit $$status"; exit 1; }

# One timer session per corner and mode, each measuring every listed pin of its mode
define reference_session
reference-pins-$(1)-$(2): reference-pins-list $(if $(filter shift,$(2)),report-liberty)
	@echo "reference-pins: mode $(2) at $(1), log in $(REPORT_DIR)/reference_pins_$(1)_$(2).log"
	@rm -f $(REPORT_DIR)/reference_pins_$(1)_$(2).log
	@status=0; \
	PLATFORM_DIR=$(REPORT_PLATFORM) LAYOUT_DEF=$(REPORT_DEF) LAYOUT_SPEF=$(REPORT_SPEF) \
	  MODE_SDC_FILE=$(REPORT_MODES)/rop_blender_$(2).sdc LIBERTY_FILES="$(call session_libs,$(1),$(2))" \
	  REPORT_CORNER=$(1) REPORT_MODE=$(2) REFERENCE_PINS=$(REFERENCE_LIST) \
	  $(OPENROAD) -no_init -threads $(REPORT_THREADS) -log $(REPORT_DIR)/reference_pins_$(1)_$(2).log \
	  -exit $(REPORT_SCRIPTS)/reference_pins.tcl > $(REPORT_DIR)/reference_pins_$(1)_$(2).out 2>&1 || status=$$$$?; \
	grep -h "^reference_pins: " $(REPORT_DIR)/reference_pins_$(1)_$(2).log; \
	if [ $$$$status -ne 0 ] || ! grep -q "^reference_pins: PASS" $(REPORT_DIR)/reference_pins_$(1)_$(2).log; then \
	  tail -n 5 $(REPORT_DIR)/reference_pins_$(1)_$(2).out; \
	  echo "reference-pins: FAIL, mode $(2) at $(1), exit $$$$status"; exit 1; \
	fi
endef
$(foreach session,$(REFERENCE_SESSIONS),$(eval $(call reference_session,$(word 1,$(subst -, ,$(session))),$(word 2,$(subst -, ,$(session))))))

# Reference pin record
# The sessions run one at a time, because each takes the report threads.
reference-pins: reference-pins-SS-func .WAIT reference-pins-SS-shift .WAIT reference-pins-FF-func .WAIT \
  reference-pins-FF-shift
	@$(PYTHON) $(REPORT_SCRIPTS)/reference_pins.py --handoff $(REFERENCE_HANDOFF) --signoff $(REFERENCE_SIGNOFF) \
	  --arrivals $(REFERENCE_LOGS) --commit "$(LAYOUT_COMMIT)" --run "$(LAYOUT_RUN)" \
	  > $(REPORT_DIR)/reference_pins.log; \
	status=$$?; [ $$status -eq 0 ] || { cat $(REPORT_DIR)/reference_pins.log; echo "reference-pins: FAIL, exit $$status"; exit 1; }
	@{ echo "Reference pins of the port budgets, layout $(REPORT_DEF)"; \
	  echo "layout commit $(or $(LAYOUT_COMMIT),not given), run $(or $(LAYOUT_RUN),not given)"; \
	  echo "written by $(REFERENCE_REGENERATE)"; \
	  echo "arrivals on $(REPORT_SPEF) with the derates of each mode; the sign-off command's own figures rule"; \
	  echo ""; cat $(REPORT_DIR)/reference_pins.log; } > $(REPORT_DIR)/reference_pins.rpt
	@sed -n '/^== /,$$p' $(REPORT_DIR)/reference_pins.rpt
	@echo "reference-pins: PASS, record in $(REPORT_DIR)/reference_pins.rpt"

# Windows that sign-off's DRC draws have checked
# Each draw is a run of the drc check alone with its own seed and folder, for example
# signoff run signoff/rop_blender.toml --only drc --seed 3 --out build/signoff/drc-s3
# The final DEF of the level places the bank rows, so that the windows left between them are listed.
DRC_RUNS ?= $(REPORTS_ROOT)/build/signoff/$(SIGNOFF_NAME)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Cells of an ECO whose windows are counted: a functional ECO's own cells, or a metal-only ECO's spares,
# sinks and branch drivers as its edit report names them
DRC_ECO_ROUTES = $(REPORTS_ROOT)/build/flow$(LEVEL_SUFFIX)/results/asap7/rop_blender/base/6_$(ECO)_routed.def:$(REPORTS_ROOT)/build/flow$(LEVEL_SUFFIX)/results/asap7/rop_blender/base/6_$(ECO)_routed.def.nets
DRC_ECO_REPORT = $(REPORTS_ROOT)/build/flow$(LEVEL_SUFFIX)/reports/asap7/rop_blender/base/6_$(ECO)_edit.rpt
DRC_ECO_CELLS = $(if $(ECO_METAL),$(shell awk '$$1 == "gate" {print $$4} $$1 == "sink" || $$1 == "branch" {sub("/[^/]*$$", "", $$($$1 == "sink" ? 2 : 5)); print $$($$1 == "sink" ? 2 : 5)}' \
  $(DRC_ECO_REPORT) | sed 's/[$$].*//; s/\\//g' | sort -u | paste -sd, -))

.PHONY: drc-windows
drc-windows:
	$(KLAYOUT_PYTHON) $(REPORTS_ROOT)/flow/drc_windows.py $(DRC_RUNS) \
	  --def $(REPORT_DEF) --macro-lef $(REPORT_PLATFORM)/lef/fakeram_256x64.lef \
	  $(if $(ECO_METAL),--cell-names '$(DRC_ECO_CELLS)' --routes $(DRC_ECO_ROUTES),$(if $(ECO),--cells $(ECO)_))

# Port timing of the level's hand-off models against a reference set
# The reference is the block's views unless LIBERTY_REFERENCE names another folder, for example an
# earlier release's views of the same level. The tables are compared inside both index ranges only.
LIBERTY_REFERENCE ?= $(REPORTS_ROOT)/build/handoff
.PHONY: compare-liberty
compare-liberty:
	@mkdir -p $(REPORT_DIR)
	@set -o pipefail; for corner in ss ff; do \
	  echo "compare-liberty: $(SIGNOFF_NAME) in $(HANDOFF_DIR) against $(LIBERTY_REFERENCE) at $$corner"; \
	  $(PYTHON) $(REPORTS_ROOT)/flow/compare_liberty.py $(LIBERTY_REFERENCE)/rop_blender_$$corner.lib \
	    $(HANDOFF_DIR)/rop_blender_$$corner.lib | tee $(REPORT_DIR)/compare_liberty_$$corner.txt || exit 1; \
	done
	@echo "compare-liberty: PASS, figures in $(REPORT_DIR)/compare_liberty_ss.txt and compare_liberty_ff.txt"
