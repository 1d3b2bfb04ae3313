# Functional ECO 1: source alpha saturate

# Read the block's routed database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(LAYER_PARASITICS_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set report_path $::env(REPORTS_DIR)/5_eco1_edit.rpt
set lanes 4

# Index the registers by their RTL names
# Synthesis appends the flop's kind ($_DFF_P_, $_SDFF_PP0_) and the layout escapes the brackets.
set registers [dict create]
set start_cells [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![string match {*DF*} [[$inst getMaster] getName]]} continue
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base]} {
    dict set registers $base $inst
  }
}
puts "eco1: [dict size $start_cells] cells and [dict size $registers] registers in the start database"

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error ECO 1 "eco1: no register $name in the start database"
  }
  return [dict get $::registers $name]
}

# Net on a register's inverted output
# The kit's scan flops have only QN, so every tapped register gives the complement of its bit.
proc inverted_output {name} {
  set iterm [[register $name] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error ECO 2 "eco1: register $name has no connected QN pin"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Net that carries a register's next state where logic drives it
# Hold buffers, and the buffers and inverter pairs that timing repair put on the way to the D pin, are
# walked back. The term then reads destination alpha where the crossbar forms it, and leaves their delay
# on the register's own path alone.
proc buffer_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match {BUF*} $master] || [string match {HB*} $master]} {
    return [[$inst findITerm A] getNet]
  }
  return NULL
}

proc inverter_input {inst} {
  if {[string match {INV*} [[$inst getMaster] getName]]} {
    return [[$inst findITerm A] getNet]
  }
  return NULL
}

proc data_source {name} {
  set net [[[register $name] findITerm D] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 3 "eco1: register $name has no net on D"
  }
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set input [buffer_input $driver]
    if {$input ne "NULL"} {
      set net $input
      continue
    }
    set inverted [inverter_input $driver]
    if {$inverted eq "NULL"} break
    set first [driver_of $inverted]
    if {$first eq "NULL"} break
    set input [inverter_input $first]
    if {$input eq "NULL"} break
    set net $input
  }
  return $net
}

# Add one cell with its connections
set added {}
proc add_cell {master name pins} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    utl::error ECO 4 "eco1: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error ECO 5 "eco1: $master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::added $inst
  return $inst
}

# Add one net, named after the cell that drives it
# A cell and a net of the same name are one identifier in Verilog, so the net takes a suffix.
proc add_net {name} {
  return [odb::dbNet_create $::block ${name}_net]
}

