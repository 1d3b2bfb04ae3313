# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]

# Chains of each clock
# Chains 0 to 6 shift on core_clk and chain 7 on apb_clk.
set chain_plan {core_clk {0 1 2 3 4 5 6} apb_clk {7}}

# Follow a net back through buffers and inverters
proc source_of {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return "port:[$bterm getName]"
        }
      }
      return ""
    }
    if {![string match {BUF*} [[$driver getMaster] getName]] && ![string match {INV*} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Find the clock port of a flop
# The clock is followed through buffers and clock gates.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [source_of $net]
    if {[string match port:* $driver]} {
      return [string range $driver 5 end]
    }
    if {$driver eq "" || ![string match {ICG*} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# Find the net that a port drives inside the block
# An input buffer added at placement is looked through.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [[lindex $loads 0] getInst]
    if {[string match {BUF*} [[$load getMaster] getName]]} {
      set net [[$load findITerm Y] getNet]
    }
  }
  return $net
}

# Find the instance that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Remove a tie cell that drives nothing
proc remove_unused_tie_cell {inst} {
  if {![string match {TIE*} [[$inst getMaster] getName]]} return
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

proc remove_unused_tie {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    remove_unused_tie_cell $driver
  }
}

# Make a net for an unconnected output
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Release the spare flops
# The spare flops and their tie nets are held with dont_touch, and the database refuses to rewire a held
# cell or net. They are released while SE and SI move from the ties onto the chain, and held again once
# the chains are stitched.
set held_flops {}
set held_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match {SDF*} [[$inst getMaster] getName]] || ![$inst isDoNotTouch]} continue
  lappend held_flops $inst
  $inst setDoNotTouch 0
  foreach pin {SE SI} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      dict set held_nets [$net getName] 1
      $net setDoNotTouch 0
    }
  }
}
puts "scan_stitch: [llength $held_flops] spare flops released for stitching"

# Sort the scan flops by clock
set flops [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match {SDF*} [[$inst getMaster] getName]]} continue
  set clock [clock_port_of $inst]
  if {![dict exists $chain_plan $clock]} {
    utl::error FLW 11 "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend flops $clock $inst
}

# Find the synchronizers' first stages
# A flop whose data comes from a flop of the other clock is the first stage of a synchronizer. No chain
# may end on one, because its output would then reach a port unsynchronized.
foreach clock [dict keys $flops] {
  foreach inst [dict get $flops $clock] {
    set data [[$inst findITerm D] getNet]
    set driver [source_of $data]
    if {$driver ne "" && ![string match port:* $driver] && [$driver findITerm CLK] ne "NULL"} {
      set other [clock_port_of $driver]
      if {$other ne "" && $other ne $clock} {
        lappend first_stages $inst
      }
    }
  }
}
puts "scan_stitch: [llength $first_stages] synchronizer first stages found"

# Order each clock's flops by location
# The flops are cut into one vertical strip per chain, with equal counts. Each chain runs north through
# the west half of its strip and back south through the east half, so it starts and ends near the south
# edge, where the scan ports are.
set chains [dict create]
set off_end [concat $first_stages $held_flops]
dict for {clock members} $flops {
  set numbers [dict get $chain_plan $clock]
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
  set count [llength $by_x]
  set strips [llength $numbers]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set from [expr {$strip * $count / $strips}]
    set to [expr {($strip + 1) * $count / $strips - 1}]
    set members [lrange $by_x $from $to]
    set half [expr {[llength $members] / 2}]
    set by_y {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}}
    set north [lsort -command $by_y [lrange $members 0 [expr {$half - 1}]]]
    set south [lreverse [lsort -command $by_y [lrange $members $half end]]]
    set order [concat $north $south]

    # Keep a first stage or a spare flop off the end
    # A spare flop's D is tied low, so at the end of a chain it would hold scan_out constant in
    # functional mode.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0 && [lindex $order $last] in $off_end} {incr last -1} {}
    if {$last < [llength $order] - 1} {
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    dict set chains [lindex $numbers $strip] [list $clock $order]
  }
}

