# Router extraction settings

# Pick the older extraction engine
# The default engine of laypnr 0.25.0 reads the platform's rules with 7 to 19% more capacitance per micron
# on M2 to M5 than sign-off's extraction, and up to 7% less on M7. The engine of commit e6c046fa leaves
# the least error for the scaled rules to take up per layer (run record Extraction agreement).
set_extraction_version e6c046fa

# Give the sign-off's options explicitly
# They are the router's defaults at normal effort. At low effort it would price most nets roughly
# (-selective) and read 1.6% more capacitance.
set extraction_options {-context_depth 5 -cc_model 10 -coupling_threshold 0.1 -max_res 50 -exact}
