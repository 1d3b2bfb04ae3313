# Layout reports that read the router's databases

.PHONY: spare-report

# Spare cells in every database of the flow
SPARE_STAGES := 2_floorplan 3_place 4_cts 5_1_grt 5_2_routed 5_route 6_final
spare-report: $(FINAL_DEF)
	@for stage in $(SPARE_STAGES); do \
	  FLOW_RESULTS=$(FLOW_RESULTS) SPARE_STAGE=$$stage $(LAYPNR) -no_init -exit \
	    $(FLOW_ROOT)/flow/reports/spare_stages.tcl 2>&1 | grep "^spare_stages: " || exit 1; \
	done
