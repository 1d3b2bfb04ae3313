# Metal-only ECO 2: load error per batch, and a revision field

# Read the block's final database
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts "eco2: $text"
  puts $::report $text
}

# Index the registers by their RTL names
# Synthesis appends the flop's kind ($_DFF_P_, $_SDFFE_PP0P_) and the layout escapes the brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error ECO 1 "eco2: no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error ECO 2 "eco2: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error ECO 3 "eco2: net [$net getName] has no driver"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk back over hold buffers to the net that logic drives
proc logic_net {net} {
  while {1} {
    set driver [driver_of $net]
    if {![string match {BUF*} [master_of $driver]] && ![string match {HB*} [master_of $driver]]} {
      return $net
    }
    set net [pin_net $driver A]
  }
}

# Find the nets of the load error rule
# The next state of the load error flop is an AO32: reset and the set term on the A inputs, reset and
# the flop's own value on the B inputs. The nets are told apart by what they carry and not by pin name,
# because timing repair may swap the inputs of a group: the reset is the net that both groups share, and
# the own value is the inverter of the flop's QN. The set term's two nets are taken as they stand, so the
# fix reads the same set condition as the flop.
set error_flop [register tile_streams.load_last_error]
set idle_flop [register idle_status]
set error_sink [$error_flop findITerm D]
set error_next [pin_net $error_flop D]
set error_gate [driver_of $error_next]
if {![string match {AO32*} [master_of $error_gate]]} {
  utl::error ECO 4 "eco2: the load error's next state comes from [master_of $error_gate], not an AO32"
}
set group_a [lmap pin {A1 A2 A3} {pin_net $error_gate $pin}]
set group_b [lmap pin {B1 B2} {pin_net $error_gate $pin}]
set reset_net {}
set hold_net {}
foreach net $group_b {
  if {[lsearch -exact $group_a $net] >= 0} {
    set reset_net $net
  } else {
    set hold_net $net
  }
}
if {$reset_net eq {} || $hold_net eq {}} {
  utl::error ECO 5 "eco2: the AO32's groups share no reset net, or its B group holds no other net"
}
set hold_inverter [driver_of $hold_net]
if {![string match {INV*} [master_of $hold_inverter]] ||
    [pin_net $hold_inverter A] ne [pin_net $error_flop QN]} {
  utl::error ECO 6 "eco2: the AO32's B group does not hold the load error flop's own value"
}
set set_nets [lsearch -all -inline -exact -not $group_a $reset_net]
if {[llength $set_nets] != 2} {
  utl::error ECO 10 "eco2: the AO32's A group holds [llength $set_nets] set nets, not 2"
}
lassign $set_nets set_mismatch set_loading
set idle_inverted [pin_net $idle_flop QN]
set pipe_idle [logic_net [pin_net $idle_flop D]]
note "load error: D [$error_next getName] from [$error_gate getName] ([master_of $error_gate]),\
  set term [$set_mismatch getName] and [$set_loading getName],\
  idle_status QN [$idle_inverted getName], pipe_idle [$pipe_idle getName]"

# Find the nets of the ID decode
# The ID word is decoded from the twelve address bits as the input buffers give them, because
# synthesis merged the RTL's own ID decode into the read multiplexer.
set read_flop [register {registers.apb_prdata[4]}]
set read_sink [$read_flop findITerm D]
set read_next [pin_net $read_flop D]
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  set port [$block findBTerm "apb_paddr\[$bit\]"]
  if {$port eq "NULL"} {
    utl::error ECO 7 "eco2: no port apb_paddr\[$bit\]"
  }
  set buffers [[$port getNet] getITerms]
  if {[llength $buffers] != 1 || ![string match {BUF*} [master_of [[lindex $buffers 0] getInst]]]} {
    utl::error ECO 8 "eco2: apb_paddr\[$bit\] does not enter through one buffer"
  }
  lappend address [pin_net [[lindex $buffers 0] getInst] Y]
}
note "ID decode: apb_prdata\[4\] D [$read_next getName], address nets [lmap net $address {$net getName}]"

