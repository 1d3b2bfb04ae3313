# Physical flow

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME    ?= /opt/orfs/flow
LAYPNR       ?= /usr/local/bin/laypnr
OPENROAD     ?= openroad
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow$(LEVEL_SUFFIX)
FLOW_NETLIST ?= $(FLOW_ROOT)/$(SYNTH_DIR)/rop_blender.v
FLOW_SDC     ?= $(FLOW_ROOT)/flow/constraints/rop_blender_func.sdc
SHIFT_SDC    ?= $(FLOW_ROOT)/flow/constraints/rop_blender_shift.sdc
FLOW_THREADS := 8

FLOW_RESULTS := $(FLOW_WORK)/results/asap7/rop_blender/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/rop_blender/base
FLOW_STAMPS  := $(FLOW_WORK)/stamps
PLACED_DEF   := $(FLOW_WORK)/placed/rop_blender.def
PLACED_IMAGE := $(FLOW_WORK)/images/rop_blender_placed.png
ROUTED_IMAGE_block-standard   := $(FLOW_ROOT)/doc/images/rop_blender_routed.png
ROUTED_IMAGE_compact-standard := $(FLOW_ROOT)/runs/images/rop_blender_compact_routed.png
ROUTED_IMAGE_block-fast       := $(FLOW_ROOT)/runs/images/rop_blender_fast_routed.png
ROUTED_IMAGE := $(ROUTED_IMAGE_$(LEVEL))
FINAL_DIR    := $(FLOW_WORK)/final
FINAL_DEF    := $(FINAL_DIR)/rop_blender.def
FINAL_GDS    := $(FINAL_DIR)/rop_blender.gds
INSERTION_LIMIT_PS ?= 350

# Calibrated extraction rules
# The timing ECO and the final report extract with a copy of the platform's rules whose layer
# capacitance is scaled by the factors of flow/extraction.mk, and with the engine setting of
# tools/extraction.tcl.
include $(FLOW_ROOT)/flow/extraction.mk
SCALED_RULES := $(FLOW_WORK)/rcx/rcx_scaled.rules

# The stock flow runs on the router with the synthesized netlist. The -o options keep it from
# synthesizing again, since the netlist comes from our own synthesis. Its sub-make runs with -j1 whatever
# -j the build was given, because its goals of one stage read each other's results in order (the route
# stage copies the fill stage's database).
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  NUM_CORES=$(FLOW_THREADS) OUTLINE=$(OUTLINE) GRADE=$(GRADE) RCX_RULES=$(SCALED_RULES) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(wildcard $(dir $(FLOW_SDC))*.sdc) /opt/signoff/sdc.tcl \
  $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/tools/flow.mk \
  $(FLOW_ROOT)/flow/scripts/pre_floorplan.tcl $(FLOW_ROOT)/flow/scripts/floorplan.tcl \
  $(FLOW_ROOT)/flow/scripts/scan_swap.tcl \
  $(FLOW_ROOT)/flow/scripts/pdn.tcl $(FLOW_ROOT)/flow/scripts/spare_cells.tcl $(FLOW_ROOT)/flow/scripts/fastroute.tcl
PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.sha $(FLOW_ROOT)/flow/scripts/scan_stitch.tcl
DEF_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/scripts/write_placed_def.tcl
PICTURE_INPUTS = $(PLACED_DEF) $(FLOW_ROOT)/flow/scripts/placed_picture.tcl
ROUTED_PICTURE_INPUTS = $(FINAL_DEF) $(FLOW_ROOT)/flow/scripts/routed_picture.py
# Every stage from the clock tree on also hashes the settings, because a setting that only a later stage
# reads (such as ECO_HOLD_MARGIN) leaves the earlier databases byte for byte the same.
CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/scripts/parasitics.tcl \
  $(FLOW_ROOT)/flow/scripts/hold_classes.tcl $(FLOW_ROOT)/flow/scripts/scan_reorder.tcl \
  $(FLOW_ROOT)/flow/scripts/pre_cts.tcl $(FLOW_ROOT)/flow/scripts/post_cts.tcl \
  $(FLOW_ROOT)/flow/scripts/gate_families.tcl $(FLOW_ROOT)/flow/scripts/fastroute.tcl
GRT_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/scripts/post_global_route.tcl
ROUTE_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_ROOT)/flow/config.mk
ECO_INPUTS = $(FLOW_RESULTS)/5_2_routed.odb $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/scripts/eco.tcl $(FLOW_ROOT)/flow/scripts/hold_classes.tcl \
  $(wildcard $(dir $(FLOW_SDC))*.sdc) $(SCALED_RULES) $(FLOW_ROOT)/tools/extraction.tcl