# Remember where each new cell goes
set targets [dict create]
proc centre {names} {
  set x 0
  set y 0
  foreach name $names {
    set box [[register $name] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# Keep the router's guides of the unchanged nets
global_route -start_incremental

# Build each lane's patch
# Fields of the lane's state: colour source factor bits 4:1, colour destination 8:5, alpha source 12:9,
# alpha destination 16:13. Code 14 is 1110.
set fields {colour_source 1 colour_destination 5 alpha_source 9 alpha_destination 13}
set changed_pins 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set prefix eco1_lane${lane}
  set blend "lanes\[$lane\].blend"

  # Place the lane's shared cells at the centre of its factor registers
  set factor_names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend factor_names "$blend.r_source_factor\[$bit\]" "$blend.r_destination_factor\[$bit\]"
  }
  set lane_centre [centre $factor_names]

  # Tap source alpha, inverted, and destination alpha ahead of its R register
  # Destination alpha comes late from the crossbar, so each bit gets an inverter of its own at its
  # driver, and the crossbar's net sees one new pin.
  set source_alpha_n {}
  set destination_alpha_n {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend source_alpha_n [inverted_output "read_crossbar.lane_source\[[expr {32 * $lane + 24 + $bit}]\]"]
    set source [data_source "$blend.r_destination\[[expr {24 + $bit}]\]"]
    set net [add_net ${prefix}_destination_alpha_n_$bit]
    set cell [add_cell INVx3_ASAP7_75t_L ${prefix}_destination_alpha_n_$bit [list A $source Y $net]]
    dict set targets $cell [[driver_of $source] getLocation]
    lappend destination_alpha_n $net
  }

  # Form generate and propagate of source alpha plus destination alpha
  set generate {}
  set propagate {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set net [add_net ${prefix}_generate_$bit]
    dict set targets [add_cell NOR2x1_ASAP7_75t_L ${prefix}_generate_$bit \
      [list A [lindex $source_alpha_n $bit] B [lindex $destination_alpha_n $bit] Y $net]] $lane_centre
    lappend generate $net
    set net [add_net ${prefix}_propagate_$bit]
    dict set targets [add_cell NAND2x1_ASAP7_75t_L ${prefix}_propagate_$bit \
      [list A [lindex $source_alpha_n $bit] B [lindex $destination_alpha_n $bit] Y $net]] $lane_centre
    lappend propagate $net
  }

  # Combine bit pairs into group generate and propagate, inverted
  set pair_generate_n {}
  set pair_propagate_n {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set high [expr {2 * $pair + 1}]
    set low [expr {2 * $pair}]
    set net [add_net ${prefix}_pair_generate_n_$pair]
    dict set targets [add_cell AOI21x1_ASAP7_75t_L ${prefix}_pair_generate_n_$pair \
      [list A1 [lindex $propagate $high] A2 [lindex $generate $low] B [lindex $generate $high] Y $net]] $lane_centre
    lappend pair_generate_n $net
    if {$pair == 0} {
      lappend pair_propagate_n NULL
      continue
    }
    set net [add_net ${prefix}_pair_propagate_n_$pair]
    dict set targets [add_cell NAND2x2_ASAP7_75t_L ${prefix}_pair_propagate_n_$pair \
      [list A [lindex $propagate $high] B [lindex $propagate $low] Y $net]] $lane_centre
    lappend pair_propagate_n $net
  }

  # Combine the pairs into nibbles, then into the carry out of bit 7, inverted
  set nibble_generate {}
  set nibble_propagate {}
  foreach nibble {0 1} {
    set high [expr {2 * $nibble + 1}]
    set low [expr {2 * $nibble}]
    set net [add_net ${prefix}_nibble_generate_$nibble]
    dict set targets [add_cell OAI21x1_ASAP7_75t_L ${prefix}_nibble_generate_$nibble \
      [list A1 [lindex $pair_propagate_n $high] A2 [lindex $pair_generate_n $low] B [lindex $pair_generate_n $high] Y $net]] $lane_centre
    lappend nibble_generate $net
  }
  set net [add_net ${prefix}_nibble_propagate_1]
  dict set targets [add_cell NOR2x1_ASAP7_75t_L ${prefix}_nibble_propagate_1 \
    [list A [lindex $pair_propagate_n 3] B [lindex $pair_propagate_n 2] Y $net]] $lane_centre
  set carry_n [add_net ${prefix}_carry_n]
  dict set targets [add_cell AOI21x1_ASAP7_75t_L ${prefix}_carry_n \
    [list A1 $net A2 [lindex $nibble_generate 0] B [lindex $nibble_generate 1] Y $carry_n]] $lane_centre

  # Drive the carry and its complement to the lane's 48 colour factor pins
  set carry_drive [add_net ${prefix}_carry_drive]
  dict set targets [add_cell INVx8_ASAP7_75t_L ${prefix}_carry_drive [list A $carry_n Y $carry_drive]] $lane_centre
  set carry_n_drive [add_net ${prefix}_carry_n_drive]
  dict set targets [add_cell BUFx12f_ASAP7_75t_L ${prefix}_carry_n_drive [list A $carry_n Y $carry_n_drive]] $lane_centre

  # Decode code 14 in each factor field
  # The colour fields give the select inverted, for the products below, and the alpha fields plain.
  set select [dict create]
  set select_n [dict create]
  dict for {field low} $fields {
    set state_bit [expr {27 * $lane + $low}]
    set code_n {}
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend code_n [inverted_output "read_crossbar.lane_state\[[expr {$state_bit + $bit}]\]"]
    }
    set ones [add_net ${prefix}_${field}_ones]
    dict set targets [add_cell NOR3x1_ASAP7_75t_L ${prefix}_${field}_ones \
      [list A [lindex $code_n 3] B [lindex $code_n 2] C [lindex $code_n 1] Y $ones]] $lane_centre
    set net [add_net ${prefix}_${field}_code14]
    dict set targets [add_cell AND2x4_ASAP7_75t_L ${prefix}_${field}_code14 \
      [list A $ones B [lindex $code_n 0] Y $net]] $lane_centre
    dict set select $field $net
    if {[string match colour_* $field]} {
      set net [add_net ${prefix}_${field}_code14_n]
      dict set targets [add_cell NAND2x1_ASAP7_75t_L ${prefix}_${field}_code14_n \
        [list A $ones B [lindex $code_n 0] Y $net]] $lane_centre
      dict set select_n $field $net
    }
  }

  # Form the two products of each colour field and bit
  # The saturate term is source alpha without a carry and the complement of destination alpha with
  # one, so the field's select is ANDed with each ahead of the carry, and the carry picks at the pin.
  set keep_source [dict create]
  set take_destination [dict create]
  foreach kind {source destination} {
    set field colour_$kind
    for {set bit 0} {$bit < 8} {incr bit} {
      set net [add_net ${prefix}_${kind}_keep_source_$bit]
      dict set targets [add_cell NOR2x1_ASAP7_75t_L ${prefix}_${kind}_keep_source_$bit \
        [list A [dict get $select_n $field] B [lindex $source_alpha_n $bit] Y $net]] $lane_centre
      dict set keep_source $kind $bit $net
      set net [add_net ${prefix}_${kind}_take_destination_$bit]
      dict set targets [add_cell AND2x2_ASAP7_75t_L ${prefix}_${kind}_take_destination_$bit \
        [list A [dict get $select $field] B [lindex $destination_alpha_n $bit] Y $net]] $lane_centre
      dict set take_destination $kind $bit $net
    }
  }

  # OR the term into each factor register's next state
  # Code 14 gives zero in the released logic, so the old next state passes unchanged whenever the term is
  # active, and the term is zero for every other code.
  foreach {kind register_name} {source r_source_factor destination r_destination_factor} {
    for {set bit 0} {$bit < 32} {incr bit} {
      set name "$blend.$register_name\[$bit\]"
      set iterm [[register $name] findITerm D]
      set old [$iterm getNet]
      $iterm disconnect
      set net [add_net ${prefix}_${kind}_factor_$bit]
      set cell_name ${prefix}_${kind}_factor_$bit
      if {$bit < 24} {
        set alpha_bit [expr {$bit % 8}]
        set cell [add_cell AO221x1_ASAP7_75t_L $cell_name \
          [list A1 [dict get $keep_source $kind $alpha_bit] A2 $carry_n_drive \
                B1 [dict get $take_destination $kind $alpha_bit] B2 $carry_drive C $old Y $net]]
      } else {
        set cell [add_cell OR2x2_ASAP7_75t_L $cell_name [list A [dict get $select alpha_$kind] B $old Y $net]]
      }
      $iterm connect $net
      incr changed_pins
      set box [[register $name] getBBox]
      dict set targets $cell [list [$box xMin] [$box yMin]]
    }
  }
}
puts "eco1: [llength $added] cells added, $changed_pins factor register D pins moved onto them"

