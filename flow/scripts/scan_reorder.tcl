# Scan chain order by clock net

# Chains are stitched by location before the tree exists, so neighbours in a chain often hang on
# different leaf buffers or clock gates. The skew between them makes short shift paths that need hold
# buffers. Each chain is reordered here so that the flops of one clock net follow each other, and only
# the hops between clock nets keep the skew. Chain membership, the first flop and the last flop stay.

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

# Reorder and reconnect each chain
# Clock nets are ranked by the mean place of their flops in the old order, and the flops of one net
# keep their old order, so that the chain still runs through its strip.
set moved 0
set reordered [dict create]
dict for {port order} $chains {
  set first [lindex $order 0]
  set last [lindex $order end]
  set middle [lrange $order 1 end-1]
  set groups [dict create]
  set index 0
  foreach inst $middle {
    set clock [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $clock [list $index $inst]
    incr index
  }
  set ranked {}
  dict for {clock members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $clock]
  }
  set new_order [list $first]
  foreach entry [lsort -real -index 0 $ranked] {
    foreach member [dict get $groups [lindex $entry 1]] {
      lappend new_order [lindex $member 1]
    }
  }
  lappend new_order $last
  dict set reordered $port $new_order

  # Count the hops between clock nets
  set before 0
  set after 0
  for {set position 1} {$position < [llength $order]} {incr position} {
    foreach {list counter} {order before new_order after} {
      set here [[[[lindex [set $list] $position] findITerm CLK] getNet] getName]
      set previous [[[[lindex [set $list] [expr {$position - 1}]] findITerm CLK] getNet] getName]
      if {$here ne $previous} {
        incr $counter
      }
    }
  }

  # Connect each SI to the QN net of its new predecessor
  for {set position 1} {$position < [llength $new_order]} {incr position} {
    set inst [lindex $new_order $position]
    set previous [lindex $new_order [expr {$position - 1}]]
    set si [$inst findITerm SI]
    set net [[$previous findITerm QN] getNet]
    if {[$si getNet] ne $net} {
      reconnect_scan_input $si $net
      incr moved
    }
  }
  puts "scan_reorder: $port, [llength $order] flops, [dict size $groups] clock nets, hops between clock nets $before before and $after after"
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
# The clock of each chain is taken from the report that the stitcher wrote.
set report_path $::env(REPORTS_DIR)/scan_chains.rpt
set report [open $report_path r]
set chain_clock [dict create]
foreach line [lrange [split [read $report] \n] 1 end] {
  if {[llength $line] == 6} {
    dict set chain_clock [lindex $line 0] [lindex $line 1]
  }
}
close $report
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
