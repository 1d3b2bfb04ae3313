# Hand-off constraints of one mode

# Read the routed layout at the slow corner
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

# Resolve the port budgets against the built tree
# The mode's file measures the mean clock arrival of this layout, so the written file holds the
# chosen reference pins and needs none of the files that the mode sources.
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

# Write the constraints
write_sdc -digits 4 $::env(MODE_SDC_OUT)
puts "handoff_sdc: wrote $::env(MODE_SDC_OUT)"
