# Post-layout checks in Python

CHECK_DEF ?= $(FINAL_DIR)/rop_blender.def
CHECK_NETLIST ?= $(FINAL_DIR)/rop_blender.v
CHECK_SYNTH_NETLIST ?= $(SYNTH_DIR)/rop_blender.v
# An ECO level's layout holds the block's synthesized cells and the ECO's own
CHECK_START_NETLIST ?= $(if $(ECO),build/flow/synth/rop_blender.v,$(CHECK_SYNTH_NETLIST))

.PHONY: vt-share utilization cell-count

# SLVT share of the final netlist
vt-share:
	python3 flow/check_vt_share.py $(CHECK_NETLIST)

# Utilization of the final DEF and of the synthesized netlist
utilization:
	python3 flow/check_utilization.py --def $(CHECK_DEF) --netlist $(CHECK_SYNTH_NETLIST) --outline $(OUTLINE)

# Placed cells of the final layout by class
cell-count:
	python3 flow/count_cells.py --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) --synth-netlist $(CHECK_START_NETLIST)
