# Layout reports that read the router's databases

.PHONY: spare-report

# Spare cells in every database of the flow
SPARE_STAGES := 2_floorplan 3_place 4_cts 5_1_grt 5_2_routed 5_route 6_final
spare-report: $(FINAL_DEF)
	@for stage in $(SPARE_STAGES); do \
	  FLOW_RESULTS=$(FLOW_RESULTS) SPARE_STAGE=$$stage $(LAYPNR) -no_init -exit \
	    $(FLOW_ROOT)/flow/reports/spare_stages.tcl 2>&1 | grep "^spare_stages: " || exit 1; \
	done

# Extraction agreement with the sign-off
# The router extracts the final database again with the settings of tools/extraction.tcl and rules whose
# layer capacitance is scaled by RCX_CAP_FACTORS. The timer then reads the sign-off's SPEF, the flow's and
# the calibrated one at SS and at FF, one session at a time.
RCX_CAP_FACTORS   ?= M2=0.874 M3=0.951 M4=0.944 M5=0.935 M6=0.963 M7=1.022
EXTRACTION_BUILD  ?= $(FLOW_ROOT)/build
AGREEMENT_DIR     ?= $(EXTRACTION_BUILD)/reports$(LEVEL_SUFFIX)/extraction
AGREEMENT_RULES   := $(AGREEMENT_DIR)/rcx_scaled.rules
AGREEMENT_SPEF    := $(AGREEMENT_DIR)/rop_blender_calibrated.spef
AGREEMENT_SIGNOFF ?= $(EXTRACTION_BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef
AGREEMENT_WORST   ?= 100
FIT_LEVELS        := block-standard compact-standard block-fast
level_extraction   = $(EXTRACTION_BUILD)/reports$(LEVEL_SUFFIX_$(1))/extraction

.PHONY: extraction-rules extraction-spef extraction-agreement extraction-margins extraction-parts extraction-routes \
  extraction-factors

extraction-rules: $(AGREEMENT_RULES)
extraction-spef: $(AGREEMENT_SPEF)

# Scale the platform's rules in the build folder
$(AGREEMENT_RULES): $(FLOW_ROOT)/flow/scripts/scaled_rules.py $(FLOW_ROOT)/tools/reports.mk
	@mkdir -p $(@D)
	@python3 $(FLOW_ROOT)/flow/scripts/scaled_rules.py $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $@ $(RCX_CAP_FACTORS)

# Extract the final database with the calibrated settings
$(AGREEMENT_SPEF): $(AGREEMENT_RULES) $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/tools/extraction.tcl \
  $(FLOW_ROOT)/tools/extraction_spef.tcl $(FLOW_ROOT)/flow/scripts/parasitics.tcl
	@echo "extraction: calibrated SPEF of $(FLOW_RESULTS)/6_final.odb"
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_ODB=$(FLOW_RESULTS)/6_final.odb \
	  EXTRACT_SDC=$(FLOW_RESULTS)/6_final.sdc EXTRACT_RULES=$(AGREEMENT_RULES) EXTRACT_SPEF=$@ \
	  SLOW_LIBS="$(HANDOFF_SS_LIBS)" FAST_LIBS="$(HANDOFF_FF_LIBS)" \
	  $(LAYPNR) -no_init -threads 4 -log $(AGREEMENT_DIR)/extraction_spef.log \
	  -exit $(FLOW_ROOT)/tools/extraction_spef.tcl > $(AGREEMENT_DIR)/extraction_spef.out 2>&1 || \
	  { tail -n 5 $(AGREEMENT_DIR)/extraction_spef.out; echo "extraction: FAIL"; exit 1; }
	@grep "^extraction_spef: PASS" $(AGREEMENT_DIR)/extraction_spef.log

# Time each SPEF at both corners and compare the endpoints
extraction-agreement: $(AGREEMENT_SPEF)
	@for spef in signoff=$(AGREEMENT_SIGNOFF) flow=$(FINAL_DIR)/rop_blender.spef calibrated=$(AGREEMENT_SPEF); do \
	  for corner in SS FF; do \
	    label=$${spef%%=*}; file=$${spef#*=}; session=$(AGREEMENT_DIR)/$$corner.$$label; \
	    echo "extraction-agreement: $$label at $$corner"; \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$$file \
	      MODE_SDC_FILE=$(FLOW_ROOT)/flow/constraints/rop_blender_func.sdc \
	      LIBERTY_FILES="$$( [ $$corner = SS ] && echo '$(HANDOFF_SS_LIBS)' || echo '$(HANDOFF_FF_LIBS)' )" \
	      REPORT_CORNER=$$corner REPORT_MODE=func AGREEMENT_OUT=$$session \
	      $(OPENROAD) -no_init -threads 4 -log $$session.log \
	      -exit $(FLOW_ROOT)/flow/reports/extraction_agreement.tcl > $$session.out 2>&1; \
	    grep -h "^extraction_agreement: " $$session.log; \
	    grep -q "^extraction_agreement: PASS" $$session.log || { tail -n 5 $$session.out; \
	      echo "extraction-agreement: FAIL, $$label at $$corner"; exit 1; }; \
	  done; \
	done
	@python3 $(FLOW_ROOT)/flow/reports/extraction_compare.py --worst $(AGREEMENT_WORST) \
	  $(foreach corner,SS FF,$(foreach label,signoff flow calibrated,--session $(LEVEL),$(corner),$(label),$(AGREEMENT_DIR)/$(corner).$(label))) \
	  | tee $(AGREEMENT_DIR)/agreement.txt | grep -v "^extraction_compare: reads"; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || { echo "extraction-agreement: FAIL"; exit 1; }

# Margin terms over the three released levels, from their agreement sessions
extraction-margins:
	@python3 $(FLOW_ROOT)/flow/reports/extraction_compare.py --worst $(AGREEMENT_WORST) \
	  $(foreach level,$(FIT_LEVELS),$(foreach corner,SS FF,$(foreach label,signoff flow calibrated,\
	    --session $(level),$(corner),$(label),$(call level_extraction,$(level))/$(corner).$(label)))) \
	  | grep -v "^extraction_compare: reads"; [ $${PIPESTATUS[0]} -eq 0 ] || { echo "extraction-margins: FAIL"; exit 1; }

# Layer parts for the capacitance factors
# Each part raises the tables of one layer by a tenth over the platform's rules, and the base raises
# none. extraction-factors then fits RCX_CAP_FACTORS over the three levels from their parts.
AGREEMENT_PARTS := base M2 M3 M4 M5 M6 M7
PARTS_DIR       := $(AGREEMENT_DIR)/parts
extraction-parts: $(foreach part,$(AGREEMENT_PARTS),$(PARTS_DIR)/$(part).spef)

define extraction_part
$(PARTS_DIR)/$(1).rules: $(FLOW_ROOT)/flow/scripts/scaled_rules.py
	@mkdir -p $$(@D)
	@set -o pipefail; python3 $(FLOW_ROOT)/flow/scripts/scaled_rules.py $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $$@ \
	  $(if $(filter base,$(1)),M2=1,$(1)=1.1) | tail -n 1

$(PARTS_DIR)/$(1).spef: $(PARTS_DIR)/$(1).rules $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/tools/extraction.tcl \
  $(FLOW_ROOT)/tools/extraction_spef.tcl
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_ODB=$(FLOW_RESULTS)/6_final.odb \
	  EXTRACT_SDC=$(FLOW_RESULTS)/6_final.sdc EXTRACT_RULES=$(PARTS_DIR)/$(1).rules EXTRACT_SPEF=$$@ \
	  SLOW_LIBS="$(HANDOFF_SS_LIBS)" FAST_LIBS="$(HANDOFF_FF_LIBS)" \
	  $(LAYPNR) -no_init -threads 4 -log $(PARTS_DIR)/$(1).log \
	  -exit $(FLOW_ROOT)/tools/extraction_spef.tcl > $(PARTS_DIR)/$(1).out 2>&1 || \
	  { tail -n 5 $(PARTS_DIR)/$(1).out; echo "extraction-parts: FAIL, $(1)"; exit 1; }
	@grep "^extraction_spef: PASS" $(PARTS_DIR)/$(1).log
endef
$(foreach part,$(AGREEMENT_PARTS),$(eval $(call extraction_part,$(part))))

# Global-route lengths per layer, one estimate for each layer
# The global-routed database is read where it lies and never named as a prerequisite, since its own rule
# would run the flow's stages again.
ROUTES_DIR := $(AGREEMENT_DIR)/routes
extraction-routes:
	@test -f $(FLOW_RESULTS)/5_1_grt.odb || { echo "extraction-routes: FAIL, no $(FLOW_RESULTS)/5_1_grt.odb"; exit 1; }
	@mkdir -p $(ROUTES_DIR)
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LENGTHS_ODB=$(FLOW_RESULTS)/5_1_grt.odb \
	  LENGTHS_SDC=$(FLOW_RESULTS)/5_1_grt.sdc LENGTHS_DIR=$(ROUTES_DIR) \
	  SLOW_LIBS="$(HANDOFF_SS_LIBS)" FAST_LIBS="$(HANDOFF_FF_LIBS)" \
	  $(LAYPNR) -no_init -threads 4 -log $(ROUTES_DIR)/route_lengths.log \
	  -exit $(FLOW_ROOT)/tools/route_lengths.tcl > $(ROUTES_DIR)/route_lengths.out 2>&1 || \
	  { tail -n 5 $(ROUTES_DIR)/route_lengths.out; echo "extraction-routes: FAIL"; exit 1; }
	@grep "^route_lengths: PASS" $(ROUTES_DIR)/route_lengths.log

# Fit the factors, and the wire and layer RC of the estimates, over the three levels
# The base part is the older engine on the platform's rules, so it stands for the settings alone.
fit_suffix = $(LEVEL_SUFFIX_$(1))
fit_parts = $(call level_extraction,$(1))/parts
fit_routes = $(call level_extraction,$(1))/routes
extraction-factors:
	@python3 $(FLOW_ROOT)/flow/reports/extraction_fit.py \
	  $(foreach level,$(FIT_LEVELS),--level $(level),$(EXTRACTION_BUILD)/flow$(call fit_suffix,$(level))/final/rop_blender.def,$\
$(EXTRACTION_BUILD)/signoff/$(SIGNOFF_NAME_$(level))/parasitics/SS.spef,$\
flow=$(EXTRACTION_BUILD)/flow$(call fit_suffix,$(level))/final/rop_blender.spef,$\
engine=$(call fit_parts,$(level))/base.spef,$\
calibrated=$(call level_extraction,$(level))/rop_blender_calibrated.spef \
	    --parts $(level),$(call fit_parts,$(level))/base.spef$(subst $(space),,$(foreach layer,$(filter-out base,$(AGREEMENT_PARTS)),$(comma)$(layer)=$(call fit_parts,$(level))/$(layer).spef)) \
	    --routes $(level)$(subst $(space),,$(foreach layer,$(filter-out base,$(AGREEMENT_PARTS)),$(comma)$(layer)=$(call fit_routes,$(level))/$(layer)_slow.spef))) \
	  | grep -v "^extraction_fit: .* reads"; [ $${PIPESTATUS[0]} -eq 0 ] || { echo "extraction-factors: FAIL"; exit 1; }
