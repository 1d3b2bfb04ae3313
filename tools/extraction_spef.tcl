# Routed database to calibrated SPEF

proc extract_fail {message} {
  puts "extraction_spef: FAIL, $message"
  exit 1
}

# Check the inputs
foreach name {PLATFORM_DIR EXTRACT_ODB EXTRACT_SDC EXTRACT_RULES} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    extract_fail "$name is not set or names no file"
  }
}
foreach name {SLOW_LIBS FAST_LIBS EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    extract_fail "$name is not set"
  }
}

# Read the design as the final report does
# Without the libraries and constraints the router wrote about half the resistance of the flow's SPEF,
# with the same capacitance.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} variable {SLOW_LIBS FAST_LIBS} {
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(EXTRACT_ODB)
read_sdc $::env(EXTRACT_SDC)
source [file join [file dirname [info script]] .. flow scripts parasitics.tcl]
set_propagated_clock [all_clocks]

# Extract with the calibrated settings and rules
source [file join [file dirname [info script]] extraction.tcl]
define_process_corner -ext_model_index 0 X
puts "extraction_spef: rules $::env(EXTRACT_RULES), options $extraction_options"
extract_parasitics -ext_model_file $::env(EXTRACT_RULES) {*}$extraction_options
write_spef $::env(EXTRACT_SPEF)
puts "extraction_spef: PASS, wrote $::env(EXTRACT_SPEF)"
