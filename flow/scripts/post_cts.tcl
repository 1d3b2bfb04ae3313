# Bank clocks and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port core_clk

# Check that a net comes from a port through buffers alone
proc buffered_from_port {net port} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Find the leaf buffers of the ungated tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match {BUF*} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set drives_flops 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [buffered_from_port [[$inst findITerm A] getNet] $clock_port]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 22 "post_cts: no leaf buffer of $clock_port found"
}
puts "post_cts: [llength $leaves] leaf buffers on the ungated $clock_port tree"

# Hang each bank on the register tree
# Each bank gets a copy of the leaf buffer nearest its clock pin, driven from the same net as that leaf,
# so that it is clocked at the depth of the flops around it. The copy stands just outside the halo on
# the pin side, and detailed placement makes its place legal.
set index 0
foreach name $::bank_clock_pins {
  set bank [$block findInst $name]
  set pin [$bank findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bank_box [$bank getBBox]
  set side [expr {$pin_x > ([$bank_box xMin] + [$bank_box xMax]) / 2 ? 1 : -1}]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "bank_clock_buffer_$index"]
  set net [odb::dbNet_create $block "bank_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x + $side * round(3.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s hangs on the parent of %s, %.1f um away" $name [$nearest getName] [expr {double($best) / $dbu}]]
  incr index
}
global_connect
detailed_placement

# Order the chains by clock net
source [file join [file dirname [info script]] scan_reorder.tcl]

# Time with the tree's latencies
# Port delays count from the mean arrival at the registers, which exists only now, so the constraints are
# read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

# Time hold from the reset ports
# The functional constraints waive hold from the reset ports, but in shift mode the ports drive their
# domains' resets and keep the check. The waiver is taken back here, so that the repair covers the
# synchronizers' first stages for both modes.
unset_path_exceptions -hold -from [get_ports {core_rst_n apb_rst_n}]

# Report the timing ahead of repair
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
source [file join [file dirname [info script]] hold_classes.tcl]
report_hold_endpoints "before repair" $::env(HOLD_SLACK_MARGIN)

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
report_hold_buffers "after repair"

# Report the timing after repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
