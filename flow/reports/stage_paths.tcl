# Stage R and B1 paths after the clock tree

proc report_fail {message} {
  puts "stage_paths: FAIL, $message"
  exit 1
}

foreach name {LAYOUT_ODB LAYOUT_SDC PARASITICS_TCL} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    report_fail "$name is not set or names no file"
  }
}

# Read the clocked database and the slow corner
read_db $::env(LAYOUT_ODB)
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PARASITICS_TCL)
estimate_parasitics -placement

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Collect the data pins of the flops that match a pattern
proc data_pins {pattern} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    if {![string match {*DF*} [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[string match */D [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Report the worst path into one class
proc worst_into {label pins} {
  if {![llength $pins]} {
    puts [format "stage_paths: %-36s no registers" $label]
    return ""
  }
  set end [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  puts [format "stage_paths: %-36s %8s ps, %4d endpoints, from %s" $label [ps [$end slack]] \
    [llength $pins] [get_full_name [get_property $end startpoint]]]
  return $pins
}

# Time the classes of each lane
puts "stage_paths: worst setup [format %.1f [worst_slack -max]] ps in the whole design"
set classes {}
for {set lane 0} {$lane < 4} {incr lane} {
  set prefix "lanes?${lane}?.blend"
  set factors [concat [data_pins "${prefix}.r_source_factor?*"] [data_pins "${prefix}.r_destination_factor?*"]]
  set saturate [concat [data_pins "${prefix}.r_saturate_carry*"] [data_pins "${prefix}.r_source_saturate*"] \
    [data_pins "${prefix}.r_destination_saturate*"]]
  lappend classes [worst_into "lane $lane factor registers" $factors]
  lappend classes [worst_into "lane $lane saturate carry and flags" $saturate]
  lappend classes [worst_into "lane $lane B1 registers" [data_pins "${prefix}.b1_*"]]
}
if {![llength [join $classes]]} {
  report_fail "no lane register found"
}

# Print the worst path of each class over the lanes
foreach offset {0 1 2} label {"factor registers" "saturate carry and flags" "B1 registers"} {
  set pins {}
  foreach {factors saturate products} $classes {
    lappend pins {*}[lindex [list $factors $saturate $products] $offset]
  }
  if {![llength $pins]} continue
  puts "stage_paths: worst path into the $label"
  report_checks -path_delay max -to $pins -format full -fields {fanout} -digits 1
}
puts "stage_paths: PASS, report complete"
