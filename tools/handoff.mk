# Hand-off views

HANDOFF_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME       ?= /opt/orfs/flow
LAYPNR          ?= /usr/local/bin/laypnr
OPENROAD        ?= openroad
PYTHON          ?= python3
HANDOFF_DIR     ?= $(HANDOFF_ROOT)/build/handoff$(LEVEL_SUFFIX)
HANDOFF_LAYOUT  ?= $(or $(FINAL_DIR),$(HANDOFF_ROOT)/build/flow/final)
HANDOFF_THREADS := 4

# The fast grade and an ECO level take the block's place on the die, so their pins are held to the
# block's LEF, which is brought up to date first.
HANDOFF_PINS_LIKE_fast := $(HANDOFF_ROOT)/build/handoff/rop_blender.lef
HANDOFF_PINS_LIKE := $(if $(ECO),$(HANDOFF_ROOT)/build/handoff/rop_blender.lef,$(HANDOFF_PINS_LIKE_$(GRADE)))

HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_STAMPS   := $(HANDOFF_DIR)/stamps
HANDOFF_SCRIPTS  := $(HANDOFF_ROOT)/flow/scripts
HANDOFF_MODES    := $(HANDOFF_ROOT)/flow/constraints
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/model_sdc

# Corner libraries, as the flow reads them
# The dates pin one file of each group, because the fast RVT SIMPLE group comes in two releases.
handoff_libs = $(foreach flavour,LVT RVT SLVT,\
  $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
  $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz) \
  $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x64.lib
HANDOFF_SS_LIBS := $(call handoff_libs,SS)
HANDOFF_FF_LIBS := $(call handoff_libs,FF)

HANDOFF_VIEWS := $(HANDOFF_DIR)/rop_blender.lef \
  $(HANDOFF_DIR)/rop_blender_ss.lib $(HANDOFF_DIR)/rop_blender_ff.lib \
  $(HANDOFF_DIR)/rop_blender.v $(HANDOFF_DIR)/rop_blender.spef $(HANDOFF_DIR)/rop_blender.gds \
  $(HANDOFF_DIR)/rop_blender_func.sdc $(HANDOFF_DIR)/rop_blender_shift.sdc \
  $(HANDOFF_DIR)/rop_blender_scan.txt

.PHONY: handoff handoff-lef handoff-lib-ss handoff-lib-ff handoff-netlist handoff-spef handoff-gds \
  handoff-sdc handoff-scan handoff-check FORCE

handoff: $(HANDOFF_VIEWS) $(if $(HANDOFF_PINS_LIKE),handoff-reference)
	$(HANDOFF_CHECK)


.PHONY: handoff-reference
handoff-reference:
	$(MAKE) -C $(HANDOFF_ROOT) handoff-lef OUTLINE=block GRADE=standard ECO=

handoff-lef: $(HANDOFF_DIR)/rop_blender.lef
handoff-lib-ss: $(HANDOFF_DIR)/rop_blender_ss.lib
handoff-lib-ff: $(HANDOFF_DIR)/rop_blender_ff.lib
handoff-netlist: $(HANDOFF_DIR)/rop_blender.v
handoff-spef: $(HANDOFF_DIR)/rop_blender.spef
handoff-gds: $(HANDOFF_DIR)/rop_blender.gds
handoff-sdc: $(HANDOFF_DIR)/rop_blender_func.sdc $(HANDOFF_DIR)/rop_blender_shift.sdc
handoff-scan: $(HANDOFF_DIR)/rop_blender_scan.txt

# Hash each view's inputs
# A stamp is rewritten only when the hashes change, so that a view is redone for new content and
# never for a new date alone. Where the flow is included, the final layout is brought up to date first.
define handoff_stamp
$(HANDOFF_STAMPS)/$(1).sha: FORCE | $(FINAL_DEF) $(FINAL_GDS)
	@mkdir -p $$(@D)
	@sha256sum $(2) $(HANDOFF_ROOT)/tools/handoff.mk > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff: $(1) inputs changed"; fi
