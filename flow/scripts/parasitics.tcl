# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires on M4 and M5
# The platform prices every clock wire at 51 ohm/um, which suits M2 and M3. The tree is routed on M4 and
# above, where the resistance is about 20 ohm/um, so repair and the tree builder work from those layers.
set_wire_rc -clock -layers {M4 M5}

# Give the mesh layers a resistance
# The platform leaves M8 and M9 at zero, which stops the grid analysis of the final report. The values
# are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
