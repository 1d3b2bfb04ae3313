# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read the cluster's cells
set cluster_masters {}
foreach name [concat $::env(SPARE_CELLS) [lrepeat $::env(SPARE_TIES) $::env(SPARE_TIE_CELL)]] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 51 "spare_cells: no master $name in the libraries"
  }
  lappend cluster_masters $master
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]

# Find the banks and sort them into rows
set bank_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend bank_rows [[$inst getBBox] yMin] $inst
  }
}
if {[dict size $bank_rows] != 2} {
  utl::error FLW 52 "spare_cells: expected two bank rows, found [dict size $bank_rows]"
}
set south_y [lindex [lsort -integer [dict keys $bank_rows]] 0]
set north_y [lindex [lsort -integer [dict keys $bank_rows]] 1]
set band_y0 [[[lindex [dict get $bank_rows $south_y] 0] getBBox] yMax]
set band_y1 $north_y

# Derive the pitch of the band grid
# The band between the bank rows holds SPARE_BAND_CLUSTERS clusters on a regular grid. The pitch is the
# side of a square that holds one cluster's share of the band, the grid takes as many rows as the band
# height needs at that pitch, and as many columns as the cluster count then asks for.
set band_width [expr {double([$core dx]) / $dbu}]
set band_height [expr {double($band_y1 - $band_y0) / $dbu}]
set band_clusters $::env(SPARE_BAND_CLUSTERS)
set pitch [expr {sqrt($band_width * $band_height / $band_clusters)}]
set band_rows [expr {int(ceil($band_height / $pitch - 1e-9))}]
set band_columns [expr {int(round(double($band_clusters) / $band_rows))}]
set tile_width [expr {$band_width / $band_columns}]
set tile_height [expr {$band_height / $band_rows}]
puts [format "spare_cells: band %.3f x %.3f um, pitch %.2f um, %d x %d clusters on tiles of %.2f x %.2f um" \
  $band_width $band_height $pitch $band_columns $band_rows $tile_width $tile_height]

# Aim the band's clusters at the tile centres
set targets {}
for {set row 0} {$row < $band_rows} {incr row} {
  for {set column 0} {$column < $band_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $tile_width * $dbu)}]
    set y [expr {$band_y0 + round(($row + 0.5) * $tile_height * $dbu)}]
    lappend targets [list $x $y band]
  }
}
set reach [dict create band [expr {($tile_width + $tile_height) / 2}]]

# Find the spaces between the banks of a row
# A space between two banks whose pins face it is a channel, and takes one column of clusters. Any other
# space, such as the centre gap, takes columns at the band's pitch. Each column holds a cluster level
# with the lowest request pin, beside the bank clock gates, and one at a third of that height, so that
# the outer edge of the bank row and the point halfway between the two lie equally far from a cluster.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
proc pins_face_east {bank} {
  set pin [[$bank findITerm clk] getBBox]
  set box [$bank getBBox]
  return [expr {[$pin xMin] + [$pin xMax] > [$box xMin] + [$box xMax]}]
}
dict for {row_y banks} $bank_rows {
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
  set pin_offset ""
  foreach bank $banks {
    foreach iterm [$bank getITerms] {
      if {![regexp {^(ce_in|we_in|addr_in)} [[$iterm getMTerm] getName]]} continue
      set offset [expr {[[$iterm getBBox] yMin] - [[$bank getBBox] yMin]}]
      if {$pin_offset eq "" || $offset < $pin_offset} {
        set pin_offset $offset
      }
    }
  }
  set levels [list [expr {$row_y + $pin_offset / 3}] [expr {$row_y + $pin_offset}]]
  set level_reach [expr {double(max($pin_offset / 3, [[[lindex $banks 0] getBBox] dy] - $pin_offset)) / $dbu}]
  for {set index 0} {$index < [llength $banks] - 1} {incr index} {
    set west [lindex $banks $index]
    set east [lindex $banks [expr {$index + 1}]]
    set x0 [expr {[[$west getBBox] xMax] + $halo_x}]
    set x1 [expr {[[$east getBBox] xMin] - $halo_x}]
    set width [expr {double($x1 - $x0) / $dbu}]
    if {[pins_face_east $west] && ![pins_face_east $east]} {
      set region channel
      set columns 1
    } else {
      set region gap
      set columns [expr {max(1, int(round($width / $pitch)))}]
    }
    for {set column 0} {$column < $columns} {incr column} {
      foreach y $levels {
        lappend targets [list [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}] $y $region]
      }
    }
    set distance [expr {$width / $columns / 2 + $level_reach}]
    if {![dict exists $reach $region] || [dict get $reach $region] < $distance} {
      dict set reach $region $distance
    }
    puts [format "spare_cells: %s of %.3f um at x %.3f, %d columns at y %.3f and %.3f um" $region $width \
      [expr {double($x0) / $dbu}] $columns [expr {double([lindex $levels 0]) / $dbu}] \
      [expr {double([lindex $levels 1]) / $dbu}]]
  }
}
dict for {region distance} $reach {
  puts [format "spare_cells: reach in the %s at most %.2f um from a cluster centre" $region $distance]
}

