# Routed layout at one corner

proc report_fail {message} {
  puts "$::report_name: FAIL, $message"
  exit 1
}

# Check the inputs
foreach name {PLATFORM_DIR LAYOUT_DEF LAYOUT_SPEF MODE_SDC_FILE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    report_fail "$name is not set or names no file"
  }
}
if {![info exists ::env(LIBERTY_FILES)] || ![llength $::env(LIBERTY_FILES)]} {
  report_fail "LIBERTY_FILES names no library"
}
foreach name {REPORT_CORNER REPORT_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    report_fail "$name is not set"
  }
}
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set platform $::env(PLATFORM_DIR)

# Read the cells, the banks and this corner's libraries
# The kit's libraries hold timing groups on output pins, which the timer reports thousands of times.
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach library $::env(LIBERTY_FILES) {
  if {![file exists $library]} {
    report_fail "no library $library"
  }
  read_liberty $library
}
read_def $::env(LAYOUT_DEF)

# Read the parasitics, the mode's constraints behind the tree, then the parasitics again
# The mode file picks the reference register of its port budgets from the clock arrivals, which need
# the clock wires, so the parasitics come first. Read only after the constraints, they gave every core_clk
# input 6.5 ps more hold slack than sign-off reads. A load set after the parasitics is timed wrongly
# until the file is read again, so it is read once more.
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)
puts "$::report_name: read $::env(LAYOUT_DEF) and its parasitics, mode $mode, corner $corner\
  with [llength $::env(LIBERTY_FILES)] libraries"
