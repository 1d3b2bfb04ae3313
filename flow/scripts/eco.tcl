# Timing ECO on the routed database

# Read the routed database with the step's corner
# The constraints that the flow wrote name the slow libraries, so the mode's own file is read instead.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM)
source $::env(LAYER_PARASITICS_FILE)

# Bar the cells that the flow bars
# The database does not keep the list, and without it the slew repair of the compact outline took five
# HB1xp67 delay cells, which no other stage may use.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set step $::env(ECO_STEP)
set repair $::env(ECO_REPAIR)
set report_path $::env(REPORTS_DIR)/5_eco_$step.rpt
set hold_margin $::env(ECO_HOLD_MARGIN)
set port_hold_margin $::env(ECO_PORT_HOLD_MARGIN)
set hold_cell BUFx2_ASAP7_75t_R

# Extract the routed wires for both corners
# The extraction runs with the calibrated settings and rules, as the final report does.
source [file join [file dirname [info script]] .. .. tools extraction.tcl]
define_process_corner -ext_model_index 0 X
proc extract_routed {name} {
  set ::spef $::env(RESULTS_DIR)/5_eco_$::step.$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
  write_spef $::spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
}
extract_routed before

# Time the mode with the tree's latencies
# As after the tree, the constraints are read for the mean arrival, and hold from the reset ports is
# timed into the synchronizers' first stages as well. They are read on the extracted wires, as sign-off
# reads them, because the port budgets count from the register nearest the mean clock arrival. Read
# before the extraction, they took a register whose early arrival at FF lay 3 ps off sign-off's, and
# sign-off found input ports 2.6 ps short of the margin. The parasitics are read again behind them,
# because a load set after the parasitics is timed wrongly until then.
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
unset_path_exceptions -hold -from [get_ports {core_rst_n apb_rst_n}]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::spef
}

# Name the reference register of the port budgets
# The register that the constraints take as each clock's reference may differ between this database
# and the final layout, which moves every port path by the difference of their early arrivals.
foreach outside {core_outside apb_outside} {
  set words [set ::$outside]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    utl::error FLW 44 "eco: the constraints name no reference register in $outside"
  }
  set pin [lindex $words [expr {$index + 1}]]
  puts [format "eco: %s reference of %s at %s, early arrival %.3f ps, late %.3f ps" $step \
    [lindex $words [expr {[lsearch -exact $words -clock] + 1}]] [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Keep slews 11% under the libraries' limit
# The kit's libraries allow 320 ps. On the layouts of revision C, sign-off's extraction read up to 12.5%
# more capacitance than this session's on single nets above 10 fF, and a scan hop that this session held
# under 304 ps reached 321 ps at sign-off. The limit here is 320 ps over 1.125.
set_max_transition 284 [current_design]

# Find the hold endpoints below the margin
proc hold_ends_below {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::port_hold_margin] {
    set port_path [expr {[get_property [get_property $path startpoint] is_port] || \
                         [get_property [get_property $path endpoint] is_port]}]
    if {$port_path || [get_property $path slack] < $::hold_margin} {
      lappend ends $path
    }
  }
  return $ends
}

# Find the buffer that drives an output port
proc port_buffer_of {port} {
  set bterm [$::block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match {BUF*} [[$inst getMaster] getName]]} break
      return $inst
    }
  }
  utl::error FLW 41 "eco: $port is not driven by a port buffer"
}

