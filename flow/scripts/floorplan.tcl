# Tile blender floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Find the banks
set bank_master fakeram_256x64
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  utl::error FLW 1 "floorplan: expected 8 instances of $bank_master, found [llength $banks]"
}
set master [[ord::get_db] findMaster $bank_master]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# Place the banks
# Each row holds two pairs whose pin edges face a common channel. The west bank of a pair is mirrored about
# its vertical axis (MY), so that its pins turn east. Rotation would turn the M4 supply pins parallel to
# the M5 straps, so banks are only ever mirrored.
set channel 14.0
set slots [list \
  [list $core_x0 MY] \
  [list [expr {$core_x0 + $bank_width + $channel}] R0] \
  [list [expr {$core_x1 - 2 * $bank_width - $channel}] MY] \
  [list [expr {$core_x1 - $bank_width}] R0]]
set rows [list [expr {$core_y1 - $bank_height}] $core_y0]
set index 0
foreach y $rows row {north south} {
  foreach slot $slots {
    lassign $slot x orientation
    set name [lindex $banks $index]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts "floorplan: $name in the $row row at ([format %.3f $x], [format %.3f $y]) $orientation"
    incr index
  }
}

# Spread ports along one edge
# Positions are snapped to the layer's routing tracks.
proc place_port_group {ports layer side from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$side eq "west" || $side eq "east"} {
    set tracks [$grid getGridY]
    set size {0.240 0.024}
  } else {
    set tracks [$grid getGridX]
    set size {0.024 0.240}
  }
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  set index 0
  foreach port $ports {
    set wanted [expr {round($position * $dbu)}]
    while {$index < [llength $tracks] - 1 && [lindex $tracks [expr {$index + 1}]] <= $wanted} {
      incr index
    }
    set at [expr {double([lindex $tracks $index]) / $dbu}]
    switch $side {
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $at] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $at] }
      south { set location [list $at [expr {double([$die yMin]) / $dbu}]] }
      north { set location [list $at [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  puts "floorplan: [llength $ports] ports on the $side edge ($layer) from [format %.2f $from] to [format %.2f $to] um"
}

# Collect ports by name pattern
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Place the west and east ports
# The stream ports use the middle band between the bank rows, clear of the halos.
set halo [lindex $::env(MACRO_ROWS_HALO_Y) 0]
set band_low [expr {$core_y0 + $bank_height + $halo}]
set band_high [expr {$core_y1 - $bank_height - $halo}]
place_port_group [ports_matching {frag_*}] M4 west $band_low $band_high
place_port_group [ports_matching {ld_* fl_*}] M4 east $band_low $band_high

# Place the south ports
# APB, test and scan ports share the gap at the centre of the south row, with the APB clock near its
# middle.
set gap_low [expr {$core_x0 + 2 * $bank_width + $channel + $halo}]
set gap_high [expr {$core_x1 - 2 * $bank_width - $channel - $halo}]
set south [ports_matching {scan_in* test_mode apb_pwdata* apb_psel apb_penable apb_pwrite apb_rst_n scan_en \
  apb_clk apb_paddr* apb_prdata* apb_pready apb_pslverr scan_out*}]
place_port_group $south M5 south $gap_low $gap_high

# Place the north ports
# The core clock enters at the centre of the north gap, where the trunk runs down between the banks.
set centre [expr {($core_x0 + $core_x1) / 2}]
place_port_group [ports_matching {core_clk core_rst_n}] M5 north [expr {$centre - 1.0}] [expr {$centre + 1.0}]

# Take in the logic that feeds a group of cells alone
# A driver joins when every load of its outputs is already in the group, so the group grows backwards
# through the logic cone that serves it and nothing else. Registers, clock gates and banks never join.
proc exclusive_cone {members} {
  set inside [dict create]
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set queue $members
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach source [[$iterm getNet] getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        set master [$driver getMaster]
        if {[dict exists $inside [$driver getName]] || [$master isBlock] || [$master isSequential] \
            || [string match {ICG*} [$master getName]]} continue
        set alone 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          if {[llength [[$output getNet] getBTerms]]} {
            set alone 0
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
              set alone 0
            }
          }
        }
        if {$alone} {
          dict set inside [$driver getName] 1
          lappend members $driver
          lappend queue $driver
        }
      }
    }
  }
  return $members
}