# Spare clusters
# A function is served by the kit cells below, each with its inputs on these pins. An AOI22 or OAI22
# whose input pairs are joined serves as a NOR2, and one whose second pair stays tied low as a NAND2.
set forms [dict create \
  NOR2  {{NOR2x1 {A B}} {OAI22x1 {A1 B1 A2 B2}} {AOI22x1 {A1 A2 B1 B2}}} \
  NAND2 {{NAND2x1 {A B}} {AOI22x1 {A1 A2}} {OAI22x1 {A1 B1}}} \
  INV   {{INVx2 {A}}} \
  AOI22 {{AOI22x1 {A1 A2 B1 B2}}}]

set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d)$} [$inst getName] -> column row kind index]} {
    set master [master_of $inst]
    if {![regexp {^([A-Z0-9]+x\d+)_ASAP7} $master -> type]} continue
    dict lappend spares ${column}_${row} [list $inst $type]
  }
}
note "spares: [dict size $spares] clusters"

# Take the nearest free spare that serves a function
# A substitute form counts 3 um farther than the cell of the function itself, so within one cluster the
# plain gate is taken first, while clusters stand 13 um apart or more.
proc take_spare {function anchor} {
  set best {}
  set best_cost -1
  set rank 0
  foreach form [dict get $::forms $function] {
    lassign $form type pins
    dict for {cluster cells} $::spares {
      foreach cell $cells {
        lassign $cell inst cell_type
        if {$cell_type ne $type || [dict exists $::used [$inst getName]]} continue
        lassign [center $inst] x y
        set cost [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1]) + 3 * $::dbu * $rank}]
        if {$best_cost < 0 || $cost < $best_cost} {
          set best [list $inst $pins]
          set best_cost $cost
        }
      }
    }
    incr rank
  }
  if {$best eq {}} {
    utl::error ECO 9 "eco2: no free spare serves $function"
  }
  dict set ::used [[lindex $best 0] getName] 1
  return $best
}
set used [dict create]

# Move a pin to a net
# Every net that gains or loses a pin is noted. A spare input leaves its tie net, which loses the pin.
set gained [dict create]
set lost [dict create]
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict lappend ::lost [$old getName] [$iterm getName]
    $iterm disconnect
  }
  $iterm connect $net
  dict lappend ::gained [$net getName] [$iterm getName]
}

# Place one gate of the fix
# The gate is put in the nearest cluster to its anchor, which is its sink for the last gate of a term
# and the mean place of its inputs' drivers otherwise.
set new_nets {}
set placed {}
proc place_gate {label function inputs anchor} {
  lassign [take_spare $function $anchor] inst pins
  $inst setDoNotTouch 0
  set output [odb::dbNet_create $::block eco2_$label]
  lappend ::new_nets [$output getName]
  $output setSigType SIGNAL
  move_pin [$inst findITerm Y] $output
  set index 0
  foreach pin $pins {
    set input [lindex $inputs [expr {$index % [llength $inputs]}]]
    if {$function eq "NOR2" && [llength $pins] == 4} {
      set input [lindex $inputs [expr {$index / 2}]]
    }
    move_pin [$inst findITerm $pin] $input
    incr index
  }
  lappend ::placed $label $inst
  lassign [center $inst] x y
  note [format "gate %-14s %-6s %-22s %-10s at (%.3f, %.3f) um, %.3f um from its anchor" $label $function \
    [$inst getName] [master_of $inst] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
    [expr {double(abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])) / $::dbu}]]
  return $output
}

