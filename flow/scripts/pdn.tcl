# Tile blender power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the ends of the banks' supply pins
# The pins run along M4 across each bank. A strap that lies across the end of one gets no via there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pin_ends {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lassign [$inst getLocation] x
  set width [$master getWidth]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} continue
        foreach end [list [$box xMin] [$box xMax]] {
          lappend pin_ends [expr {double($mirrored ? $x + $width - $end : $x + $end) / $dbu}]
        }
      }
    }
  }
}
set pin_ends [lsort -real -unique $pin_ends]
if {![llength $pin_ends]} {
  utl::error FLW 41 "pdn: found no M4 supply pins on the banks"
}

# Choose the offset of the M5 straps
# Each 5.4 um pitch holds a 0.12 um VSS strap at the offset and a VDD strap 0.192 um after it. The offset
# is the one nearest 1.8 um, in steps of the 0.048 um M5 track pitch, at which every strap keeps 0.5 um
# from the end of every bank supply pin, so that the banks' own places decide it on either outline.
set strap_pitch 5.4
set strap_width 0.12
set strap_step 0.192
proc strap_clearance {offset} {
  upvar pin_ends pin_ends core_x0 core_x0 strap_pitch strap_pitch strap_width strap_width strap_step strap_step
  set clearance 1e9
  foreach end $pin_ends {
    foreach shift [list 0 $strap_step] {
      set centre [expr {$core_x0 + $offset + $shift}]
      set phase [expr {fmod($end - $centre, $strap_pitch)}]
      if {$phase < 0} {
        set phase [expr {$phase + $strap_pitch}]
      }
      set distance [expr {min($phase, $strap_pitch - $phase) - $strap_width / 2}]
      set clearance [expr {min($clearance, $distance)}]
    }
  }
  return $clearance
}
set m5_offset ""
for {set step 0} {$step < 56 && $m5_offset eq ""} {incr step} {
  foreach sign {1 -1} {
    set offset [expr {1.8 + $sign * $step * 0.048}]
    if {$m5_offset eq "" && $offset >= 0.5 && $offset <= $strap_pitch - 0.5 && [strap_clearance $offset] >= 0.5} {
      set m5_offset [format %.3f $offset]
    }
  }
}
if {$m5_offset eq ""} {
  utl::error FLW 42 "pdn: no M5 strap offset keeps 0.5 um from the banks' supply pin ends"
}
puts [format "pdn: M5 straps at offset %s um, %.3f um from the nearest bank supply pin end" $m5_offset \
  [strap_clearance $m5_offset]]

# Rails and straps
# M5 and M6 carry the current across the core at 5.4 um, which also puts three straps of each net over
# every bank's M4 supply pins. M7 only joins M6 to M8, so it runs at the mesh pitch of 21.6 um and leaves
# the rest of the layer to signals. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing [format %.3f [expr {$strap_step - $strap_width}]] \
  -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 3.5 -extend_to_boundary

# Vias
# The default cut arrays break the via spacing rules on V6 and V8, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank supply pins
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

# Resistance of the mesh layers
# The platform gives M8 and M9 no resistance, which stops the grid analysis, so they get the values of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
