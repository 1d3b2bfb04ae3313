# Paths of a metal-only ECO

set ::report_name eco_paths
source [file join [file dirname [info script]] read_layout.tcl]
switch $corner {
  SS { set side max }
  FF { set side min }
  default { report_fail "corner $corner is neither SS nor FF" }
}
set check [expr {$side eq "max" ? "setup" : "hold"}]

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Read the ECO's sinks and changed nets
# A net that the ECO added is missing from the start layout, and a tie net carries no path.
if {![info exists ::env(ECO_NETS)] || ![file exists $::env(ECO_NETS)]} {
  report_fail "ECO_NETS is not set or names no file"
}
set nets_file [open $::env(ECO_NETS)]
set changed [read $nets_file]
close $nets_file
set nets {}
foreach name [dict get $changed whole] {
  if {![string match spare_* $name]} { lappend nets $name }
}
foreach branch [dict get $changed branches] {
  lappend nets [lindex $branch 0]
}

# Report the worst path of one selection
proc worst {label options} {
  set ends [find_timing_paths {*}$options -path_delay $::side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts [format "eco_paths: %-40s %s %8s" $label $::check "no path"]
    return
  }
  set end [lindex $ends 0]
  puts [format "eco_paths: %-40s %s %8s ps, from %s to %s" $label $::check [ps [$end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Time the sinks
# Brackets of the RTL names are matched as any character.
foreach sink [dict get $changed sinks] {
  set pins {}
  foreach cell [get_cells -quiet "[string map {\[ ? \] ?} $sink]\$_*"] {
    if {![string match {*DF*} [get_property $cell ref_name]]} continue
    lappend pins [get_pins -of_objects $cell -filter "direction == input"]
  }
  set data {}
  foreach pin [concat {*}$pins] {
    if {[string match */D [get_full_name $pin]]} { lappend data $pin }
  }
  if {[llength $data] != 1} {
    report_fail "sink $sink has [llength $data] D pins"
  }
  worst "into $sink" [list -to $data]
}

# Time the paths through each changed net
set missing 0
foreach name $nets {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    puts [format "eco_paths: %-40s %s %8s" "through $name" $check "no net"]
    incr missing
    continue
  }
  worst "through $name" [list -through $net]
}
puts "eco_paths: PASS, $corner, [llength $nets] nets of which $missing are missing here"
