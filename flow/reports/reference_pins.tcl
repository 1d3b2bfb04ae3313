# Clock arrival at the reference pins

set ::report_name reference_pins
source [file join [file dirname [info script]] read_layout.tcl]
if {![info exists ::env(REFERENCE_PINS)] || ![file isfile $::env(REFERENCE_PINS)]} {
  report_fail "REFERENCE_PINS is not set or names no file"
}

# Read the pins of this mode
set stream [open $::env(REFERENCE_PINS)]
set listed {}
foreach line [split [read $stream] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3} {
    report_fail "cannot read the line '$line' of $::env(REFERENCE_PINS)"
  }
  lassign $line pin_mode clock name
  if {$pin_mode eq $mode} {
    dict lappend listed $clock $name
  }
}
close $stream
if {![dict size $listed]} {
  report_fail "$::env(REFERENCE_PINS) lists no pin of mode $mode"
}

# Measure each pin at the midpoint of its early and late arrival, as the constraints' helper does
dict for {clock names} $listed {
  puts [format "reference_pins: %s %s %s mean %.3f ps" $corner $mode $clock [mean_clock_arrival $clock]]
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      report_fail "no pin $name on the layout"
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      report_fail "no rising $clock arrives at $name"
    }
    puts [format "reference_pins: %s %s %s pin %s arrival %.3f ps, early %.3f, late %.3f" \
      $corner $mode $clock $name [expr {($early + $late) / 2}] $early $late]
  }
}
puts "reference_pins: PASS, corner $corner, mode $mode"
