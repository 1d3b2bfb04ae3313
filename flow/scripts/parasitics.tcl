# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Price wires on placement as sign-off extracts them
# The platform's values came from other designs. These are fitted through zero to sign-off's resistance
# and capacitance of each net against its routed length on the three levels of release 1.5 (run record
# Extraction agreement). The clock resistance fits poorly, because the tree mixes M4 and M5 with M6 and
# M7, and it replaces the platform's 51 ohm/um, which suits only M2 and M3.
set_wire_rc -signal -resistance 2.86E-02 -capacitance 1.643E-01
set_wire_rc -clock -resistance 3.66E-02 -capacitance 1.381E-01

# Give the mesh layers a resistance
# The platform leaves M8 and M9 at zero, which stops the grid analysis of the final report. The values
# are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
