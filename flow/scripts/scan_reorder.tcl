# Scan chain order by clock arrival

# Chains are stitched by location before the tree exists, so neighbours in a chain often hang on
# different leaf buffers or clock gates. A shift hop is a bare wire, so a hop into a flop that is clocked
# later than its predecessor by more than the hop's own delay needs a hold buffer. Each chain is
# reordered here so that the flops of one clock net follow each other and the clock nets come in falling
# order of their arrival. Every hop between clock nets then runs from a later clock to an earlier one.
# The chain's last flop moves to the latest-ordered net as well, next to the scan-out buffer, and never
# onto a synchronizer's first stage or a spare flop. Chain membership and lengths stay, so the balance is
# unchanged. The script runs once the tree, the bank taps and the gate families are final.

set block [ord::get_db_block]

# Follow a net back through buffers and inverters to a flop or a port
proc scan_source_of {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port:[$bterm getName]"
      }
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Move an SI pin to another net
# A spare flop is held with dont_touch, which the database enforces on every connection, so it is
# released for the move and held again.
proc reconnect_scan_input {si net} {
  set inst [$si getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $si disconnect
  $si connect $net
  $inst setDoNotTouch $held
}

# Find each flop's predecessor in its chain
set next [dict create]
set heads [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr flop_count
  set source [scan_source_of [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    utl::error FLW 31 "scan_reorder: no chain reaches [$inst getName]/SI"
  }
  if {[string match port:* $source]} {
    dict set heads [string range $source 5 end] $inst
  } else {
    dict set next [$source getName] $inst
  }
}

# Walk each chain from its scan-in port
set chains [dict create]
set walked 0
foreach port [lsort -dictionary [dict keys $heads]] {
  set order [list [dict get $heads $port]]
  while {[dict exists $next [[lindex $order end] getName]]} {
    lappend order [dict get $next [[lindex $order end] getName]]
  }
  dict set chains $port $order
  incr walked [llength $order]
}
if {$walked != $flop_count} {
  utl::error FLW 32 "scan_reorder: chains hold $walked of $flop_count scan flops"
}

# Read each chain's clock from the stitcher's report
set report_path $::env(REPORTS_DIR)/scan_chains.rpt
set report [open $report_path r]
set chain_clock [dict create]
foreach line [lrange [split [read $report] \n] 1 end] {
  if {[llength $line] == 6} {
    dict set chain_clock [lindex $line 0] [lindex $line 1]
  }
}
close $report

# Name the clock of every scan flop
# The flow sources this file inside a procedure, so the table is global for the procedure below.
set ::scan_flop_clock [dict create]
dict for {port order} $chains {
  regexp {\[(\d+)\]} $port -> number
  if {![dict exists $chain_clock $number]} {
    utl::error FLW 33 "scan_reorder: $report_path has no clock for chain $number"
  }
  foreach inst $order {
    dict set ::scan_flop_clock [$inst getName] [dict get $chain_clock $number]
  }
}

# Check whether a flop may end a chain
# A synchronizer's first stage would reach scan_out unsynchronized, and a spare flop's D is tied low.
proc scan_may_end {inst} {
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set source [scan_source_of [[$inst findITerm D] getNet]]
  if {$source eq "" || [string match port:* $source]} {
    return 1
  }
  set name [$source getName]
  return [expr {![dict exists $::scan_flop_clock $name] || \
    [dict get $::scan_flop_clock $name] eq [dict get $::scan_flop_clock [$inst getName]]}]
}

# Find the cell that takes a chain's last flop to its scan-out port
proc scan_out_load {port} {
  set bterm [[ord::get_db_block] findBTerm [string map {scan_in scan_out} $port]]
  set net [$bterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} break
    set input [$driver findITerm A]
    if {[[$input getNet] getFirstOutput] ne "NULL" && [[[[$input getNet] getFirstOutput] getInst] findITerm CLK] ne "NULL"} {
      return $input
    }
    set net [$input getNet]
  }
  utl::error FLW 35 "scan_reorder: no buffer path from a flop to the scan-out port of $port"
}

# Mean early clock arrival of a flop group at the fast corner, where hold is checked
proc scan_group_arrival {members} {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [scan_arrival [lindex $member 1]]}]
  }
  return [expr {$sum / [llength $members]}]
}
proc scan_arrival {inst} {
  set arrival [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 34 "scan_reorder: no clock arrival at [$inst getName]/CLK"
  }
  return $arrival
}

# Mean height of a flop group
proc scan_group_height {members} {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex [[lindex $member 1] getLocation] 1]}]
  }
  return [expr {$sum / [llength $members]}]
}

