# Extraction calibration

# Scale each layer's capacitance in the router's rules
# With the engine setting of tools/extraction.tcl, the router's extraction still read 13% more
# capacitance per micron than sign-off's on M2 and 5 to 7% more on M3 to M5. These factors scale the
# coupling and fringe columns of each layer's tables in a copy of the platform's rules, fitted over the
# nets of the three levels of release 1.5 (run record Extraction agreement).
RCX_CAP_FACTORS = M2=0.874 M3=0.951 M4=0.944 M5=0.935 M6=0.963 M7=1.022
