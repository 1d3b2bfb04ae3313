# Global-route length per layer, as estimate SPEFs

proc lengths_fail {message} {
  puts "route_lengths: FAIL, $message"
  exit 1
}

# Check the inputs
foreach name {PLATFORM_DIR LENGTHS_ODB LENGTHS_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    lengths_fail "$name is not set or names no file"
  }
}
foreach name {SLOW_LIBS FAST_LIBS LENGTHS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lengths_fail "$name is not set"
  }
}

# Read the global-routed database
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} variable {SLOW_LIBS FAST_LIBS} {
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LENGTHS_ODB)
read_sdc $::env(LENGTHS_SDC)
source [file join [file dirname [info script]] .. flow scripts parasitics.tcl]
set_propagated_clock [all_clocks]
file mkdir $::env(LENGTHS_DIR)

# Price one layer at 1 fF/um at a time
# Each net's estimated capacitance is then its route length on that layer in microns. The other layers
# get 1e-9 fF/um, which adds nothing that a fit can see.
set layers {M2 M3 M4 M5 M6 M7}
foreach priced $layers {
  foreach layer $layers {
    set_layer_rc -layer $layer -capacitance [expr {$layer eq $priced ? 1.0 : 1e-9}]
  }
  estimate_parasitics -global_routing -spef_file $::env(LENGTHS_DIR)/$priced.spef
  puts "route_lengths: $priced priced"
}
puts "route_lengths: PASS, estimates in $::env(LENGTHS_DIR)"
