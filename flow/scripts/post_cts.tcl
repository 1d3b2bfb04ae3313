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

# Hang a bank clock gate on a tap
# Each gate stands at its bank and takes its clock from a buffer of its own, which stands beside the
# cell that drives the tap. The tap then carries only a short stub, and the registers below it keep their
# arrival. Gates wired straight to taps near the root put up to 60 um of wire on those nets, and every
# register came about 7 ps later at FF. Gates placed at the tap instead drove that wire themselves, and
# their banks came no earlier.
proc hang_bank_gate {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
}

# Find the taps of each bank clock gate
# The nets from the input of the leaf buffer nearest the bank up to the root are the gate's taps, and the
# tap is chosen below from the timing. The wrapper's ICGx1 in RVT took over 200 ps at SS into the macro's
# 25 fF clock pin, so each bank gate is sized up to the LVT gate of the strength of a leaf buffer.
set bank_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set bank_buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set bank_taps {}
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
  set taps [list [[$nearest findITerm A] getNet]]
  while {1} {
    set parent ""
    foreach iterm [[lindex $taps end] getITerms] {
      if {[$iterm isOutputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        set parent [$iterm getInst]
      }
    }
    if {$parent eq ""} break
    lappend taps [[$parent findITerm A] getNet]
  }
  $gate swapMaster $bank_gate_master
  $gate setLocation [expr {$pin_x + $side * round(3.0 * $dbu)}] $pin_y
  $gate setPlacementStatus PLACED
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  if {![regexp {^banks\\?\[(\d+)\\?\]} $bank_name -> number]} {
    utl::error FLW 25 "post_cts: no bank number in $bank_name"
  }
  set buffer_name "bank_clock_buffer_$number"
  set buffer [odb::dbInst_create $block $bank_buffer_master $buffer_name]
  set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  [$gate findITerm CLK] connect $buffer_net
  hang_bank_gate $buffer [lindex $taps 0]
  dict set bank_taps $gate_name [dict create bank $bank_name buffer $buffer taps $taps level 0]
  puts [format "post_cts: %s under %s, %.1f um from its bank, %d taps up to the root" $gate_name \
    [$nearest getName] [expr {double($best) / $dbu}] [llength $taps]]
}
global_connect

# Time on global routes
# The bank taps, the hold checks and the setup repair below read the parasitics of a global route
# with per-layer values fitted to sign-off's extraction, because the placement estimate prices every
# wire alike and put about twice sign-off's delay on an 80 um bank request wire on M4. The routing
# layers and their capacity are those of the global route stage.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route_rc.tcl]
proc estimate_global_routes {} {
  global_route
  estimate_parasitics -global_routing
}

# Time with the tree's latencies
# Port delays count from the mean arrival at the registers, which exists only now, so the constraints are
# read again with the tree marked as built, on estimated wires as sign-off reads them on extracted ones.
set ::clock_tree_built 1
estimate_global_routes
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

# Time hold from the reset ports
# The functional constraints waive hold from the reset ports, but in shift mode the ports drive their
# domains' resets and keep the check. The waiver is taken back here, so that the repair covers the
# synchronizers' first stages for both modes.
unset_path_exceptions -hold -from [get_ports {core_rst_n apb_rst_n}]