# Place the new cells beside their lane's registers
# Filler cells leave the free sites first. Every start cell is locked, so that only new cells move.
remove_fillers
dict for {inst location} $targets {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr moved
  }
}
if {$moved} {
  utl::error ECO 6 "eco1: $moved start cells moved or changed in placement"
}

# Measure how far the new cells went from their targets
set displacement 0
dict for {inst location} $targets {
  set point [$inst getLocation]
  set distance [expr {abs([lindex $point 0] - [lindex $location 0]) + abs([lindex $point 1] - [lindex $location 1])}]
  set displacement [expr {max($displacement, $distance)}]
}
puts [format "eco1: new cells placed, largest move from target %.2f um" [expr {$displacement / 1000.0}]]

# Take the wires off every net of a new cell
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental
puts "eco1: [dict size $touched] nets to route, $rerouted of them routed before"

# Route the new and changed nets
set drc_report $::env(REPORTS_DIR)/5_eco1_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file size $drc_report] > 0} {
  utl::error ECO 7 "eco1: detailed routing left violations, see $drc_report"
}

# Repair antennas on the new wires, round by round
set antenna_report $::env(REPORTS_DIR)/5_eco1_antennas.rpt
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $antenna_report]
  puts "eco1: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} break
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
  if {[file size $drc_report] > 0} {
    utl::error ECO 8 "eco1: detailed routing after antenna repair left violations, see $drc_report"
  }
}
if {$violations != 0} {
  utl::error ECO 9 "eco1: antenna violations remain after three rounds, see $antenna_report"
}
global_connect

# List the start cells for the timing ECO, which keeps them as they are
set stream [open $::env(RESULTS_DIR)/5_2_eco1_start_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    puts $stream [$inst getName]
  }
}
close $stream

# Write the report
set added_by_master [dict create]
foreach inst $added {
  dict incr added_by_master [[$inst getMaster] getName]
}
set report [open $report_path w]
puts $report "# functional ECO 1 on $::env(ECO_START_DB)"
puts $report "cells_start [dict size $start_cells]"
puts $report "cells_added [llength $added]"
dict for {master count} [lsort -stride 2 $added_by_master] {
  puts $report "cells_added_$master $count"
}
puts $report "cells_removed 0"
puts $report "start_cells_moved $moved"
puts $report "factor_pins_moved $changed_pins"
puts $report "nets_routed [dict size $touched]"
puts $report "nets_rerouted $rerouted"
puts $report [format "largest_move_um %.2f" [expr {$displacement / 1000.0}]]
close $report
puts "eco1: wrote $report_path"

orfs_write_db $::env(RESULTS_DIR)/5_2_routed.odb
