# Hand-off LEF abstract

# Read the routed layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)

# Write the abstract with every used layer blocked
set abstract $::env(ABSTRACT_LEF)
set blocked $abstract.blocked
write_abstract_lef -bloat_occupied_layers $blocked

# Collect the M8 straps of the supply mesh
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
        [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]]
    }
  }
}
if {![llength $straps]} {
  puts "handoff_abstract: no M8 straps found in $::env(LAYOUT_DEF)"
  exit 1
}

# Keep the blockages on M1 to M7 and put the straps on M8
# The blocked abstract also covers the implant layers, and M8 and M9 from edge to edge, which would
# hide the M9 supply pins from the top grid. The top sees the M8 mesh as it is drawn instead.
set routing {M1 M2 M3 M4 M5 M6 M7}
set input [open $blocked]
set output [open $abstract w]
set section ""
set layer ""
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set section obs
    puts $output $line
    continue
  }
  if {$section eq "obs"} {
    if {[lindex $words 0] eq "END"} {
      puts $output "    LAYER M8 ;"
      puts $output [join $straps "\n"]
      puts $output $line
      set section ""
      continue
    }
    if {[lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    }
    if {$layer in $routing} {
      puts $output $line
    }
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $blocked
puts "handoff_abstract: wrote $abstract with [llength $straps] M8 straps"