# Worst slack at a bank's inputs and at its gate's enable
proc bank_slack {bank_name gate_name property} {
  set pins [get_pins -of_objects [get_cells $bank_name] -filter "direction == input"]
  lappend pins [get_pins $gate_name/ENA]
  set worst ""
  foreach pin $pins {
    if {[get_full_name $pin] eq "$bank_name/clk"} continue
    set slack [get_property $pin $property]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Hang the clock gates of each data path on one net
# GATE_FAMILY_REACH of 0 leaves the tree as it was built.
source [file join [file dirname [info script]] hold_classes.tcl]
source [file join [file dirname [info script]] gate_families.tcl]
if {$::env(GATE_FAMILY_REACH) > 0} {
  estimate_global_routes
  report_hold_endpoints "before the gate families" $::env(ECO_HOLD_MARGIN)
  set families [find_gate_families $::env(GATE_FAMILY_SLACK)]
  set moved [join_gate_families $families $::env(GATE_FAMILY_REACH)]
  puts "post_cts: [dict size $families] gate families, $moved gates moved"
  estimate_global_routes
}

# Choose the tap of each bank clock gate
# The macro holds its inputs for 50 ps, so a bank that is clocked with the registers that drive it needs
# hold buffers on nearly every input. Each gate moves one tap towards the root while the worst hold slack
# at its bank is below the repair margin plus 10 ps, as long as the setup slack at the bank and at the
# gate's enable, less the earlier arrival of the next tap at SS, keeps BANK_TAP_SETUP_FLOOR percent of
# the clock period, which may be below zero where the repair behind it recovers the rest. The 10 ps
# cover the bank's own clock wire, which sign-off's extraction read up to 3 ps slower than the router's,
# so that the banks meet hold by their taps and take no hold buffers.
set hold_target [expr {$::env(ECO_HOLD_MARGIN) + 10}]
set setup_floor [expr {$::env(BANK_TAP_SETUP_FLOOR) / 100.0 * [get_property [get_clocks core_clk] period]}]
for {set round 1} {$round <= 8} {incr round} {
  estimate_global_routes
  set moved 0
  dict for {gate_name tap} $bank_taps {
    set bank_name [dict get $tap bank]
    set level [dict get $tap level]
    set taps [dict get $tap taps]
    set hold [bank_slack $bank_name $gate_name slack_min]
    set setup [bank_slack $bank_name $gate_name slack_max]
    if {$hold eq "" || $setup eq ""} {
      utl::error FLW 24 "post_cts: no timing at $bank_name"
    }
    if {$hold >= $hold_target || $level + 1 >= [llength $taps]} continue
    set here [get_property [get_pins [[dict get $tap buffer] getName]/A] arrival_max_rise]
    set next_net [lindex $taps [expr {$level + 1}]]
    set next_arrival ""
    foreach iterm [$next_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next_arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
    if {$next_arrival eq "" || $setup - ($here - $next_arrival) < $setup_floor} continue
    hang_bank_gate [dict get $tap buffer] $next_net
    dict set bank_taps $gate_name level [expr {$level + 1}]
    puts [format "post_cts: round %d, %s to tap %d (%s), hold %.1f ps, setup %.1f ps, %.1f ps earlier at SS" \
      $round $gate_name [expr {$level + 1}] [$next_net getName] $hold $setup [expr {$here - $next_arrival}]]
    incr moved
  }
  if {!$moved} break
}
detailed_placement

# Judge the taps after a trial repair
# A tap move may leave the bank below the floor's share of the period, which the repair behind it has to
# win back. A setup repair is tried on the chosen taps, and a gate whose bank or enable still misses
# setup goes back one tap, round by round. The trial's buffers and sizes stay, because the full repair
# below would make the same changes.
for {set round 1} {$round <= 4} {incr round} {
  estimate_global_routes
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set back 0
  dict for {gate_name tap} $bank_taps {
    set level [dict get $tap level]
    set setup [bank_slack [dict get $tap bank] $gate_name slack_max]
    puts [format "post_cts: trial %d, %s on tap %d, setup %.1f ps after repair" $round $gate_name $level $setup]
    if {$setup >= $::env(SETUP_SLACK_MARGIN) || $level == 0} continue
    hang_bank_gate [dict get $tap buffer] [lindex [dict get $tap taps] [expr {$level - 1}]]
    dict set bank_taps $gate_name level [expr {$level - 1}]
    puts [format "post_cts: trial %d, %s back to tap %d" $round $gate_name [expr {$level - 1}]]
    incr back
  }
  if {!$back} break
}
detailed_placement
estimate_global_routes
dict for {gate_name tap} $bank_taps {
  set bank_name [dict get $tap bank]
  set clock_pin [get_pins $bank_name/clk]
  puts [format "post_cts: %s on tap %d, clock at SS %.1f ps, at FF %.1f ps, hold %.1f ps, setup %.1f ps" \
    $bank_name [dict get $tap level] [get_property $clock_pin arrival_max_rise] \
    [get_property $clock_pin arrival_min_rise] [bank_slack $bank_name $gate_name slack_min] \
    [bank_slack $bank_name $gate_name slack_max]]
}

# Order the chains by clock arrival
source [file join [file dirname [info script]] scan_reorder.tcl]

# Buffer every input that meets logic directly
# The scan chains start at their scan_in ports, which reached their first flop through a hold buffer
# alone, so a chain whose new first flop needs no hold buffer leaves its port on a flop.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer_[regsub -all {\W} [$bterm getName] _]
    puts "post_cts: [$bterm getName] takes a port buffer"
  }
}

# Size and hold the port buffers
# Repair after the tree can fold an input's port buffer into the logic behind it, which on the grade left
# frag_valid driving logic with no buffer, against sign-off's port buffer rule, so every port buffer is
# held from here on. Each output buffer first takes the cell of the first OUTPUT_PORT_BUFFERS pattern that
# matches its port, so that every level drives the top alike. Input buffers keep the size that placement
# gave them for their fanout. Hold buffers can still go on the register side of a held buffer.
set held_port_buffers 0
set sized_port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[lsearch -exact {core_clk apb_clk} [$bterm getName]] >= 0} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]]} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
      set cell ""
      foreach {pattern name} $::env(OUTPUT_PORT_BUFFERS) {
        if {[string match $pattern [$bterm getName]]} {
          set cell $name
          break
        }
      }
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL"} {
        utl::error FLW 26 "post_cts: no port buffer cell for [$bterm getName] in OUTPUT_PORT_BUFFERS"
      }
      if {[[$inst getMaster] getName] ne $cell} {
        $inst swapMaster $master
        incr sized_port_buffers
      }
    }
    $inst setDoNotTouch 1
    incr held_port_buffers
  }
}
puts "post_cts: $held_port_buffers port buffers held, $sized_port_buffers output buffers sized"

# Report the timing ahead of repair
estimate_global_routes
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_hold_endpoints "before repair" $::env(ECO_HOLD_MARGIN)

# Repair setup on global routes, then hold on the placement estimate
# On global-route parasitics the router's hold repair saw no wire on the nets of the buffers that it
# added, so it put 2.5 to 3 buffers on each endpoint and left the worst hold at 9 ps with a margin of
# 5 ps, and at 10 ps with none. Hold is therefore repaired on the placement estimate, whose wire values
# are fitted to sign-off's extraction too.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_hold_buffers "after repair"

# Report the timing after repair
estimate_global_routes
report_worst_slack -max
report_worst_slack -min
