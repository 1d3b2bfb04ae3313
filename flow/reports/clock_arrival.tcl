# Clock arrival at the sinks

set ::report_name clock_arrival
source [file join [file dirname [info script]] read_layout.tcl]

# Take a sink's arrival as the midpoint of its early and late arrival, which the derates set apart
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    report_fail "no rising $clock arrives at [get_full_name $pin]"
  }
  list [expr {($early + $late) / 2}] $early $late [get_full_name $pin]
}

# Print the spread of a set of sinks
proc spread {label sinks} {
  if {![llength $sinks]} {
    report_fail "no $label"
  }
  set sorted [lsort -real -index 0 $sinks]
  set sum 0.0
  foreach sink $sorted {
    set sum [expr {$sum + [lindex $sink 0]}]
  }
  lassign [lindex $sorted 0] earliest
  lassign [lindex $sorted end] latest
  set early [tcl::mathfunc::min {*}[lmap sink $sorted {lindex $sink 1}]]
  set late [tcl::mathfunc::max {*}[lmap sink $sorted {lindex $sink 2}]]
  puts [format "clock_arrival: %s %-16s %5d sinks, mean %6.1f ps, earliest %6.1f, latest %6.1f, early %6.1f, late %6.1f" \
    $::corner $label [llength $sorted] [expr {$sum / [llength $sorted]}] $earliest $latest $early $late]
}

# Measure every register clock pin of each clock
# Clock gates pass the clock on and are no sinks. The banks are listed apart, since their clock pins
# are balanced by buffers of their own.
foreach clock {core_clk apb_clk} {
  set flops {}
  set banks {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match {*/ICG*} $cell]} continue
    if {[string match {*/fakeram*} $cell]} {
      lappend banks [arrival $pin $clock]
    } else {
      lappend flops [arrival $pin $clock]
    }
  }
  spread "$clock flops" $flops
  if {$clock eq "core_clk"} {
    if {[llength $banks] != 8} {
      report_fail "[llength $banks] bank clock pins on core_clk, eight are expected"
    }
    spread "$clock banks" $banks
    foreach bank [lsort -index 3 $banks] {
      lassign $bank mid early late name
      puts [format "clock_arrival: %s bank %-32s %6.1f ps, early %6.1f, late %6.1f" $corner $name $mid $early $late]
    }
  } elseif {[llength $banks]} {
    report_fail "[llength $banks] bank clock pins on $clock"
  }

  # Compare with the constraints' own mean, which the port budgets count from
  puts [format "clock_arrival: %s %-16s mean by the constraints' helper %6.1f ps" $corner $clock \
    [mean_clock_arrival $clock]]
}
puts "clock_arrival: PASS, corner $corner"