proc driver_place {nets} {
  set x 0
  set y 0
  foreach net $nets {
    lassign [center [driver_of $net]] dx dy
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  return [list [expr {$x / [llength $nets]}] [expr {$y / [llength $nets]}]]
}

# Note the sink pin and each gate's distance from it
proc note_sink {iterm} {
  lassign [center [$iterm getInst]] sx sy
  note "sink [$iterm getName], now on [[$iterm getNet] getName]"
  foreach {label inst} $::placed {
    lassign [center $inst] x y
    note [format "  %-18s %-22s %7.3f um from the sink" $label [$inst getName] \
      [expr {double(abs($x - $sx) + abs($y - $sy)) / $::dbu}]]
  }
  set ::placed {}
}

proc sink_place {iterm} {
  return [center [$iterm getInst]]
}

# Build the load error term
# The new next state is D & ~(leave & ~set): a set still wins, a block that leaves idle clears the
# flop, and otherwise the flop keeps its value as before.
set leave [place_gate leave_idle NOR2 [list $idle_inverted $pipe_idle] [driver_place [list $idle_inverted $pipe_idle]]]
set no_set [place_gate load_error_no_set NAND2 [list $set_mismatch $set_loading] [sink_place $error_sink]]
set next_inverted [place_gate load_error_held INV [list $error_next] [sink_place $error_sink]]
set error_new [place_gate load_error_next AOI22 [list $leave $no_set $next_inverted $next_inverted] [sink_place $error_sink]]
move_pin $error_sink $error_new
set sinks [list tile_streams.load_last_error]
note_sink $error_sink

# Build the ID decode and the revision bit
# id = ~(paddr[11:0] != 0), in pairs, then the new read bit is the old one ORed with id.
set pairs {}
for {set pair 0} {$pair < 6} {incr pair} {
  set inputs [lrange $address [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  lappend pairs [place_gate id_zero_$pair NOR2 $inputs [driver_place $inputs]]
}
set quads {}
for {set quad 0} {$quad < 3} {incr quad} {
  set inputs [lrange $pairs [expr {2 * $quad}] [expr {2 * $quad + 1}]]
  lappend quads [place_gate id_busy_$quad NAND2 $inputs [sink_place $read_sink]]
}
set low_zero [place_gate id_low_zero NOR2 [lrange $quads 0 1] [sink_place $read_sink]]
set high_zero [place_gate id_high_zero INV [list [lindex $quads 2]] [sink_place $read_sink]]
set read_inverted [place_gate revision_inverted AOI22 [list $low_zero $high_zero $read_next $read_next] [sink_place $read_sink]]
set read_new [place_gate revision_next INV [list $read_inverted] [sink_place $read_sink]]
move_pin $read_sink $read_new
lappend sinks {registers.apb_prdata[4]}
note_sink $read_sink

# Sort the changed nets
# A net that only gains pins keeps its wiring and gets a branch. Every other changed net is routed whole,
# so its old wiring must lie on the layers that the fix may use.
set branches {}
set whole $new_nets
dict for {name pins} $gained {
  if {[lsearch -exact $new_nets $name] >= 0} continue
  if {[dict exists $lost $name]} {
    lappend whole $name
  } else {
    lappend branches $name
  }
}
dict for {name pins} $lost {
  if {[lsearch -exact $whole $name] < 0} {
    lappend whole $name
  }
}
note "nets routed whole: [llength $whole]: [lsort $whole]"
note "nets given a branch: [llength $branches]: [lsort $branches]"
note "spares used: [dict size $used]"

# Anchor each branch on its net's driver
# The branch then starts at an output pin, which has room for a via, and not at an input among the
# crowded pins of the logic it already feeds.
set branch_list {}
foreach name $branches {
  set net [$block findNet $name]
  set new_pins [dict get $gained $name]
  set driver [driver_of $net]
  set anchor {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq $net && [$iterm isOutputSignal]} {
      set anchor [$iterm getName]
    }
  }
  lappend branch_list [list $name $anchor $new_pins]
  note "branch of $name from $anchor to $new_pins"
}

# Write the edited database and the nets for the routing session
set nets_file [open $::env(ECO_NETS) w]
puts $nets_file [list whole $whole]
puts $nets_file [list branches $branch_list]
puts $nets_file [list sinks $sinks]
close $nets_file
write_db $::env(ECO_EDIT_DB)
write_def $::env(ECO_EDIT_DEF)
close $report