FINAL_INPUTS = $(FLOW_RESULTS)/$(if $(ECO_METAL),6_1_fill,5_route).odb $(FLOW_ROOT)/flow/config.mk $(SCALED_RULES) \
  $(FLOW_ROOT)/tools/extraction.tcl

.PHONY: floorplan place placed-def picture routed-picture cts grt route eco final insertion stage-report FORCE

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
placed-def: $(PLACED_DEF)
picture: $(PLACED_IMAGE)
routed-picture: $(ROUTED_IMAGE)
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_2_routed.odb
eco: $(FLOW_RESULTS)/5_route.odb
final: $(FINAL_DEF) $(FINAL_GDS)

# Hash each stage's inputs
# A stamp is rewritten only when the hashes change, so that a stage is redone for new content and
# never for a new date alone. The stage before is built first and enters by its own stamp or by the
# hash of its result.
define hash_stamp
$(FLOW_STAMPS)/$(1).sha: FORCE | $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef
$(eval $(call hash_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call hash_stamp,place,$(PLACE_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb))
$(eval $(call hash_stamp,def,$(DEF_INPUTS),$(FLOW_RESULTS)/3_place.odb))
$(eval $(call hash_stamp,picture,$(PICTURE_INPUTS),$(PLACED_DEF)))
$(eval $(call hash_stamp,routed_picture,$(ROUTED_PICTURE_INPUTS),$(FINAL_DEF)))
$(eval $(call hash_stamp,cts,$(CTS_INPUTS),$(FLOW_RESULTS)/3_place.odb))
$(eval $(call hash_stamp,grt,$(GRT_INPUTS),$(FLOW_RESULTS)/4_cts.odb))
$(eval $(call hash_stamp,route,$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb))
$(eval $(call hash_stamp,eco,$(ECO_INPUTS),$(FLOW_RESULTS)/5_2_routed.odb $(SCALED_RULES)))
$(eval $(call hash_stamp,final,$(FINAL_INPUTS),$(FLOW_RESULTS)/$(if $(ECO_METAL),6_1_fill,5_route).odb $(SCALED_RULES)))
$(eval $(call hash_stamp,rules,$(FLOW_ROOT)/flow/extraction.mk $(FLOW_ROOT)/flow/scripts/scaled_rules.py \
  $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules))

# Scale the platform's extraction rules
$(SCALED_RULES): $(FLOW_STAMPS)/rules.sha
	@mkdir -p $(@D)
	python3 $(FLOW_ROOT)/flow/scripts/scaled_rules.py $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $@ $(RCX_CAP_FACTORS)

# Floorplan, banks, scan swap, taps and grid
# The flow reads the SDC through a copy of its own, so the file is sourced from its place and finds
# the files beside it.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	@echo "flow: floorplan from $(FLOW_NETLIST)"
	@rm -f $@
	@mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(FLOW_SDC)" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Global placement, scan stitching, repair and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha
	@echo "flow: placement"
	@rm -f $@
	$(ORFS) do-place

# Placed DEF
$(PLACED_DEF): $(FLOW_STAMPS)/def.sha
	@mkdir -p $(@D)
	@rm -f $@
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb PLACED_DEF=$@ $(LAYPNR) -exit $(FLOW_ROOT)/flow/scripts/write_placed_def.tcl

# Picture of the placed layout
$(PLACED_IMAGE): $(FLOW_STAMPS)/picture.sha
	@mkdir -p $(@D)
	@rm -f $@
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PLACED_DEF=$(PLACED_DEF) PLACED_IMAGE=$@ \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/scripts/placed_picture.tcl
	@echo "flow: wrote $@ ($$(stat -c %s $@) bytes)"

# Picture of the routed layout
# KLayout draws it from the final DEF. OpenROAD's pictures of the routes blend their colours and ran to
# 0.7 to 1.5 MB at this width.
$(ROUTED_IMAGE): $(FLOW_STAMPS)/routed_picture.sha
	@mkdir -p $(@D)
	@rm -f $@
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ROUTED_DEF=$(FINAL_DEF) ROUTED_IMAGE=$@ \
	  klayout -zz -r $(FLOW_ROOT)/flow/scripts/routed_picture.py
	@echo "flow: wrote $@ ($$(stat -c %s $@) bytes)"

# Clock tree, bank clocks and repair at both corners
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha
	@echo "flow: clock tree"
	@rm -f $@
	$(ORFS) do-cts

# Global route and antennas
# The stage stops on overflow, and on a setup miss beyond the hook's limit, before anything is written.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sha
	@echo "flow: global route"
	@rm -f $@
	$(ORFS) do-5_1_grt

ifeq ($(ECO),)
# Detailed route and antennas
# The routed database is kept under its own name, so that the ECO stage can start again from it.
$(FLOW_RESULTS)/5_2_routed.odb: $(FLOW_STAMPS)/route.sha
	@echo "flow: detailed route"
	@rm -f $@
	$(ORFS) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $@
else ifneq ($(ECO_METAL),)
# Metal-only ECO on the block's final database
# The block's final layout is brought up to date first, and its netlist, DEF and GDS (dates zeroed)
# must equal release 1.5's recorded digests, or the build stops. The edit script in laypnr wires the
# spare cells, a second laypnr session routes the changed nets with every other net held as special
# wiring, and their wiring is spliced into the edited DEF, from which laypnr writes the database that
# the final stage reads. No timing ECO and no fill follow.
ECO_START_RESULTS := $(FLOW_ROOT)/build/flow/results/asap7/rop_blender/base
ECO_START_DB := $(ECO_START_RESULTS)/6_final.odb
ECO_START_FINAL := $(FLOW_ROOT)/build/flow/final
ECO_ROUTING_LAYERS := M2-M3
METAL_EDIT_INPUTS = $(ECO_START_DB) $(FLOW_ROOT)/eco/$(ECO)/$(ECO).tcl $(FLOW_ROOT)/eco/$(ECO)/start.sha256 \
  $(FLOW_ROOT)/flow/scripts/eco_route.tcl $(FLOW_ROOT)/flow/scripts/splice_routes.py \
  $(FLOW_ROOT)/flow/scripts/eco_load.tcl $(FLOW_ROOT)/flow/config.mk
$(eval $(call hash_stamp,edit,$(METAL_EDIT_INPUTS),block-final))

.PHONY: block-final
block-final:
	$(MAKE) -C $(FLOW_ROOT) --no-print-directory final OUTLINE=block GRADE=standard ECO=

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_STAMPS)/edit.sha
	@echo "flow: metal-only $(ECO) on $(ECO_START_DB)"
	@rm -f $@ $(FLOW_RESULTS)/6_$(ECO)_edit.odb $(FLOW_RESULTS)/6_$(ECO)_routed.def
	@mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS)
	cd $(ECO_START_FINAL) && sha256sum rop_blender.v rop_blender.def | \
	  diff - <(awk '$$2 ~ /rop_blender[.](v|def)$$/' $(FLOW_ROOT)/eco/$(ECO)/start.sha256) \
	  || { echo "flow: FAIL, the start netlist or DEF differs from release 1.5's"; exit 1; }
	python3 $(FLOW_ROOT)/flow/gds_digest.py $(ECO_START_FINAL)/rop_blender.gds | awk '{print $$1}' | \
	  diff - <(awk '$$2 == "rop_blender.gds" {print $$1}' $(FLOW_ROOT)/eco/$(ECO)/start.sha256) \
	  || { echo "flow: FAIL, the start GDS differs from release 1.5's"; exit 1; }
	@echo "flow: the start netlist, DEF and GDS equal release 1.5's"
	cp $(ECO_START_RESULTS)/5_route.sdc $(ECO_START_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/$(ECO)/$(ECO).tcl RUN_LOG_NAME_STEM=6_$(ECO)_edit \
	  ECO_START_DB=$(ECO_START_DB) ECO_REPORT=$(FLOW_REPORTS)/6_$(ECO)_edit.rpt \
	  ECO_NETS=$(FLOW_RESULTS)/6_$(ECO)_nets.tcl ECO_EDIT_DB=$(FLOW_RESULTS)/6_$(ECO)_edit.odb \
	  ECO_EDIT_DEF=$(FLOW_RESULTS)/6_$(ECO)_edit.def
	@test -s $(FLOW_RESULTS)/6_$(ECO)_edit.odb || { echo "flow: FAIL, the $(ECO) edit wrote no database"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_$(ECO)_route \
	  ECO_EDIT_DB=$(FLOW_RESULTS)/6_$(ECO)_edit.odb ECO_NETS=$(FLOW_RESULTS)/6_$(ECO)_nets.tcl \
	  ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) ECO_ROUTE_DRC=$(FLOW_REPORTS)/6_$(ECO)_route_drc.rpt \
	  ECO_ROUTE_DEF=$(FLOW_RESULTS)/6_$(ECO)_routed.def
	@test -s $(FLOW_RESULTS)/6_$(ECO)_routed.def || { echo "flow: FAIL, the $(ECO) nets did not route clean"; exit 1; }
	python3 $(FLOW_ROOT)/flow/scripts/splice_routes.py --def $(FLOW_RESULTS)/6_$(ECO)_edit.def \
	  --routed $(FLOW_RESULTS)/6_$(ECO)_routed.def --nets $(FLOW_RESULTS)/6_$(ECO)_routed.def.nets \
	  --out $(FLOW_RESULTS)/6_$(ECO)_spliced.def
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_load.tcl RUN_LOG_NAME_STEM=6_$(ECO)_load \
	  ECO_SPLICED_DEF=$(FLOW_RESULTS)/6_$(ECO)_spliced.def ECO_FINAL_DB=$@
	@test -s $@ || { echo "flow: FAIL, no database from the spliced DEF"; exit 1; }
else
# Functional ECO on the block's routed database
# The block is brought up to date first and enters by the hash of its database. Its constraints files
# come along, because the later stages copy them from stage to stage.
ECO_START_RESULTS := $(FLOW_ROOT)/build/flow/results/asap7/rop_blender/base
ECO_START_DB := $(ECO_START_RESULTS)/5_route.odb
EDIT_INPUTS = $(ECO_START_DB) $(FLOW_ROOT)/eco/$(ECO)/$(ECO).tcl
$(eval $(call hash_stamp,edit,$(EDIT_INPUTS),block-routed))

.PHONY: block-routed
block-routed:
	$(MAKE) -C $(FLOW_ROOT) --no-print-directory eco OUTLINE=block GRADE=standard ECO=

$(FLOW_RESULTS)/5_2_routed.odb: $(FLOW_STAMPS)/edit.sha
	@echo "flow: functional $(ECO) on $(ECO_START_DB)"
	@rm -f $@
	@mkdir -p $(FLOW_RESULTS)
	cp $(ECO_START_RESULTS)/5_1_grt.sdc $(ECO_START_RESULTS)/5_route.sdc $(FLOW_RESULTS)/
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/$(ECO)/$(ECO).tcl RUN_LOG_NAME_STEM=5_2_$(ECO)_edit \
	  ECO_START_DB=$(ECO_START_DB)
	@test -s $@ || { echo "flow: FAIL, the $(ECO) edit wrote no database"; exit 1; }
endif

# Timing ECO on the extracted routed database, a mode and a corner at a time, then filler cells
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/eco.sha
	@echo "flow: timing ECO"
	@rm -f $@
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_setup CORNERS=slow \
	  ECO_STEP=func_slow ECO_REPAIR=setup ECO_SDC=$(FLOW_SDC) ECO_FROM=5_2_routed.odb ECO_TO=5_2_eco_setup.odb \
	  $(if $(ECO),ECO_KEEP_CELLS=$(FLOW_RESULTS)/5_2_$(ECO)_start_cells.txt)
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_func CORNERS=fast \
	  ECO_STEP=func_fast ECO_REPAIR=hold ECO_SDC=$(FLOW_SDC) ECO_FROM=5_2_eco_setup.odb ECO_TO=5_2_eco_func.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_shift CORNERS=fast \
	  ECO_STEP=shift_fast ECO_REPAIR=hold ECO_SDC=$(SHIFT_SDC) ECO_FROM=5_2_eco_func.odb ECO_TO=5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, extraction, DEF and GDS
# Sign-off reads the DEF that the router writes from its own database, and the GDS streamed from it.
$(FINAL_DEF) $(FINAL_GDS) &: $(FLOW_STAMPS)/final.sha
	@echo "flow: final database and GDS"
	@rm -f $(FINAL_DEF) $(FINAL_GDS)
	$(ORFS) $(if $(ECO_METAL),do-6_final.sdc do-6_report,do-finish) do-gds
	@mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/rop_blender.v
	cp $(FLOW_RESULTS)/6_final.spef $(FINAL_DIR)/rop_blender.spef
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)

