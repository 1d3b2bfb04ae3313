# Leakage of every instance at one corner

proc leakage_fail {message} {
  puts "leakage_report: FAIL, $message"
  exit 1
}

# Check the inputs
foreach name {PLATFORM_DIR LAYOUT LEAKAGE_TSV LEAKAGE_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    leakage_fail "$name is not set"
  }
}
if {![file exists $::env(LAYOUT)]} {
  leakage_fail "no layout $::env(LAYOUT)"
}
if {![info exists ::env(LIBERTY_FILES)] || ![llength $::env(LIBERTY_FILES)]} {
  leakage_fail "LIBERTY_FILES names no library"
}

# Corner libraries
# Silence the warning on timing groups of output pins. The kit's libraries hold thousands of them.
suppress_message STA 1212
foreach library $::env(LIBERTY_FILES) {
  if {![file exists $library]} {
    leakage_fail "no library $library"
  }
  read_liberty $library
}

# Routed layout
# Read a DEF with the LEFs unless a database of the router's own schema is given. The router refuses
# the sign-off's final.odb, which is of an older schema.
if {[file extension $::env(LAYOUT)] eq ".odb"} {
  read_db $::env(LAYOUT)
} else {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_def $::env(LAYOUT)
}

# Leakage per leaf instance, in watts
# No activity is read, so the timer weights the state-dependent leakage of the kit's cells with its
# default state probabilities. Fill, tap and decap cells have no Liberty view and are written as 0.
# Any other cell without a view stops the run, because a library is missing.
set table [open $::env(LEAKAGE_TSV) w]
puts $table "instance\tcell\tleakage_w"
set count 0
set unmatched 0
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
      leakage_fail "no Liberty view of $cell ([get_full_name $inst])"
    }
    incr unmatched
    set leakage 0.0
  } else {
    set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  }
  puts $table "[string map {\\ {}} [get_full_name $inst]]\t$cell\t$leakage"
  set total [expr {$total + $leakage}]
  incr count
}
close $table

# Summary
puts [format "leakage_report: %s, %d instances (%d without a Liberty view), leakage %.4f mW, table %s" \
  $::env(LEAKAGE_CORNER) $count $unmatched [expr {$total * 1e3}] $::env(LEAKAGE_TSV)]
puts "leakage_report: PASS"
