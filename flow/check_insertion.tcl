# Clock insertion delay check

set limit_ps 350
if {[info exists ::env(INSERTION_LIMIT_PS)] && $::env(INSERTION_LIMIT_PS) ne ""} {
  set limit_ps $::env(INSERTION_LIMIT_PS)
}
foreach name {PLATFORM_DIR LAYOUT_DEF LAYOUT_SPEF MODE_SDC_FILE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "insertion: FAIL, $name is not set or names no file"
    exit 1
  }
}
set platform $::env(PLATFORM_DIR)

# Read the layout at the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach flavour {LVT RVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_SS_nldm_2*.lib*]] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(LAYOUT_DEF)

# Read the constraints behind the tree
# The constraints come before the parasitics, because a load set after read_spef is timed wrongly
# until the file is read again.
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)
puts "insertion: read $::env(LAYOUT_DEF) and its parasitics"

# Measure the late arrival at every sink
# Clock gates pass the clock on and are no sinks, so they are left out. The arrival is read from the
# report, because the timer keeps no worst path at a bank's clock pin.
set flops {}
set banks {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {[string match {*/ICG*} $cell]} continue
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    puts "insertion: FAIL, no rising core_clk arrives at [get_full_name $pin]"
    exit 1
  }
  if {[string match {*/fakeram*} $cell]} {
    lappend banks [list $arrival [get_full_name $pin]]
  } else {
    lappend flops [list $arrival [get_full_name $pin]]
  }
}
if {![llength $flops] || ![llength $banks]} {
  puts "insertion: FAIL, found [llength $flops] flop and [llength $banks] bank clock pins on core_clk"
  exit 1
}

# Report the spread of each kind of sink
set all [lsort -real -index 0 [concat $flops $banks]]
foreach {kind sinks} [list flops $flops banks $banks "all sinks" $all] {
  set sorted [lsort -real -index 0 $sinks]
  lassign [lindex $sorted 0] earliest
  lassign [lindex $sorted end] latest latest_pin
  puts [format "insertion: %-9s %5d pins, %6.1f to %6.1f ps, skew %5.1f ps, latest %s" \
    $kind [llength $sorted] $earliest $latest [expr {$latest - $earliest}] $latest_pin]
}
foreach bank [lsort -index 1 $banks] {
  puts [format "insertion: bank %-36s %6.1f ps" [lindex $bank 1] [lindex $bank 0]]
}

# Hold the latest arrival to the limit
lassign [lindex $all end] latest latest_pin
if {$latest > $limit_ps} {
  puts [format "insertion: FAIL, %.1f ps at %s is over the limit of %s ps" $latest $latest_pin $limit_ps]
  exit 1
}
puts [format "insertion: PASS, %.1f ps at most, limit %s ps" $latest $limit_ps]
