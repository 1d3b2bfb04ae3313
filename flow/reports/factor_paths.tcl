# Stage R and B1 paths

set ::report_name factor_paths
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

# Collect the data pins of the R registers of one kind
# Flops only: a name pattern alone would also match an ECO's own cells, and the destination
# registers' pattern the factor registers and the saturate flags. The bit range, if given, is matched
# against the index. The D pin is found among the cell's pins, because a pin name built from the
# register's name would read its brackets as a pattern.
proc data_pins {pattern {low 0} {high 1000} {required 1}} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    if {![string match {*DF*} [get_property $cell ref_name]]} continue
    if {[string match {*_factor*} [get_full_name $cell]] && ![string match {*_factor*} $pattern]} continue
    if {[string match {*_saturate*} [get_full_name $cell]] && ![string match {*_saturate*} $pattern]} continue
    set bit 0
    regexp {\[([0-9]+)\][^\[]*$} [get_full_name $cell] -> bit
    if {$bit < $low || $bit > $high} continue
    set found 0
    foreach pin [get_pins -of_objects $cell] {
      if {[string match */D [get_full_name $pin]]} {
        lappend pins $pin
        incr found
      }
    }
    if {$found != 1} {
      report_fail "register [get_full_name $cell] has $found D pins"
    }
  }
  if {![llength $pins] && $required} {
    report_fail "no register matches $pattern"
  }
  return $pins
}

# Report the worst path into one group
proc worst_into {label pins {from {}}} {
  set options [list -to $pins -path_delay $::side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $from]} {
    lappend options -from $from
  }
  set ends [find_timing_paths {*}$options]
  if {![llength $ends]} {
    report_fail "no constrained path into $label"
  }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  puts [format "factor_paths: %-34s %s %8s ps, %4d endpoints, from %s to %s" $label $::check \
    [ps [$end slack]] [llength $pins] $start $stop]
  return [$end slack]
}

# Find the bank read data pins
set bank_outputs {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] ne "fakeram_256x64"} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[string match */rd_out* [get_full_name $pin]]} {
      lappend bank_outputs $pin
    }
  }
}
if {![llength $bank_outputs]} {
  report_fail "no bank read data pin found"
}

# Time each lane's groups
# Brackets of the RTL names are matched as any character.
set worst_factor 1
set worst_saturate 1
set worst_products 1
for {set lane 0} {$lane < 4} {incr lane} {
  set prefix "lanes?${lane}?.blend"
  set factors [concat [data_pins "${prefix}.r_source_factor?*"] [data_pins "${prefix}.r_destination_factor?*"]]
  set destination [data_pins "${prefix}.r_destination?*"]
  set alpha [data_pins "${prefix}.r_destination?*" 24 31]
  # Layouts before revision B have no saturate flops
  set saturate [concat [data_pins "${prefix}.r_saturate_carry*" 0 1000 0] \
    [data_pins "${prefix}.r_source_saturate*" 0 1000 0] [data_pins "${prefix}.r_destination_saturate*" 0 1000 0]]
  set products [data_pins "${prefix}.b1_*"]
  set slack [worst_into "lane $lane factor registers" $factors]
  set worst_factor [expr {min($worst_factor, $slack)}]
  worst_into "lane $lane factor registers from banks" $factors $bank_outputs
  if {[llength $saturate]} {
    set slack [worst_into "lane $lane saturate carry and flags" $saturate]
    set worst_saturate [expr {min($worst_saturate, $slack)}]
  }
  worst_into "lane $lane destination registers" $destination
  worst_into "lane $lane destination alpha registers" $alpha
  set slack [worst_into "lane $lane B1 registers" $products]
  set worst_products [expr {min($worst_products, $slack)}]
}

# Close the report
puts "factor_paths: worst factor register $check [ps $worst_factor] ps at $corner in mode $mode"
if {$worst_saturate < 1} {
  puts "factor_paths: worst saturate carry or flag $check [ps $worst_saturate] ps at $corner in mode $mode"
} else {
  puts "factor_paths: no saturate carry or flag in this layout"
}
puts "factor_paths: worst B1 register $check [ps $worst_products] ps at $corner in mode $mode"
puts "factor_paths: PASS, report complete"
