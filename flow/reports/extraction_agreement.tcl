# Endpoint slack and clock arrival on one SPEF

set ::report_name extraction_agreement
source [file join [file dirname [info script]] read_layout.tcl]
if {![info exists ::env(AGREEMENT_OUT)] || $::env(AGREEMENT_OUT) eq ""} {
  report_fail "AGREEMENT_OUT is not set"
}
set out $::env(AGREEMENT_OUT)
set side [dict get {SS max FF min} $corner]
file mkdir [file dirname $out]

# Report the port reference registers
set stream [open $out.reference.tsv w]
puts $stream "clock\tpin\tmean_ps"
foreach {clock words} [list core_clk $::core_outside apb_clk $::apb_outside] {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    report_fail "the constraints gave $clock no reference register"
  }
  set reference [get_full_name [lindex $words [expr {$at + 1}]]]
  set mean [mean_clock_arrival $clock]
  puts $stream [format "%s\t%s\t%.4f" $clock $reference $mean]
  puts [format "extraction_agreement: %s %s reference %s, mean arrival %.3f ps" $corner $clock $reference $mean]
}
close $stream

# Write the early and late arrival of every core_clk register
# The helper's own procedures give the same arrivals that it ranks when it picks the reference.
lassign [::clock_arrival::measure core_clk] name pins means
if {![dict size $pins]} {
  report_fail "core_clk reaches no register"
}
set stream [open $out.clock.tsv w]
puts $stream "pin\tearly_ps\tlate_ps"
dict for {pin corners} $pins {
  set vertex [lindex [$pin vertices] 0]
  set early [dict values [::clock_arrival::edges $vertex rise min]]
  set late [dict values [::clock_arrival::edges $vertex rise max]]
  if {![llength $early] || ![llength $late]} continue
  puts $stream [format "%s\t%.4f\t%.4f" [get_full_name $pin] \
    [expr {[tcl::mathfunc::min {*}$early] * 1e12}] [expr {[tcl::mathfunc::max {*}$late] * 1e12}]]
}
close $stream
puts "extraction_agreement: $corner arrivals of [dict size $pins] core_clk registers in $out.clock.tsv"

# Write the slack of every endpoint
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  report_fail "the timer found no $side path"
}
set stream [open $out.ends.tsv w]
puts $stream "endpoint\tslack_ps\tstartpoint"
foreach end $ends {
  puts $stream [format "%s\t%.4f\t%s" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] \
    [get_full_name [get_property $end startpoint]]]
}
close $stream
puts [format "extraction_agreement: %s %s slack of %d endpoints in %s.ends.tsv, worst %.3f ps" \
  $corner [dict get {max setup min hold} $side] [llength $ends] $out [expr {[[lindex $ends 0] slack] * 1e12}]]
puts "extraction_agreement: PASS, corner $corner"
