# Clock gates of one data path on one tree net

# Find the clock gate above a register, through buffers alone
proc gate_above {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match {ICG*} $master]} {
      return $cell
    }
    if {![string match {BUF*} $master]} {
      return ""
    }
    set iterm [$cell findITerm A]
  }
  return ""
}

# Join the gates whose registers meet on short paths
# Registers of consecutive stages sit behind different gates, and the tree builder hangs those gates on
# leaves that part at the root buffer. The two branches are then derated apart over their whole depth,
# and hold is padded on every direct path between the stages. Gates that share a short path form a
# family, found from the hold slack at FF with the tree's latencies.
proc find_gate_families {slack_limit} {
  set parent [dict create]
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack_limit]
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    if {[hold_endpoint_class $endpoint $startpoint] ne "functional"} continue
    set launch [gate_above [file dirname $startpoint]]
    set capture [gate_above [file dirname $endpoint]]
    if {$launch eq "" || $capture eq "" || $launch eq $capture} continue
    set first [family_root parent [$launch getName]]
    set second [family_root parent [$capture getName]]
    if {$first ne $second} {
      dict set parent $second $first
    }
  }
  set families [dict create]
  foreach gate [dict keys $parent] {
    dict lappend families [family_root parent $gate] $gate
  }
  foreach root [dict keys $families] {
    if {$root ni [dict get $families $root]} {
      dict lappend families $root $root
    }
  }
  return $families
}

proc family_root {parent_name gate} {
  upvar $parent_name parent
  if {![dict exists $parent $gate]} {
    dict set parent $gate $gate
  }
  while {[dict get $parent $gate] ne $gate} {
    set gate [dict get $parent $gate]
  }
  return $gate
}

# Move the gates of each family onto one net
# The family takes the net that feeds most of its gates, and a gate moves only if that net's driver
# stands within reach, so that no long clock wire is added.
proc join_gate_families {families reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  dict for {root gates} $families {
    set counts [dict create]
    foreach name $gates {
      set net [[[$block findInst $name] findITerm CLK] getNet]
      dict incr counts [$net getName]
    }
    set shared [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    set net [$block findNet $shared]
    lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
    set joined 0
    foreach name $gates {
      set clock [[$block findInst $name] findITerm CLK]
      if {[[$clock getNet] getName] eq $shared} continue
      lassign [[$block findInst $name] getLocation] x y
      set distance [expr {double(abs($x - $net_x) + abs($y - $net_y)) / $dbu}]
      if {$distance > $reach} {
        puts [format "gate_families: %s stays, %.1f um from %s" $name $distance $shared]
        continue
      }
      $clock disconnect
      $clock connect $net
      incr joined
    }
    puts [format "gate_families: %d gates on %s, %d moved, from %s" [llength $gates] $shared $joined \
      [join [lrange [lsort $gates] 0 3] ", "]]
    incr moved $joined
  }
  return $moved
}