# Keep each write crossbar slice at its bank's channel
# A slice holds the W word and the write history of one bank, whose 72 bits run to that bank's pins
# alone. Left free, the placer spread the slices of the west banks over the east half of the band and
# the slices of the north and south banks over the whole band height at the east channel mouth. Each
# slice, with the logic that feeds it alone, is held in a region at the band edge below (or above) its
# bank, on its bank's half of the channel and CROSSBAR_SLICE_REACH um beyond, as deep as its cells need
# at a density of CROSSBAR_SLICE_DENSITY. The placer keeps other cells out of these regions.
set slice_reach [expr {[info exists ::env(CROSSBAR_SLICE_REACH)] ? $::env(CROSSBAR_SLICE_REACH) : 0}]
if {$slice_reach > 0} {
  set slice_density $::env(CROSSBAR_SLICE_DENSITY)
  set slices [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^write_crossbar\.words\\?\[(\d+)\\?\]\.} [$inst getName] -> number]} {
      dict lappend slices $number $inst
    }
  }
  if {[dict size $slices] != 8} {
    utl::error FLW 3 "floorplan: found write crossbar slices for [dict size $slices] banks, expected 8"
  }
  dict for {number members} $slices {
    set bank ""
    foreach name $banks {
      if {[regexp {^banks\\?\[(\d+)\\?\]} $name -> bank_number] && $bank_number == $number} {
        set bank [$block findInst $name]
      }
    }
    if {$bank eq ""} {
      utl::error FLW 4 "floorplan: no bank $number for its crossbar slice"
    }
    set members [exclusive_cone $members]
    set area 0.0
    foreach inst $members {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    # Size the region on the bank's half of its channel
    set box [$bank getBBox]
    set pins_east [expr {[$bank getOrient] eq "MY"}]
    if {$pins_east} {
      set x1 [expr {double([$box xMax]) / $dbu + $channel / 2}]
      set x0 [expr {$x1 - $channel / 2 - $slice_reach}]
    } else {
      set x0 [expr {double([$box xMin]) / $dbu - $channel / 2}]
      set x1 [expr {$x0 + $channel / 2 + $slice_reach}]
    }
    if {[info exists ::env(CROSSBAR_SLICE_ROW)] && $::env(CROSSBAR_SLICE_ROW)} {
      set x0 [expr {$core_x0 + $bank_width}]
      set x1 [expr {$core_x1 - $bank_width}]
      set area [expr {4 * $area}]
    }
    set depth [expr {$area / $slice_density / ($x1 - $x0)}]
    set north [expr {[$box yMin] > round($core_y0 * $dbu) + 1}]
    if {$north} {
      set y1 $band_high
      set y0 [expr {$y1 - $depth}]
    } else {
      set y0 $band_low
      set y1 [expr {$y0 + $depth}]
    }
    set region_name "crossbar_slice_[expr {[info exists ::env(CROSSBAR_SLICE_ROW)] && $::env(CROSSBAR_SLICE_ROW) ? ($north ? "north" : "south") : $number}]"
    set region [$block findRegion $region_name]
    if {$region eq "NULL"} {
      set region [odb::dbRegion_create $block $region_name]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region "crossbar_slice_$number"]
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "floorplan: crossbar slice %s, %d cells, %.1f um2, region (%.2f, %.2f) to (%.2f, %.2f)" \
      $number [llength $members] $area $x0 $y0 $x1 $y1]
  }
}

# Check that every port is placed
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 2 "floorplan: ports without a place: [lrange $missing 0 9]"
}
