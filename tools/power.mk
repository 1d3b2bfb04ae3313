# Leakage at the slow corner

LEAKAGE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME       ?= /opt/orfs/flow
LAYPNR          ?= /usr/local/bin/laypnr
LEAKAGE_DIR     ?= $(LEAKAGE_ROOT)/build/reports$(LEVEL_SUFFIX)
LEAKAGE_TSV     ?= $(LEAKAGE_DIR)/leakage_ss.tsv
LEAKAGE_THREADS := 4

# Layout of the sign-off run (POWER_RUN)
# Read the DEF with the LEFs. laypnr 0.25 refuses the sign-off's final.odb, which OpenROAD wrote in
# an older schema. A database of laypnr's own schema can be given instead.
LEAKAGE_LAYOUT  ?= $(or $(POWER_RUN),$(LEAKAGE_ROOT)/build/signoff/$(SIGNOFF_NAME))/layout/final.def

# Slow libraries of the hand-off
# The list holds the banks' view too, which is typical only.
LEAKAGE_LIBS    ?= $(HANDOFF_SS_LIBS)

.PHONY: leakage-report

# Leakage per instance at SS
leakage-report:
	@test -n "$(strip $(LEAKAGE_LIBS))" || { echo "leakage-report: FAIL, no libraries (include tools/handoff.mk)"; exit 1; }
	@test -s $(LEAKAGE_LAYOUT) || { echo "leakage-report: FAIL, no layout $(LEAKAGE_LAYOUT)"; exit 1; }
	@mkdir -p $(LEAKAGE_DIR)
	@rm -f $(LEAKAGE_TSV) $(LEAKAGE_DIR)/leakage_ss.log
	@status=0; \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIBERTY_FILES="$(LEAKAGE_LIBS)" LAYOUT=$(LEAKAGE_LAYOUT) \
	  LEAKAGE_TSV=$(LEAKAGE_TSV) LEAKAGE_CORNER=SS \
	  $(LAYPNR) -no_init -threads $(LEAKAGE_THREADS) -log $(LEAKAGE_DIR)/leakage_ss.log \
	  -exit $(LEAKAGE_ROOT)/flow/scripts/leakage_report.tcl > $(LEAKAGE_DIR)/leakage_ss.out 2>&1 || status=$$?; \
	grep -h "^leakage_report: " $(LEAKAGE_DIR)/leakage_ss.log; \
	if [ $$status -ne 0 ] || ! grep -q "^leakage_report: PASS" $(LEAKAGE_DIR)/leakage_ss.log; then \
	  tail -n 5 $(LEAKAGE_DIR)/leakage_ss.out; \
	  echo "leakage-report: FAIL, exit $$status"; exit 1; \
	fi
	@echo "leakage-report: PASS, table in $(LEAKAGE_TSV)"
