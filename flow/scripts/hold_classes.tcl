# Hold endpoints and hold buffers by class

# Name the class of a hold endpoint
# The start point decides only for reset ports, whose paths reach ordinary D pins through the reset
# synchronizers' bypass in shift mode.
proc hold_endpoint_class {endpoint startpoint} {
  set pin [lindex [split $endpoint /] end]
  set inst [string range $endpoint 0 end-[expr {[string length $pin] + 1}]]
  set block [ord::get_db_block]
  if {[string first / $endpoint] < 0} {
    return ports
  }
  if {$pin eq "SI" && [string first / $startpoint] >= 0} {
    return scan
  }
  set db_inst [$block findInst $inst]
  if {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]} {
    return banks
  }
  if {[string match *_sync.* $inst] || $startpoint in {core_rst_n apb_rst_n}} {
    return synchronizers
  }
  if {[string first / $startpoint] < 0 && $startpoint ne ""} {
    return ports
  }
  return functional
}

# Find the clock net of a register
proc hold_clock_net {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [[$clock getNet] getName]
}

# Name the register group of a pin, two levels deep and without bit indices
proc hold_group {pin_name} {
  set name [string map {\\ ""} $pin_name]
  if {[string first / $name] < 0} {
    return "port [regsub -all {\[\d+\]} $name {[]}]"
  }
  set inst [lindex [split $name /] 0]
  set inst [lindex [split $inst $] 0]
  regsub -all {\[\d+\]} $inst {[]} inst
  return [join [lrange [split $inst .] 0 1] .]
}

# Print the largest start and end groups of one class
proc report_hold_groups {label pairs} {
  set counts [dict create]
  foreach pair $pairs {
    dict incr counts $pair
  }
  set sorted [lsort -integer -decreasing -stride 2 -index 1 $counts]
  puts "  $label, largest start and end groups:"
  foreach {pair count} [lrange $sorted 0 15] {
    puts [format "    %5d  %s" $count $pair]
  }
}

# Report the hold endpoints below the margin
# Every endpoint whose worst hold path is below the repair margin is counted by class, with the worst
# slack of the class. Scan hops are split by whether both flops hang on one clock net, which tells
# skew from short paths.
proc report_hold_endpoints {label margin} {
  set classes {scan banks synchronizers ports functional}
  foreach class $classes {
    set count($class) 0
    set worst($class) ""
  }
  foreach kind {same other} {
    set hops($kind) 0
    set hop_worst($kind) ""
  }
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max $margin]
  set functional_pairs {}
  set scan_hops {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set slack [get_property $end slack]
    set class [hold_endpoint_class $endpoint $startpoint]
    incr count($class)
    if {$class eq "functional"} {
      lappend functional_pairs "[hold_group $startpoint] -> [hold_group $endpoint]"
    }
    if {$worst($class) eq "" || $slack < $worst($class)} {
      set worst($class) $slack
    }
    if {$class eq "scan"} {
      set capture [hold_clock_net [string range $endpoint 0 end-3]]
      set launch [hold_clock_net [join [lrange [split $startpoint /] 0 end-1] /]]
      set kind [expr {$capture ne "" && $capture eq $launch ? "same" : "other"}]
      incr hops($kind)
      if {$hop_worst($kind) eq "" || $slack < $hop_worst($kind)} {
        set hop_worst($kind) $slack
      }
      lappend scan_hops [list $slack $startpoint $endpoint]
    }
  }
  puts "hold_classes: $label, [llength $ends] endpoints below $margin ps"
  puts [format "  %-14s %9s %10s" class endpoints worst_ps]
  foreach class $classes {
    set shown [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}]
    puts [format "  %-14s %9d %10s" $class $count($class) $shown]
  }
  foreach kind {same other} {
    set shown [expr {$hop_worst($kind) eq "" ? "-" : [format %.1f $hop_worst($kind)]}]
    puts [format "  scan hops on %s clock net: %d, worst %s ps" $kind $hops($kind) $shown]
  }

  # List the worst scan hops with the early clock arrival at both flops
  foreach hop [lrange [lsort -real -index 0 $scan_hops] 0 7] {
    lassign $hop slack startpoint endpoint
    set arrivals {}
    foreach pin [list $startpoint $endpoint] {
      set inst [join [lrange [split $pin /] 0 end-1] /]
      set clock [get_pins -quiet [string map {\\ "" [ \\[ ] \\]} $inst]/CLK]
      lappend arrivals [expr {$clock eq "" ? "-" : [format %.1f [get_property $clock arrival_min_rise]]}]
    }
    puts [format "    %7.1f ps  %s (clock %s) -> %s (clock %s)" $slack $startpoint [lindex $arrivals 0] \
      $endpoint [lindex $arrivals 1]]
  }
  report_hold_groups "functional endpoints" $functional_pairs
}

# Count the hold buffers by the class that they serve
# A buffer serves the endpoint of the worst hold path through it, since repair often places it ahead
# of the logic in front of the endpoint. A flop's output feeds both its functional loads and the next
# flop's SI, so a buffer counts as scan only if every endpoint behind it is an SI pin.
proc report_hold_buffers {label} {
  set classes {scan banks synchronizers ports functional}
  foreach class $classes {
    set count($class) 0
  }
  set total 0
  set functional_pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]] && ![string match eco_*_hold_* [$inst getName]]} continue
    incr total
    set name [string map {\\ "" [ \\[ ] \\]} [$inst getName]]
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1000 \
      -endpoint_path_count 1]
    if {![llength $paths]} {
      utl::error FLW 34 "hold_classes: no hold path runs through [$inst getName]"
    }
    set path [lindex $paths 0]
    foreach candidate $paths {
      if {[lindex [split [get_full_name [get_property $candidate endpoint]] /] end] ne "SI"} {
        set path $candidate
        break
      }
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    set class [hold_endpoint_class $endpoint $startpoint]
    incr count($class)
    if {$class eq "functional"} {
      lappend functional_pairs "[hold_group $startpoint] -> [hold_group $endpoint]"
    }
  }
  puts "hold_classes: $label, $total hold buffers"
  puts [format "  %-14s %9s" class buffers]
  foreach class $classes {
    puts [format "  %-14s %9d" $class $count($class)]
  }
  report_hold_groups "functional buffers" $functional_pairs
}