# Reorder and reconnect each chain
# Clock nets are ranked by falling mean arrival, in steps of SCAN_ARRIVAL_STEP ps if it is above zero.
# The nets of one step
# and the flops of each net go by height, up the strip in one step and down it in the next, so that the
# chain does not cross its strip for every net. A hop then reaches a later clock by less than one step. The new
# last flop is the flop nearest the scan-out buffer on the latest-ordered net that holds a flop that
# may end a chain.
set arrival_step $::env(SCAN_ARRIVAL_STEP)
set moved 0
set reordered [dict create]
dict for {port order} $chains {
  set groups [dict create]
  set index 0
  foreach inst $order {
    set clock [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $clock [list $index $inst]
    incr index
  }
  set steps [dict create]
  dict for {clock members} $groups {
    set arrival [scan_group_arrival $members]
    set step [expr {$arrival_step > 0 ? int(floor($arrival / $arrival_step)) : $arrival}]
    dict lappend steps $step [list [scan_group_height $members] $clock]
  }
  set new_order {}
  set upward 1
  foreach step [lsort -real -decreasing [dict keys $steps]] {
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -real $direction -index 0 [dict get $steps $step]] {
      set members [dict get $groups [lindex $entry 1]]
      set by_height [lsort -command {apply {{a b} {
        expr {[lindex [[lindex $a 1] getLocation] 1] - [lindex [[lindex $b 1] getLocation] 1]}}}} $members]
      if {!$upward} {
        set by_height [lreverse $by_height]
      }
      foreach member $by_height {
        lappend new_order [lindex $member 1]
      }
    }
    set upward [expr {!$upward}]
  }
  set out_load [scan_out_load $port]
  lassign [[$out_load getInst] getLocation] out_x out_y
  set last_net ""
  set best ""
  set best_distance 0
  for {set position [expr {[llength $new_order] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $new_order $position]
    if {![scan_may_end $inst]} continue
    if {$last_net eq ""} {
      set last_net [[$inst findITerm CLK] getNet]
    }
    if {[[$inst findITerm CLK] getNet] ne $last_net} break
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [lsearch -exact $new_order [lindex $order end]]
    puts "scan_reorder: $port keeps its last flop, because no other flop may end it"
  }
  set last [lindex $new_order $best]
  set new_order [concat [lreplace $new_order $best $best] [list $last]]
  dict set reordered $port $new_order

  # Count the hops between clock nets and the hops into a later clock
  # A hop counts as later where its flop is clocked more than 1 ps after its predecessor.
  foreach counter {before after later_before later_after} {
    set $counter 0
  }
  for {set position 1} {$position < [llength $order]} {incr position} {
    foreach {list counter later} {order before later_before new_order after later_after} {
      set here [lindex [set $list] $position]
      set previous [lindex [set $list] [expr {$position - 1}]]
      if {[[[$here findITerm CLK] getNet] getName] ne [[[$previous findITerm CLK] getNet] getName]} {
        incr $counter
      }
      if {[scan_arrival $here] - [scan_arrival $previous] > 1.0} {
        incr $later
      }
    }
  }

  # Connect each SI to the QN net of its new predecessor, and the scan-out path to the new last flop
  set head_net [[[lindex $order 0] findITerm SI] getNet]
  for {set position 0} {$position < [llength $new_order]} {incr position} {
    set inst [lindex $new_order $position]
    set si [$inst findITerm SI]
    set net [expr {$position == 0 ? $head_net : [[[lindex $new_order [expr {$position - 1}]] findITerm QN] getNet]}]
    if {[$si getNet] ne $net} {
      reconnect_scan_input $si $net
      incr moved
    }
  }
  set last_qn [[$last findITerm QN] getNet]
  if {[$out_load getNet] ne $last_qn} {
    reconnect_scan_input $out_load $last_qn
  }
  puts "scan_reorder: $port, [llength $order] flops, [dict size $groups] clock nets, hops between clock nets $before before and $after after, into a later clock $later_before before and $later_after after"
}

# Remove buffers and inverters left driving nothing
# Held cells stay, since the spare buffers and inverters drive nothing until a fix uses them.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
    if {[[$inst findITerm A] getNet] ne "NULL" && [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} continue
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
    incr removed
    set changed 1
  }
}
puts "scan_reorder: $moved SI pins reconnected, $removed buffers and inverters removed"

# Write the new order over the stitcher's report
set dbu [$block getDbUnitsPerMicron]
set report [open $report_path w]
puts $report "# chain clock index instance x_um y_um"
foreach port [lsort -dictionary [dict keys $heads]] {
  regexp {\[(\d+)\]} $port -> number
  if {![dict exists $chain_clock $number]} {
    utl::error FLW 33 "scan_reorder: $report_path has no clock for chain $number"
  }
  set index 0
  foreach inst [dict get $reordered $port] {
    lassign [$inst getLocation] x y
    puts $report [format "%d %s %d %s %.3f %.3f" $number [dict get $chain_clock $number] $index \
      [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
  }
}
close $report
