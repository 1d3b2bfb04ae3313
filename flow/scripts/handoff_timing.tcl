# Hand-off timing model of one corner

# Read the routed layout with this corner's libraries only
# A session with several corners gives every model the slow clock-to-output, which would hide hold
# misses at the top, so each corner gets a session of its own.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_def $::env(LAYOUT_DEF)

# Read the constraints behind the tree, then the parasitics
# The constraints carry no driving cells, because the model would add the clock driver's delay to
# every arc. The loads stay, and they come before read_spef, as a load set later is timed wrongly.
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)
puts "handoff_timing: read $::env(LAYOUT_DEF) with [llength $::env(LIBERTY_FILES)] libraries"

# Report the state that the model is cut from
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name rop_blender $::env(TIMING_MODEL)
puts "handoff_timing: wrote $::env(TIMING_MODEL)"