endef
MODE_INPUTS = $(wildcard $(HANDOFF_MODES)/*.sdc) /opt/signoff/sdc.tcl
$(eval $(call handoff_stamp,lef,$(HANDOFF_LAYOUT)/rop_blender.def $(HANDOFF_SCRIPTS)/handoff_abstract.tcl))
$(eval $(call handoff_stamp,model_sdc,$(MODE_INPUTS)))
$(eval $(call handoff_stamp,lib_ss,$(HANDOFF_LAYOUT)/rop_blender.def $(HANDOFF_LAYOUT)/rop_blender.spef \
  $(MODE_INPUTS) $(HANDOFF_SCRIPTS)/handoff_timing.tcl $(HANDOFF_SS_LIBS)))
$(eval $(call handoff_stamp,lib_ff,$(HANDOFF_LAYOUT)/rop_blender.def $(HANDOFF_LAYOUT)/rop_blender.spef \
  $(MODE_INPUTS) $(HANDOFF_SCRIPTS)/handoff_timing.tcl $(HANDOFF_FF_LIBS)))
$(eval $(call handoff_stamp,sdc,$(HANDOFF_LAYOUT)/rop_blender.def $(MODE_INPUTS) \
  $(HANDOFF_SCRIPTS)/handoff_sdc.tcl $(HANDOFF_SS_LIBS)))
$(foreach suffix,v spef gds,$(eval $(call handoff_stamp,$(suffix),$(HANDOFF_LAYOUT)/rop_blender.$(suffix))))
$(eval $(call handoff_stamp,scan,$(HANDOFF_LAYOUT)/rop_blender.v $(HANDOFF_ROOT)/flow/scan_view.py))

# LEF abstract
$(HANDOFF_DIR)/rop_blender.lef: $(HANDOFF_STAMPS)/lef.sha
	@echo "handoff: LEF abstract"
	@rm -f $@
	@mkdir -p $(HANDOFF_DIR)/logs
	PLATFORM_DIR=$(HANDOFF_PLATFORM) LAYOUT_DEF=$(HANDOFF_LAYOUT)/rop_blender.def ABSTRACT_LEF=$@ \
	  $(LAYPNR) -no_init -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/logs/lef.log \
	  -exit $(HANDOFF_SCRIPTS)/handoff_abstract.tcl

# Functional constraints without driving cells
# write_timing_model adds the clock port's driving cell to every arc, so the models are cut from a
# copy of the mode files with every set_driving_cell line taken out. The copies stay together, as
# the mode file sources the common one from its own folder.
$(HANDOFF_MODEL_SDC)/rop_blender_func.sdc: $(HANDOFF_STAMPS)/model_sdc.sha
	@rm -rf $(@D)
	@mkdir -p $(@D)
	for file in $(HANDOFF_MODES)/*.sdc; do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	! grep -l set_driving_cell $(@D)/*.sdc
	@echo "handoff: constraints without driving cells in $(@D)"

# Timing models, one session per corner
define handoff_model
$(HANDOFF_DIR)/rop_blender_$(1).lib: $(HANDOFF_STAMPS)/lib_$(1).sha $(HANDOFF_MODEL_SDC)/rop_blender_func.sdc
	@echo "handoff: $(1) timing model"
	@rm -f $$@
	@mkdir -p $(HANDOFF_DIR)/logs
	PLATFORM_DIR=$(HANDOFF_PLATFORM) LAYOUT_DEF=$(HANDOFF_LAYOUT)/rop_blender.def \
	  LAYOUT_SPEF=$(HANDOFF_LAYOUT)/rop_blender.spef MODE_SDC_FILE=$(HANDOFF_MODEL_SDC)/rop_blender_func.sdc \
	  LIBERTY_FILES="$(2)" TIMING_MODEL=$$@ MODEL_LIBRARY=rop_blender_$(1) \
	  $(LAYPNR) -no_init -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/logs/lib_$(1).log \
	  -exit $(HANDOFF_SCRIPTS)/handoff_timing.tcl
endef
$(eval $(call handoff_model,ss,$(HANDOFF_SS_LIBS)))
$(eval $(call handoff_model,ff,$(HANDOFF_FF_LIBS)))

# Mode constraints, resolved against the layout
$(HANDOFF_DIR)/rop_blender_func.sdc $(HANDOFF_DIR)/rop_blender_shift.sdc &: $(HANDOFF_STAMPS)/sdc.sha
	@echo "handoff: mode constraints"
	@rm -f $(HANDOFF_DIR)/rop_blender_func.sdc $(HANDOFF_DIR)/rop_blender_shift.sdc
	@mkdir -p $(HANDOFF_DIR)/logs
	for mode in func shift; do \
	  PLATFORM_DIR=$(HANDOFF_PLATFORM) LAYOUT_DEF=$(HANDOFF_LAYOUT)/rop_blender.def \
	    MODE_SDC_FILE=$(HANDOFF_MODES)/rop_blender_$$mode.sdc LIBERTY_FILES="$(HANDOFF_SS_LIBS)" \
	    MODE_SDC_OUT=$(HANDOFF_DIR)/rop_blender_$$mode.sdc \
	    $(LAYPNR) -no_init -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/logs/sdc_$$mode.log \
	    -exit $(HANDOFF_SCRIPTS)/handoff_sdc.tcl || exit 1; \
	done

# Netlist, parasitics and GDS of the final layout
define handoff_copy
$(HANDOFF_DIR)/rop_blender.$(1): $(HANDOFF_STAMPS)/$(1).sha
	@rm -f $$@
	cp $(HANDOFF_LAYOUT)/rop_blender.$(1) $$@
endef
$(foreach suffix,v spef gds,$(eval $(call handoff_copy,$(suffix))))

# Scan chains traced in the final netlist
$(HANDOFF_DIR)/rop_blender_scan.txt: $(HANDOFF_STAMPS)/scan.sha
	@rm -f $@
	$(PYTHON) $(HANDOFF_ROOT)/flow/scan_view.py $(HANDOFF_LAYOUT)/rop_blender.v -o $@

# Check the views
HANDOFF_CHECK = $(PYTHON) $(HANDOFF_ROOT)/flow/check_views.py --dir $(HANDOFF_DIR) \
  --config $(HANDOFF_ROOT)/flow/config.mk --outline $(OUTLINE) --openroad $(OPENROAD) \
  --core-period-ps $(CORE_PERIOD_PS) $(if $(HANDOFF_PINS_LIKE),--pins-like $(HANDOFF_PINS_LIKE))

handoff-check:
	$(HANDOFF_CHECK)