# Stitch the chains
set scan_enable_loads {}
dict for {number chain} $chains {
  lassign $chain clock order
  set previous [port_net "scan_in\[$number\]"]
  set index 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    lappend scan_enable_loads [$inst findITerm SE]
    set previous [output_net [$inst findITerm QN] "scan_chain_${number}_$index"]
    incr index
  }

  # Replace the tie on scan_out
  # The port was tied low until now. A port buffer takes the chain in place of its tie, otherwise the
  # tie gives way to a new buffer.
  set out_net [[$block findBTerm "scan_out\[$number\]"] getNet]
  set driver [driver_of $out_net]
  if {$driver ne "" && [string match {BUF*} [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    remove_unused_tie $tie_net
    [$driver findITerm A] connect $previous
  } else {
    if {$driver ne ""} {
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
      remove_unused_tie_cell $driver
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
  }
  puts "scan_stitch: chain $number on $clock, [llength $order] flops"
}

# Build the scan enable tree
# Loads are grouped by location, at most 24 to a buffer, level by level, and the levels above the first
# that leaves at most 24 group at most six, until the port net drives at most six. The clock gates' test
# enables join the tree too.
set root [port_net scan_en]

# Collect the sinks behind the buffers of earlier repair
# Repair at the floorplan buffers the clock gates' test enables, with buffers or inverter pairs. Kept as
# leaves of the tree, those cells' nets stayed open to repair, which rebuilt them as chains of small cells
# and left the gates' SE pins up to 585 ps in slew at SS on the grade, so the cells are removed and their
# loads join the tree. A sink behind an odd number of inverters would need the enable's complement, which
# the tree does not carry, so it stops the stitch.
proc scan_enable_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master] || [string match {INV*} $master]} {
      set output [[$inst findITerm Y] getNet]
      set parity [expr {[string match {INV*} $master] ? !$inverted : $inverted}]
      lappend sinks {*}[scan_enable_sinks $output $parity]
      $iterm disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      if {$inverted} {
        utl::error FLW 40 "scan_stitch: [$inst getName] takes the scan enable through an odd number of inverters"
      }
      lappend sinks $iterm
      $iterm disconnect
    }
  }
  return $sinks
}
set sinks [scan_enable_sinks $root 0]
lappend scan_enable_loads {*}$sinks
puts "scan_stitch: [llength $sinks] scan enable sinks found on the port's nets"

proc group_by_location {loads size} {
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
  set groups_wanted [expr {int(ceil(double([llength $loads]) / $size))}]
  set columns [expr {max(1, int(round(sqrt($groups_wanted))))}]
  set count [llength $by_x]
  set groups {}
  for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $by_x [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    set members [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}}}} $members]
    for {set at 0} {$at < [llength $members]} {incr at $size} {
      lappend groups [lrange $members $at [expr {$at + $size - 1}]]
    }
  }
  return $groups
}

# Close the tree over a few buffers near the top
# The buffers of the first levels span the die. Left on the port net, they were driven by one repair
# buffer whose net reached 0.345 ns of slew at SS on the grade, so the top levels take at most six loads.
set fanout 24
set top_fanout 6
set level 0
set loads $scan_enable_loads
while {[llength $loads] > $fanout} {
  set next {}
  set index 0
  foreach group [group_by_location $loads $fanout] {
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr index
  }
  puts "scan_stitch: scan enable level $level, $index buffers"
  set loads $next
  incr level
  if {[llength $loads] <= $fanout} {
    set fanout $top_fanout
  }
}
foreach iterm $loads {
  $iterm connect $root
}

# Hold the spare flops again
foreach inst $held_flops {
  $inst setDoNotTouch 1
}
foreach name [dict keys $held_nets] {
  [$block findNet $name] setDoNotTouch 1
}

# Keep repair off the scan enable tree below the port net
# Case analysis holds scan_en constant in both modes, so the router's timer gives these nets no slew,
# while sign-off checks it. A repair that rebuilt one group of the tree with INVx1 cells left nine pins
# 11 ps over the 320 ps slew limit at SS. The groups hold their BUFx4f and 24 loads. The port net, which
# spans the die to the top buffers, is left to repair, which must buffer it.
set scan_enable_nets {}
foreach net [$block getNets] {
  if {[string match scan_enable_* [$net getName]]} {
    lappend scan_enable_nets [$net getName]
  }
}
set_dont_touch [get_nets $scan_enable_nets]
set_dont_touch [get_cells scan_enable_buffer_*]
puts "scan_stitch: [llength $scan_enable_nets] scan enable nets held from repair"

# Write the chains' order
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "# chain clock index instance x_um y_um"
set dbu [$block getDbUnitsPerMicron]
dict for {number chain} $chains {
  lassign $chain clock order
  set index 0
  foreach inst $order {
    lassign [$inst getLocation] x y
    puts $report [format "%d %s %d %s %.3f %.3f" $number $clock $index [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
  }
}
close $report

# Check the balance
set lengths [lmap {number chain} $chains {llength [lindex $chain 1]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: chain lengths $lengths, longest [format %.1f [expr {100.0 * ($longest - $shortest) / $longest}]]% over shortest"

# Join the new buffers to the supplies
global_connect