# Insertion delay at the slow corner
insertion: $(FINAL_DEF)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MODE_SDC_FILE=$(FLOW_SDC) LAYOUT_DEF=$(FINAL_DEF) \
	  LAYOUT_SPEF=$(FINAL_DIR)/rop_blender.spef INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/check_insertion.tcl

# Stage R and B1 classes after the clock tree, at the slow corner
STAGE_REPORT := $(FLOW_ROOT)/build/reports$(LEVEL_SUFFIX)/stage_paths.log
stage-report: $(FLOW_RESULTS)/4_cts.odb
	@mkdir -p $(dir $(STAGE_REPORT))
	LAYOUT_ODB=$(FLOW_RESULTS)/4_cts.odb LAYOUT_SDC=$(FLOW_RESULTS)/4_cts.sdc \
	  PARASITICS_TCL=$(FLOW_ROOT)/flow/scripts/parasitics.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  LIBERTY_FILES="$(HANDOFF_SS_LIBS)" \
	  $(LAYPNR) -no_init -threads 4 -exit $(FLOW_ROOT)/flow/reports/stage_paths.tcl > $(STAGE_REPORT) 2>&1
	@grep "^stage_paths: " $(STAGE_REPORT) | grep -v "worst path into"
	@grep -q "^stage_paths: PASS" $(STAGE_REPORT) || { echo "stage-report: FAIL, see $(STAGE_REPORT)"; exit 1; }
