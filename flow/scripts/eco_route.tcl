# Routing session of a metal-only ECO

# Read the edited database and the changed nets
read_db $::env(ECO_EDIT_DB)
set block [ord::get_db_block]
set nets_file [open $::env(ECO_NETS)]
set changed [read $nets_file]
close $nets_file
set whole [dict get $changed whole]
set branches [dict get $changed branches]
set layers [split $::env(ECO_ROUTING_LAYERS) -]
set bottom [lindex $layers 0]
set top [lindex $layers 1]

# Check that every net routed whole lies on the routing layers
# Its old wiring goes, so a shape on another layer would change a held layer.
set allowed {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] eq $bottom} { set inside 1 }
  if {$inside} { lappend allowed [$layer getName] }
  if {[$layer getName] eq $top} break
}
set allowed [concat [list M1 V1] $allowed]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc wire_layers {wire} {
  set found {}
  $::shape_iterator begin $wire
  while {[$::shape_iterator next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} { set via [$::shape getVia] }
      foreach box [$via getBoxes] {
        dict set found [[$box getTechLayer] getName] 1
      }
    } else {
      dict set found [[$::shape getTechLayer] getName] 1
    }
  }
  return [dict keys $found]
}
foreach name $whole {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 20 "eco_route: no net $name"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [wire_layers $wire] {
    if {[lsearch -exact $allowed $layer] < 0} {
      utl::error ECO 21 "eco_route: net $name has old wiring on $layer, outside $bottom to $top"
    }
  }
}

# Hold every other net as special wiring
# Each wire and via of the net becomes a special shape of the same net, so the router routes around it
# and can neither move nor rip it up. A branch net keeps its old shapes as its own, and only its anchor
# pin and its new pins stay on it, so the router adds the branch alone.
set branch_pins [dict create]
foreach branch $branches {
  lassign $branch name anchor new_pins
  dict set branch_pins $name [concat [list $anchor] $new_pins]
}
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set special [odb::dbSWire_create $net ROUTED]
  $::shape_iterator begin $wire
  while {[$::shape_iterator next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} { set via [$::shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$::shape xMin] - [$box xMin]}] \
        [expr {[$::shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] \
        [$::shape xMax] [$::shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
set held 0
set set_apart [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {[lsearch -exact $whole $name] >= 0} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    continue
  }
  hold_wire $net
  if {[dict exists $branch_pins $name]} {
    set keep [dict get $branch_pins $name]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $keep [$iterm getName]] < 0} {
        [$iterm getInst] setDoNotTouch 0
        dict set set_apart [$iterm getName] 1
        $iterm disconnect
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
    }
    continue
  }
  $net setSpecial
  incr held
}
puts "eco_route: held $held nets as special wiring, routing [llength $whole] nets whole and [llength $branches] branches on $bottom to $top"

# Route the changed nets
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter 64 -verbose 1

# Check every changed net for wiring and violations
set unrouted 0
foreach name [concat $whole [dict keys $branch_pins]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "eco_route: net $name has no wiring"
    incr unrouted
  }
}
# Sort the violations by what they touch
# A branch net's pins other than its anchor leave the net in this session, while its old shapes still
# meet them, so shorts and small areas appear among held shapes that the final database joins again.
# Only a violation that touches new wiring belongs to the fix.
set new_boxes {}
foreach name [concat $whole [dict keys $branch_pins]] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    lappend new_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}
set dbu [$block getDbUnitsPerMicron]
set drc [open $::env(ECO_ROUTE_DRC)]
set records {}
foreach line [split [read $drc] "\n"] {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set sources {}
  } elseif {[regexp {srcs: (.*)$} $line -> sources]} {
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    lappend records [list $type $sources $x1 $y1 $x2 $y2 $layer]
  }
}
close $drc

# Mark the places where a pin set apart meets its net's old shapes
set apart_places [dict create]
foreach record $records {
  lassign $record type sources x1 y1 x2 y2 layer
  foreach source $sources {
    if {[regexp {^iterm:(.*)$} $source -> iterm] && [dict exists $set_apart $iterm]} {
      dict set apart_places "$x1 $y1 $x2 $y2 $layer" 1
    }
  }
}

set fix_violations 0
set held_violations 0
foreach record $records {
  lassign $record type sources x1 y1 x2 y2 layer
  if {[dict exists $apart_places "$x1 $y1 $x2 $y2 $layer"]} {
    incr held_violations
    continue
  }
  set touches 0
  foreach box $new_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 * $dbu <= $bx2 && $x2 * $dbu >= $bx1 && $y1 * $dbu <= $by2 && $y2 * $dbu >= $by1} {
      set touches 1
      break
    }
  }
  if {$touches} {
    puts "eco_route: violation on new wiring: $type, $sources, ($x1, $y1) - ($x2, $y2) on $layer"
    incr fix_violations
  } else {
    incr held_violations
  }
}
puts "eco_route: $unrouted nets without wiring, $fix_violations violations on new wiring,\
  $held_violations among held shapes only or where a pin was set apart"
if {$unrouted > 0 || $fix_violations > 0} {
  utl::error ECO 22 "eco_route: the changed nets did not route clean"
}
write_def $::env(ECO_ROUTE_DEF)

# List the nets whose new wiring is spliced
set listing [open $::env(ECO_ROUTE_DEF).nets w]
foreach name $whole {
  puts $listing "whole $name"
}
foreach name [dict keys $branch_pins] {
  puts $listing "branch $name"
}
close $listing
