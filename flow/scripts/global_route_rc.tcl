# Layer values for global-route parasitics

# Price each layer as sign-off extracts it
# The resistance per micron is the sign-off's, and the capacitance is fitted to the global routes' own
# length per layer, which differs from the detailed routes' by up to a third on M7 (run record
# Extraction agreement). The cut values stay as parasitics.tcl sets them, because the extraction reads
# them from the database.
set_layer_rc -layer M2 -resistance 2.9755E-02 -capacitance 1.5370E-01
set_layer_rc -layer M3 -resistance 3.1296E-02 -capacitance 1.5751E-01
set_layer_rc -layer M4 -resistance 1.8025E-02 -capacitance 1.6189E-01
set_layer_rc -layer M5 -resistance 1.8991E-02 -capacitance 1.6460E-01
set_layer_rc -layer M6 -resistance 1.1880E-02 -capacitance 1.5493E-01
set_layer_rc -layer M7 -resistance 1.2510E-02 -capacitance 1.5296E-01
