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