# Name the clusters by row and column
# Clusters at one height form a row, numbered from the south, and are numbered from the west within it.
set by_row [dict create]
foreach target $targets {
  dict lappend by_row [lindex $target 1] $target
}
set clusters {}
set row 0
foreach y [lsort -integer [dict keys $by_row]] {
  set column 0
  foreach target [lsort -integer -index 0 [dict get $by_row $y]] {
    lappend clusters [concat [list "spare_${column}_$row"] $target]
    incr column
  }
  incr row
}

# Collect the keep-outs
# Clusters stay out of the bank halos, the placement blockages and SPARE_PIN_KEEPOUT um around every
# signal port pin, where the port buffers go. The supply pins are M9 straps over the whole core and are
# no keep-out.
set keep_outs {}
dict for {row_y banks} $bank_rows {
  foreach bank $banks {
    set box [$bank getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pin_keep_out [expr {round($::env(SPARE_PIN_KEEPOUT) * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend keep_outs [list [expr {[$box xMin] - $pin_keep_out}] [expr {[$box yMin] - $pin_keep_out}] \
        [expr {[$box xMax] + $pin_keep_out}] [expr {[$box yMax] + $pin_keep_out}]]
    }
  }
}
puts "spare_cells: [llength $keep_outs] keep-outs from halos, blockages and port pins"

# Map the free sites of every row
# Taps, row ends and keep-outs take their sites before any cluster.
set row_height 0
set rows [dict create]
set taken [dict create]
foreach db_row [$block getRows] {
  set box [$db_row getBBox]
  set row_height [$box dy]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$db_row getSpacing] [$db_row getOrient]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach box $keep_outs {
  lassign $box x0 y0 x1 y1
  dict for {y segments} $rows {
    if {$y < $y1 && $y + $row_height > $y0} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}

# Find the free place nearest a point
# Returns x, y and orientation of the legal site for a cell of the given width whose centre lies
# nearest the point in Manhattan distance, within 40 rows of it.
proc nearest_free_place {x y width} {
  upvar rows rows taken taken row_height row_height
  set best ""
  set best_cost 0
  set candidates {}
  dict for {row_y segments} $rows {
    set distance [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$distance < 40 * $row_height} {
      lappend candidates [list $distance $row_y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance row_y
    if {$best ne "" && $distance >= $best_cost} break
    set used [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
    foreach segment [dict get $rows $row_y] {
      lassign $segment segment_x0 segment_x1 site orientation
      set free_x0 $segment_x0
      foreach span [concat $used [list [list $segment_x1 $segment_x1]]] {
        lassign $span used_x0 used_x1
        set free_x1 [expr {min($used_x0, $segment_x1)}]
        set first [expr {int(ceil(double($free_x0 - $segment_x0) / $site))}]
        set last [expr {int(floor(double($free_x1 - $width - $segment_x0) / $site))}]
        if {$first <= $last} {
          set wanted [expr {int(round(double($x - $width / 2 - $segment_x0) / $site))}]
          set place_x [expr {$segment_x0 + min(max($wanted, $first), $last) * $site}]
          set cost [expr {abs($place_x + $width / 2 - $x) + $distance}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $place_x $row_y $orientation]
            set best_cost $cost
          }
        }
        set free_x0 [expr {max($free_x0, $used_x1)}]
      }
    }
  }
  return $best
}

# Build, place and tie each cluster
# The flop goes nearest the cluster's centre and the other cells around it. Every signal input is tied
# low, alternating between the cluster's ties, and every output but the flop's is left open. The flop's
# clock joins core_clk at its port, so that the tree takes it as a sink.
set clock_net [[$block findBTerm core_clk] getNet]
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report "# cluster region target_x_um target_y_um"
set placed 0
foreach cluster $clusters {
  lassign $cluster prefix target_x target_y region
  set ordered [lsort -command {apply {{a b} {expr {[$b isSequential] - [$a isSequential]}}}} $cluster_masters]
  set counts [dict create]
  set insts {}
  foreach master $ordered {
    regexp {^([A-Z0-9]+?)x\d} [$master getName] -> function
    set function [string tolower $function]
    dict incr counts $function
    set inst [odb::dbInst_create $block $master "${prefix}_${function}_[expr {[dict get $counts $function] - 1}]"]
    set place [nearest_free_place $target_x $target_y [$master getWidth]]
    if {$place eq ""} {
      utl::error FLW 53 "spare_cells: no free site for [$inst getName]"
    }
    lassign $place x y orientation
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
    lappend insts $inst
    incr placed
  }

  # Tie the inputs
  set ties {}
  foreach inst $insts {
    if {[$inst getMaster] eq $tie_master} {
      set net [odb::dbNet_create $block "${prefix}_low_[llength $ties]"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend ties $net
    }
  }
  set tied 0
  foreach inst $insts {
    if {[$inst getMaster] eq $tie_master} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getSigType] eq "SIGNAL"} {
        $iterm connect [lindex $ties [expr {$tied % [llength $ties]}]]
        incr tied
      }
    }
  }

  # Hold the cluster
  # Tie fanout repair would give every input a tie of its own, and buffer and dead logic removal would
  # take the open gates out, so the cells and their tie nets are held with dont_touch.
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  puts $report [format "%s %s %.3f %.3f" $prefix $region [expr {double($target_x) / $dbu}] \
    [expr {double($target_y) / $dbu}]]
}
close $report
global_connect
puts "spare_cells: [llength $clusters] clusters, $placed cells, fixed and held with dont_touch"
