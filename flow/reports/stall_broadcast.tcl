# Stall and broadcast timing

set ::report_name stall_broadcast
source [file join [file dirname [info script]] read_layout.tcl]
package require json
if {![info exists ::env(REPORT_DIR)] || ![file isdirectory $::env(REPORT_DIR)]} {
  report_fail "REPORT_DIR is not set or names no folder"
}
switch $corner {
  SS { set side max }
  FF { set side min }
  default { report_fail "corner $corner is neither SS nor FF" }
}
set check [expr {$side eq "max" ? "setup" : "hold"}]
set detail [expr {$corner eq "SS" && $mode eq "func"}]

# Print a section heading
proc section {title} {
  puts ""
  puts "== $title =="
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Find the registers of one RTL name by their instance names
proc registers {pattern} {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    report_fail "no cell matches $pattern"
  }
  set found {}
  foreach cell $cells {
    if {[dict exists $::register_names [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    report_fail "the cells that match $pattern hold no register"
  }
  return $found
}

# Keep the facts of path ends
# A path end lives only until the next path search, so its facts are taken at once.
proc end_facts {ends} {
  lmap end $ends {
    dict create start_pin [get_property $end startpoint] end_pin [get_property $end endpoint] \
      start_clock [get_property $end startpoint_clock] end_clock [get_property $end endpoint_clock] \
      slack [$end slack] bounded [$end is_path_delay] unconstrained [$end is_unconstrained]
  }
}

# Find the worst path between two sets, which must be constrained
proc worst_end {from to} {
  set ends [end_facts [find_timing_paths -from $from -to $to -path_delay $::side -group_path_count 1 \
    -endpoint_path_count 1]]
  if {![llength $ends]} {
    set loose [find_timing_paths -from $from -to $to -path_delay $::side -unconstrained -group_path_count 1]
    if {[llength $loose]} {
      return -code error "unconstrained"
    }
    return ""
  }
  set end [lindex $ends 0]
  if {[dict get $end unconstrained]} {
    return -code error "unconstrained"
  }
  return $end
}

# Sum the delays along a path from the timer's JSON report
proc path_figures {end} {
  set start_pin [dict get $end start_pin]
  set end_pin [dict get $end end_pin]
  set from $start_pin
  if {![$start_pin is_top_level_port]} {
    set from [get_cells -of_objects $start_pin]
  }
  with_output_to_variable text [list report_checks -from $from -to $end_pin -path_delay $::side \
    -format json -group_path_count 1]
  set report [lindex [dict get [json::json2dict $text] checks] 0]
  set launch 0.0
  if {[dict exists $report source_clock_path] && [llength [dict get $report source_clock_path]]} {
    set launch [dict get [lindex [dict get $report source_clock_path] end] arrival]
  }
  set capture 0.0
  if {[dict exists $report target_clock_path] && [llength [dict get $report target_clock_path]]} {
    set capture [dict get [lindex [dict get $report target_clock_path] end] arrival]
  }
  set points [dict get $report source_path]
  set first [dict get [lindex $points 0] arrival]
  # A port's input delay counts from a register's clock pin, so the path is launched at the port.
  if {[$start_pin is_top_level_port]} {
    set launch $first
  }
  set cells 0
  set logic 0.0
  set wire 0.0
  set largest 0.0
  set largest_cell ""
  set previous $first
  foreach point [lrange $points 1 end] {
    set step [expr {[dict get $point arrival] - $previous}]
    set previous [dict get $point arrival]
    if {[dict exists $point capacitance]} {
      incr cells
      set logic [expr {$logic + $step}]
      if {$step > $largest} {
        set largest $step
        set largest_cell [dict get $point cell]
      }
    } else {
      set wire [expr {$wire + $step}]
    }
  }
  dict create type [dict get $report type] launch $launch capture $capture first [expr {$first - $launch}] \
    cells $cells logic $logic wire $wire largest $largest largest_cell $largest_cell \
    margin [dict get $report margin] slack [dict get $report slack] \
    arrival [dict get $report data_arrival_time] required [dict get $report required_time] \
    port [expr {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]}] \
    start [get_full_name $start_pin] end [get_full_name $end_pin]
}

# Sort a path by what it starts and ends at
proc path_class {end} {
  set start_pin [dict get $end start_pin]
  set end_pin [dict get $end end_pin]
  set start [get_full_name $start_pin]
  set finish [get_full_name $end_pin]
  set start_clock [dict get $end start_clock]
  set end_clock [dict get $end end_clock]
  set start_port [$start_pin is_top_level_port]
  set end_port [$end_pin is_top_level_port]
  if {$start_clock ni {"" NULL} && $end_clock ni {"" NULL} && [get_name $start_clock] ne [get_name $end_clock]} {
    return "clock crossing"
  }
  if {[regexp {/(SI|SE)$} $finish] || [string match scan_* $start] || [string match scan_* $finish]} {
    return scan
  }
  if {[regexp {_sync\.} $finish]} {
    return synchronizer
  }
  if {[regexp {^[a-z]+_reset_sync\.} $start]} {
    return reset
  }
  if {$start_port || $end_port} {
    return port
  }
  if {[string match banks* $start]} {
    return "bank read"
  }
  if {[string match banks*/ENA $finish]} {
    return "bank gate enable"
  }
  if {[string match banks* $finish]} {
    return "bank request"
  }
  if {[string match lanes* $start] || [string match lanes* $finish]} {
    return "lane arithmetic"
  }
  if {[regexp {^(read|write)_crossbar\.} $start] || [regexp {^(read|write)_crossbar\.} $finish]} {
    return crossbar
  }
  if {[string match */ENA $finish]} {
    return "clock gate enable"
  }
  if {[regexp {^configuration\.[a-z_]+_cycles} $finish]} {
    return counter
  }
  if {[regexp {^(operation_expander|scheduler)\.} $finish]} {
    return issue
  }
  if {[regexp {^fragment_port\.} $finish]} {
    return "skid buffer"
  }
  if {[regexp {^(configuration|registers)\.} $finish]} {
    return configuration
  }
  if {[regexp {^tile_streams\.} $finish]} {
    return streams
  }
  return other
}

# Name what limits a path
proc path_limit {figures} {
  dict with figures {
    set skew [expr {$capture - $launch}]
    set path [expr {$first + $logic + $wire}]
    if {$port} {
      return "port budget: arrives [ps $arrival] ps against [ps $required] ps, [ps $logic] ps in $cells cells"
    }
    if {$::side eq "max"} {
      if {[string match banks* $start]} {
        return "bank clock-to-output [ps $first] ps, then [ps $logic] ps in $cells cells"
      }
      set text "[ps $logic] ps in $cells cells, wire [ps $wire] ps, largest $largest_cell [ps $largest] ps"
      if {$skew < -10e-12} {
        append text ", capture clock [ps [expr {-$skew}]] ps ahead of launch"
      }
      return $text
    }
    return "path [ps $path] ps in $cells cells against skew [ps $skew] ps and hold [ps $margin] ps"
  }
}

# List every register of the layout by name
set ::register_names {}
foreach cell [all_registers -cells] {
  dict set ::register_names [get_full_name $cell] 1
}
puts "stall_broadcast: [dict size $::register_names] registers"

section "Derating, mode $mode at $corner"
set written [file join $::env(REPORT_DIR) stall_broadcast_${corner}_${mode}.sdc]
# Write the constraints back from the timer and join the continued lines
write_sdc -digits 4 $written
set stream [open $written]
set sdc_lines {}
set line ""
while {[gets $stream part] >= 0} {
  if {[string index $part end] eq "\\"} {
    append line [string range $part 0 end-1] " "
    continue
  }
  append line $part
  lappend sdc_lines [regsub -all {\s+} [string trim $line] " "]
  set line ""
}
close $stream
set derates [lsearch -all -inline -glob $sdc_lines {set_timing_derate *}]
if {![llength $derates]} {
  report_fail "the timer holds no set_timing_derate, so the session has no OCV"
}
foreach derate $derates {
  puts "  $derate"
}
puts "stall_broadcast: written constraints in $written"

section "Stall register"
set stall [registers {scheduler.stall*}]
if {[llength $stall] != 1} {
  report_fail "[llength $stall] registers match scheduler.stall*, one is expected"
}
set stall_output [get_pins -of_objects $stall -filter "direction == output"]
set stall_net [get_nets -of_objects $stall_output]
puts "  [get_full_name $stall] ([get_property $stall ref_name]), output [get_full_name $stall_output],\
  net [get_full_name $stall_net]"

# Walk the buffer tree below the stall
# Buffers and inverters pass the stall on, every other cell is a load.
set tree {}
set loads {}
set nets [list [list $stall_net 1]]
while {[llength $nets]} {
  set nets [lassign $nets next]
  lassign $next net depth
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set fanout [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
      lappend tree [list $depth [get_full_name $cell] [get_property $cell ref_name] $fanout]
      lappend nets [list [get_nets -of_objects $output] [expr {$depth + 1}]]
    } else {
      lappend loads [list $depth [get_full_name $pin] [get_property $cell ref_name]]
    }
  }
}
if {![llength $loads]} {
  report_fail "the stall register drives no load"
}
set depth 0
foreach node $tree {
  set depth [expr {max($depth, [lindex $node 0])}]
}
puts "  buffer tree: [llength $tree] buffers and inverters, $depth levels deep, [llength $loads] loads"
foreach node [lsort -integer -index 0 $tree] {
  lassign $node level name ref fanout
  set source [expr {[regexp {^_[0-9]+_$} $name] ? "synthesis" : "the flow's repair"}]
  puts [format "  %s%s (%s, from %s) drives %d pins" [string repeat "  " $level] $name $ref $source $fanout]
}
set load_cells {}
foreach load $loads {
  dict incr load_cells [regsub {_ASAP7_75t_.*} [lindex $load 2] {}]
}
puts "  loads by cell: [join [lmap {cell count} [lsort -stride 2 -index 1 -integer -decreasing $load_cells] \
  {format "%s %d" $cell $count}] {, }]"

# Collect the endpoints that the stall reaches
set stall_ends [end_facts [find_timing_paths -from $stall -path_delay $side -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]]
if {![llength $stall_ends]} {
  report_fail "no $check path starts at the stall register"
}
set end_groups {}
foreach end $stall_ends {
  regexp {^([^.\[/]+)} [get_full_name [dict get $end end_pin]] -> group
  dict incr end_groups $group
}
puts "  $check paths from the stall reach [llength $stall_ends] endpoints:\
  [join [lmap {group count} $end_groups {format "%s %d" $group $count}] {, }]"
set stall_worst [lindex $stall_ends 0]
foreach end $stall_ends {
  if {[dict get $end slack] < [dict get $stall_worst slack]} {
    set stall_worst $end
  }
}
puts "  worst $check slack from the stall [ps [dict get $stall_worst slack]] ps,\
  at [get_full_name [dict get $stall_worst end_pin]]"

# Time the stall to each of its targets
# The figures are asked for at SS in functional mode only. In shift mode scan_en holds every scan
# flop on its scan input, so most of these paths are not timed there.
if {$detail} {
  section "Stall paths, $check at $corner in mode $mode"
  set stall_targets [list \
    "skid buffer" [get_cells fragment_port.*] \
    "X1 beat enable" [get_pins operation_expander.x1_beat_gate.u_icg/ENA] \
    "X1 group enable" [get_pins operation_expander.x1_group_gate.u_icg/ENA] \
    "X2 enable" [get_pins operation_expander.x2_gate.u_icg/ENA]]
  for {set bank 0} {$bank < 8} {incr bank} {
    set macro "banks\[$bank\].memory.macro"
    if {[get_cells -quiet $macro] eq ""} {
      report_fail "no bank $macro"
    }
    lappend stall_targets "bank $bank gate" [get_pins banks\[$bank\].memory.request_gate.u_icg/ENA] \
      "bank $bank ce_in" [get_pins $macro/ce_in] \
      "bank $bank we_in" [get_pins $macro/we_in] \
      "bank $bank addr_in" [get_pins $macro/addr_in*]
  }
  set rows {}
  set unreached {}
  foreach {label targets} $stall_targets {
    if {![llength $targets]} {
      report_fail "nothing found for the $label"
    }
    if {[catch {worst_end $stall $targets} end]} {
      report_fail "the path from the stall to the $label is unconstrained"
    }
    if {$end eq ""} {
      # The write enable and address come from W and the commands alone, so the stall reaches ce_in only.
      if {[regexp {we_in|addr_in} $label]} {
        lappend unreached $label
        continue
      }
      report_fail "no $check path from the stall to the $label"
    }
    set figures [path_figures $end]
    lappend rows [list $label [dict get $figures slack] [dict get $figures type] [dict get $figures cells] \
      [dict get $figures end]]
  }
  puts [format "  %-18s %9s %-7s %5s  %s" target "slack ps" kind cells endpoint]
  foreach row $rows {
    lassign $row label slack type cells endpoint
    puts [format "  %-18s %9s %-7s %5d  %s" $label [ps $slack] $type $cells $endpoint]
  }
  puts "  not reached by the stall: [join $unreached {, }]"
  if {[llength $unreached] != 16} {
    report_fail "the stall reaches [expr {16 - [llength $unreached]}] bank write-enable or address pins"
  }

  # Show the worst stall paths in full
  puts ""
  report_checks -from $stall -path_delay $side -fields {fanout cap slew} -digits 1
  puts ""
  report_checks -from $stall -to [get_pins banks*/ce_in] -path_delay $side -fields {fanout} -digits 1
}

section "Blend-state broadcast registers"
set active [registers {configuration.active_set*}]
set constant [registers {read_crossbar.group_constant*}]
set colours [registers {operation_expander.x1_colors*}]
set expanded [registers {operation_expander.x2_lane_source*}]
puts "  active sets [llength $active], constant colour [llength $constant],\
  source colours [llength $colours], expanded source colours [llength $expanded]"
set broadcast_sources [concat $active $constant $colours $expanded]
set broadcast_ends [end_facts [find_timing_paths -from $broadcast_sources -path_delay $side \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
if {![llength $broadcast_ends]} {
  report_fail "no $check path starts at a broadcast register"
}
puts "  $check paths from the broadcast registers reach [llength $broadcast_ends] endpoints"

# Sort each lane's registers by bit
# The I and X2 registers are packed vectors with one slice per lane, 27 bits of state or 32 of colour.
proc lane_slices {pattern width} {
  set slices {}
  foreach cell [registers $pattern] {
    if {![regexp {\[([0-9]+)\]} [get_full_name $cell] -> bit]} {
      report_fail "no bit index in [get_full_name $cell]"
    }
    dict lappend slices [expr {$bit / $width}] $cell
  }
  return $slices
}

if {$detail} {
  section "Blend-state broadcast paths, $check at $corner in mode $mode"
  set state_lanes [lane_slices {read_crossbar.lane_state*} 27]
  set source_lanes [lane_slices {read_crossbar.lane_source*} 32]
  set expanded_lanes [lane_slices {operation_expander.x2_lane_source*} 32]
  set broadcast {}
  set lanes 4
  for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach slices [list $state_lanes $source_lanes $expanded_lanes] {
      if {![dict exists $slices $lane]} {
        report_fail "no lane $lane registers in one of the lane vectors"
      }
    }
    set blend [registers "lanes\[$lane\].blend.*"]
    lappend broadcast "active set to lane $lane state" $active [dict get $state_lanes $lane]
    lappend broadcast "constant to lane $lane" $constant $blend
    lappend broadcast "colours to lane $lane source" $colours [dict get $expanded_lanes $lane]
    lappend broadcast "expanded to lane $lane source" $expanded [dict get $source_lanes $lane]
  }
  lappend broadcast "active set to constant" $active $constant
  set rows {}
  foreach {label from to} $broadcast {
    if {[catch {worst_end $from $to} end]} {
      report_fail "the $label path is unconstrained"
    }
    if {$end eq ""} {
      report_fail "no $check path for the $label"
    }
    set figures [path_figures $end]
    lappend rows [list $label [dict get $figures slack] [dict get $figures type] [dict get $figures cells] \
      [dict get $figures start] [dict get $figures end]]
  }
  puts [format "  %-30s %9s %-7s %5s  %s" paths "slack ps" kind cells "start, end"]
  foreach row [lsort -real -index 1 $rows] {
    lassign $row label slack type cells start endpoint
    puts [format "  %-30s %9s %-7s %5d  %s, %s" $label [ps $slack] $type $cells $start $endpoint]
  }

  # Show the worst broadcast path in full
  puts ""
  report_checks -from $broadcast_sources -path_delay $side -fields {fanout cap slew} -digits 1
}

section "Timing exceptions of mode $mode, as the timer holds them"
set kinds {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_disable_timing}
set exceptions [lsearch -all -inline -regexp $sdc_lines "^([join $kinds |])\\s"]
foreach held [lsearch -all -inline -glob $sdc_lines {set_case_analysis *}] {
  puts "  held: $held"
}
if {![llength $exceptions]} {
  puts "  the mode holds no timing exception"
}

# Keep every path end of the stall and broadcast paths
set guarded {}
foreach end [concat $stall_ends $broadcast_ends] {
  set name [get_full_name [dict get $end end_pin]]
  dict set guarded $name 1
  if {[dict get $end bounded] || [dict get $end unconstrained]} {
    report_fail "a stall or broadcast path to $name is bounded or unconstrained"
  }
}

# Take each exception's own objects and list the endpoints that it covers
# The written line is run with the exception commands standing in for the timer's, so that its
# object lists come back resolved.
namespace eval ::exception_words {}
foreach kind $kinds {
  proc ::exception_words::$kind {args} "set ::exception_call \[linsert \$args 0 $kind\]"
}
set excepted {}
foreach exception $exceptions {
  namespace eval ::exception_words $exception
  set kind [lindex $::exception_call 0]
  set words [lrange $::exception_call 1 end]
  set options {}
  set setup 1
  set hold 1
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -from - -to - -through {
        incr index
        lappend options $word [lindex $words $index]
      }
      -setup { set hold 0 }
      -hold { set setup 0 }
      -ignore_clock_latency - -reset_path - -rise - -fall {}
      default {
        if {![string is double -strict $word]} {
          report_fail "cannot read the word $word of: $exception"
        }
      }
    }
  }
  switch $kind {
    set_max_delay { set enumerate max }
    set_min_delay { set enumerate min }
    set_false_path - set_multicycle_path {
      if {$setup && $hold} {
        report_fail "cannot list the endpoints of an exception on both checks: $exception"
      }
      # A hold-only exception covers the endpoints of the setup paths that it names, and the reverse.
      set enumerate [expr {$hold ? "max" : "min"}]
    }
    default { report_fail "cannot list the endpoints of: $exception" }
  }
  set covered [end_facts [find_timing_paths {*}$options -path_delay $enumerate -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]]
  if {![llength $covered]} {
    report_fail "the exception covers no path: $exception"
  }
  set groups {}
  set shared {}
  foreach end $covered {
    set name [get_full_name [dict get $end end_pin]]
    regexp {^([^.\[/]+)} $name -> group
    dict incr groups $group
    dict set excepted $name 1
    if {[dict exists $guarded $name]} {
      lappend shared $name
    }
  }
  puts "  $exception"
  puts "    covers [llength $covered] endpoints of $enumerate paths:\
    [join [lmap {group count} $groups {format "%s %d" $group $count}] {, }]"
  if {[llength $shared]} {
    report_fail "the exception reaches stall or broadcast endpoints [join [lrange $shared 0 4] {, }]"
  }
  puts "    none of the [dict size $guarded] stall and broadcast endpoints"
}
puts "stall_broadcast: [llength $exceptions] exceptions cover [dict size $excepted] endpoints in mode $mode,\
  none of them on a stall or broadcast path"

section "Ten worst $check paths at $corner in mode $mode"
set ends [end_facts [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]]
if {[llength $ends] < 10} {
  report_fail "only [llength $ends] $check paths found"
}
puts [format "  %9s  %-17s  %s" "slack ps" class "start, end, limit"]
foreach end [lrange $ends 0 9] {
  set figures [path_figures $end]
  puts [format "  %9s  %-17s  %s, %s" [ps [dict get $end slack]] [path_class $end] \
    [dict get $figures start] [dict get $figures end]]
  puts [format "  %9s  %-17s  %s" "" "" [path_limit $figures]]
}

# Sum up the classes among the worst endpoints
set counts {}
set worst {}
foreach end $ends {
  set class [path_class $end]
  dict incr counts $class
  if {![dict exists $worst $class]} {
    dict set worst $class $end
  }
}
puts ""
puts "  classes among the [llength $ends] endpoints searched, up to 5,000 a path group:"
puts [format "  %-17s %9s %9s  %s" class endpoints "worst ps" "worst endpoint"]
dict for {class end} $worst {
  puts [format "  %-17s %9d %9s  %s" $class [dict get $counts $class] [ps [dict get $end slack]] \
    [get_full_name [dict get $end end_pin]]]
}

puts ""
puts "stall_broadcast: PASS, mode $mode at $corner"