# Collect the figures that the report compares
proc eco_figures {} {
  return [dict create \
    setup_wns [worst_slack -max] \
    setup_tns [total_negative_slack -max] \
    hold_wns [worst_slack -min] \
    hold_below_margin [llength [hold_ends_below]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

set before [eco_figures]
puts "eco: $step before $before"

# Keep the start cells of a functional ECO
# A functional ECO names the cells of its start database in ECO_KEEP_CELLS, one a line. Repair and the
# Vt moves then change only the ECO's own cells and the buffers that repair adds.
set keep_cells [dict create]
if {[info exists ::env(ECO_KEEP_CELLS)] && $::env(ECO_KEEP_CELLS) ne ""} {
  set stream [open $::env(ECO_KEEP_CELLS)]
  foreach name [split [string trim [read $stream]] "\n"] {
    if {[$block findInst $name] ne "NULL"} {
      dict set keep_cells $name 1
    }
  }
  close $stream
  puts "eco: $step keeps [dict size $keep_cells] start cells as they are"
}
proc hold_start_cells {hold} {
  dict for {name unused} $::keep_cells {
    set inst [sta::db_to_sta_inst [$::block findInst $name]]
    if {$hold} {
      set_dont_touch $inst
    } else {
      unset_dont_touch $inst
    }
  }
}

# Repair limits, setup and hold on the extracted wires
# The setup step repairs limits and setup at the slow corner, and the hold steps pad hold at the fast
# corner. Each step loads its one corner, as sign-off does, because the port budgets count from the
# mean clock arrival, which a session of several corners takes from a register that suits them all.
# A hold step pads, routes and extracts again until no endpoint stays below its margin, for at most
# three passes, because the padding judges each buffer before its wires exist.
set limits [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]}]

# Count the limits with the test inputs free
# Case analysis holds test_mode and scan_en constant, and the timer then gives their trees no slew, but
# sign-off checks it. An INVx1 from test_mode to both reset synchronizers reached 409 ps at SS on the
# block of revision C, so the setup step counts and repairs the limits with both inputs free.
proc free_limit_count {} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis $::test_mode_value [get_ports test_mode]
  set_case_analysis $::scan_enable_value [get_ports scan_en]
  return $count
}
if {$repair eq "setup"} {
  set limits [expr {$limits + [free_limit_count]}]
}
if {$repair eq "setup"} {
  set needed [expr {[dict get $before setup_wns] < $::env(SETUP_SLACK_MARGIN) || $limits > 0}]
} else {
  set needed [expr {[dict get $before hold_below_margin] > 0}]
}
set changed $needed
set added {}
set resized {}
set padded 0
set after $before
for {set pass 1} {$needed && $pass <= 3} {incr pass} {

  # Remember each cell's master and place
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  hold_start_cells 1
  if {$repair eq "setup" && $limits > 0} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design
    set_case_analysis $::test_mode_value [get_ports test_mode]
    set_case_analysis $::scan_enable_value [get_ports scan_en]
  }
  if {$repair eq "setup" && [dict get $before setup_wns] < $::env(SETUP_SLACK_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  hold_start_cells 0

  # Pad the hold endpoints below the margin
  # Each endpoint gets a buffer in front of its pin, and an output port one in front of its port buffer,
  # so that the port keeps its sized driver, round by round until every one meets its margin. A spare
  # flop is held with dont_touch, which the database enforces on its pins too, so it is released while
  # its SI is padded.
  for {set round 1} {$repair eq "hold" && $round <= 4} {incr round} {
    set ends [hold_ends_below]
    if {![llength $ends]} break
    foreach end $ends {
      set pin [get_property $end endpoint]
      if {[get_property $pin is_port]} {
        set port_buffer [port_buffer_of [get_full_name $pin]]
        $port_buffer setDoNotTouch 0
        insert_buffer -buffer_cell $hold_cell -load_pins [list [get_pins [$port_buffer getName]/A]] \
          -buffer_name eco_${step}_hold_$padded -net_name eco_${step}_hold_net_$padded
        $port_buffer setDoNotTouch 1
      } else {
        set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name eco_${step}_hold_$padded \
          -net_name eco_${step}_hold_net_$padded
        $load setDoNotTouch $held
      }
      incr padded
    }
    puts "eco: $step, pass $pass, hold round $round padded [llength $ends] endpoints"
  }

  # Legalize only the new and resized cells
  set pass_added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      lappend added $inst
      incr pass_added
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  # Take the wires off every net whose pins changed or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach removed [dict keys $cells] {
    if {[$block findInst $removed] eq "NULL"} {
      puts "eco: removed $removed"
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # Route the touched nets again
  set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  if {[file size $drc_report] > 0} {
    utl::error FLW 42 "eco: detailed routing left violations, see $drc_report"
  }
  global_connect
  puts "eco: pass $pass, $pass_added cells added, [llength $resized] resized, [dict size $touched] nets routed again"

  extract_routed after
  set after [eco_figures]
  set needed [expr {$repair eq "hold" && [dict get $after hold_below_margin] > 0}]
}
if {!$changed} {
  set added {}
  set resized {}
  set after $before
  puts "eco: $step met on the routed wires, so nothing is changed"
}

# Recover leakage on paths with room
# An LVT cell whose every pin keeps 200 ps of setup slack at SS moves to RVT, and an SLVT cell with
# 300 ps. The flavours share their footprint and pins, so no wire changes. At SS an RVT cell is about
# 1.25 times as slow as LVT and 1.5 times as slow as SLVT, so a path of at most 913 ps with that much
# slack stays positive even if every cell on it moves. Cells that drive a clock net stay as they are,
# to keep the tree's arrivals. So do cells whose output is untimed: the router's timer gives no slew to
# nets that case analysis holds constant, such as the test_mode and scan_en trees, but sign-off checks
# it, and a moved INVx1 there broke the 320 ps limit by 3 ps at sign-off. Untimed inputs, such as a
# flop's clock and scan enable, are passed over. Held cells keep their flavour, because the spare cells,
# whose tied inputs and open outputs leave them untimed, must stay LVT for the paths a fix will put
# them on.
set vt_swapped 0
if {$repair eq "setup"} {
  set vt_slack [dict create L 200 SL 300]
  set leakage_before [lindex [sta::design_power [sta::cmd_scene]] 2]
  set moves {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> base flavour]} continue
    if {[string match {ICG*} $master]} continue
    if {[dict exists $keep_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    set rvt [[ord::get_db] findMaster ${base}R]
    if {$rvt eq "NULL"} continue
    set room 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} continue
      if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set room 0
        break
      }
      set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {![string is double -strict $slack] || $slack > 1e6} {
        if {[$iterm isOutputSignal]} {
          set room 0
          break
        }
        continue
      }
      if {$slack < [dict get $vt_slack $flavour]} {
        set room 0
        break
      }
    }
    if {$room} {
      lappend moves [list $inst $master [$rvt getName]]
    }
  }
  set limits_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach move $moves {
    lassign $move inst master rvt
    replace_cell [sta::db_to_sta_inst $inst] $rvt
  }

  # Take back the moves that break a slew or load limit
  # A weaker RVT driver on a long net broke the slew limit by up to 4 ps at 14 pins of one layout, so
  # every moved cell that drives a net with a pin over its limit gets its own flavour back.
  set moved [dict create]
  foreach move $moves {
    dict set moved [get_full_name [sta::db_to_sta_inst [lindex $move 0]]] $move
  }
  for {set round 1} {$round <= 3} {incr round} {
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] <= $limits_before} break
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set restored 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {[dict exists $moved $name]} {
          lassign [dict get $moved $name] inst master rvt
          replace_cell [sta::db_to_sta_inst $inst] $master
          dict unset moved $name
          incr restored
        }
      }
    }
    puts "eco: $step, round $round of limits after the Vt moves, $restored cells take their flavour back"
    if {!$restored} break
  }
  set moves [dict values $moved]
  set vt_setup [worst_slack -max]
  if {$vt_setup < 0} {
    foreach move $moves {
      lassign $move inst master rvt
      replace_cell [sta::db_to_sta_inst $inst] $master
    }
    puts [format "eco: %s, %d cells to RVT left setup at %.1f ps, so the swap is taken back" $step [llength $moves] $vt_setup]
  } else {
    set vt_swapped [llength $moves]
    set leakage_after [lindex [sta::design_power [sta::cmd_scene]] 2]
    puts [format "eco: %s, %d cells to RVT, leakage %.4f mW to %.4f mW, setup %.1f ps" $step $vt_swapped \
      [expr {$leakage_before * 1e3}] [expr {$leakage_after * 1e3}] $vt_setup]
    set after [eco_figures]
  }
}
puts "eco: $step after $after"

