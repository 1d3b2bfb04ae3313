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

# Hang each bank clock gate on the register tree
# Each gate is driven from the net one level above the leaf buffer nearest its bank's clock pin. The
# gate then stands in place of that leaf's parent, and its bank is clocked about when the flops around
# it are. Hung at the leaf's own depth, the banks came 50 ps after the W registers that feed them at
# FF, and the macro's 50 ps of hold took 1,481 buffers. The gate moves just outside the halo on the pin
# side, and detailed placement makes its place legal.
# The wrapper's ICGx1 in RVT took over 200 ps at SS into the macro's 25 fF clock pin, so each bank gate
# is sized up to the LVT gate of the strength of a leaf buffer.
set bank_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set bank_gate_levels 2
foreach pair $::bank_clock_gates {
  lassign $pair bank_name gate_name
  set bank [$block findInst $bank_name]
  set gate [$block findInst $gate_name]
  set box [[$bank findITerm clk] getBBox]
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
  set feed [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $bank_gate_levels} {incr level} {
    foreach iterm [$feed getITerms] {
      set parent [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match {BUF*} [[$parent getMaster] getName]]} {
        set feed [[$parent findITerm A] getNet]
        break
      }
    }
  }
  $gate swapMaster $bank_gate_master
  [$gate findITerm CLK] connect $feed
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation [expr {$pin_x + $side * round(3.0 * $dbu)}] $pin_y
  $gate setPlacementStatus PLACED
  puts [format "post_cts: %s hangs on %s, above %s, %.1f um away" $gate_name [$feed getName] [$nearest getName] \
    [expr {double($best) / $dbu}]]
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
