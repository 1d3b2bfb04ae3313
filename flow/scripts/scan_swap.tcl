# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Follow a net back through buffers and inverters
# Returns the driving instance, or the port name prefixed with "port:", or an empty string.
proc source_of {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return "port:[$bterm getName]"
        }
      }
      return ""
    }
    if {![string match {BUF*} [[$driver getMaster] getName]] && ![string match {INV*} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Find the reset synchronizers
# Their three stages follow each reset port through flops whose data comes straight from the stage before.
# They are not scanned, because test_mode bypasses them.
set reset_flops {}
set stage {}
foreach bterm [$block getBTerms] {
  if {[string match {*rst_n} [$bterm getName]]} {
    lappend stage "port:[$bterm getName]"
  }
}
for {set depth 0} {$depth < 3} {incr depth} {
  set next {}
  foreach inst [$block getInsts] {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    if {[source_of [$data getNet]] in $stage} {
      lappend next $inst
    }
  }
  lappend reset_flops {*}$next
  set stage $next
}
puts "scan_swap: [llength $reset_flops] reset synchronizer flops stay unscanned"

# Swap each flop for its scan twin
# SDFH has only QN. A flop with QN keeps its polarity, while a flop with Q gets an inverter on D so that
# QN of the twin gives the same value.
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])(QN?)x([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge output drive flavour]} continue
  if {$inst in $reset_flops} {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$flavour"]
  if {$twin eq "NULL"} {
    lappend kept [$inst getName]
    continue
  }

  # Note the connections
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm $output] getNet]

  # Replace the instance under the same name
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm CLK] connect $clock_net
  if {$output_net ne "NULL"} {
    [$scan findITerm QN] connect $output_net
  }
  if {$output eq "Q"} {
    set inverter [odb::dbInst_create $block [$db findMaster "INVx1_ASAP7_75t_$flavour"] "${name}_scan_inverter"]
    set inverted_net [odb::dbNet_create $block "${name}_scan_data"]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    set data_net $inverted_net
    incr inverted
  }
  if {$data_net ne "NULL"} {
    [$scan findITerm D] connect $data_net
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops, $inverted of them with an inverter on D"
if {[llength $kept]} {
  puts "scan_swap: [llength $kept] flops kept: [lrange $kept 0 7]"
}