# Check the driver of every output
# Each output must still be driven by its sized port buffer, the cell of the first OUTPUT_PORT_BUFFERS
# pattern that matches it, so that the port models stay those of the sized buffers.
set wrong_drivers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set expected ""
  foreach {pattern name} $::env(OUTPUT_PORT_BUFFERS) {
    if {[string match $pattern [$bterm getName]]} {
      set expected $name
      break
    }
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$driver ne $expected} {
    puts "eco: [$bterm getName] is driven by a $driver cell, not $expected"
    incr wrong_drivers
  }
}
if {$wrong_drivers} {
  utl::error FLW 43 "eco: $wrong_drivers outputs are not driven by their port buffer cell"
}
puts "eco: $step, every output driven by its port buffer cell"

source [file join [file dirname [info script]] hold_classes.tcl]
report_hold_buffers "after the $step ECO"

# Write the report
set added_by_kind [dict create]
foreach inst $added {
  regexp {^([A-Za-z_]+)} [$inst getName] -> kind
  dict incr added_by_kind [string trimright $kind _]
}
set report [open $report_path w]
puts $report "# step $step, corners $::env(CORNERS), repair of $repair"
puts $report "# figure before after"
foreach key [dict keys $before] {
  puts $report [format "%s %s %s" $key [dict get $before $key] [dict get $after $key]]
}
puts $report "cells_added [llength $added]"
dict for {kind count} $added_by_kind {
  puts $report "cells_added_$kind $count"
}
puts $report "cells_resized [llength $resized]"
puts $report "cells_to_rvt $vt_swapped"
close $report
puts "eco: wrote $report_path"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO)
