# Zoomed pictures of a metal-only ECO

# Read the layout and the changed nets
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets_file [open $::env(ECO_NETS)]
set changed [read $nets_file]
close $nets_file
set branches {}
foreach branch [dict get $changed branches] {
  lappend branches [lindex $branch 0]
}

proc grow {box} {
  foreach {index pick} {0 min 1 min 2 max 3 max} {
    lset ::window $index [expr "${pick}([lindex $::window $index], [lindex $box $index])"]
  }
}

# Find each edit's window
# An edit is the group of new nets whose names match its patterns. Its window holds every cell on those
# nets and the driver of each branch that feeds them, with 3 um around.
proc edit_window {patterns} {
  set ::window {}
  set cells {}
  foreach net [$::block getNets] {
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern [$net getName]]} { set member 1 }
    }
    if {!$member} continue
    foreach iterm [$net getITerms] {
      lappend cells [[$iterm getInst] getName]
    }
  }
  foreach branch [dict get $::changed branches] {
    lassign $branch name anchor new_pins
    foreach pin $new_pins {
      if {[lsearch -exact $cells [file dirname $pin]] >= 0} {
        lappend cells [[[$::block findITerm $anchor] getInst] getName]
        break
      }
    }
  }
  if {![llength $cells]} {
    puts "eco_pictures: FAIL, no net matches $patterns"
    exit 1
  }
  foreach name $cells {
    set box [[$::block findInst $name] getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $::window]} { set ::window $corners }
    grow $corners
  }
  set margin [expr {3 * $::dbu}]
  lassign $::window x1 y1 x2 y2
  return [list [expr {double($x1 - $margin) / $::dbu}] [expr {double($y1 - $margin) / $::dbu}] \
    [expr {double($x2 + $margin) / $::dbu}] [expr {double($y2 + $margin) / $::dbu}]]
}

# Draw each edit
# New nets are highlighted in one colour and the nets that gained a branch in another, over the cells
# and the lower routing layers, with the supply hidden. The viewer runs this once it is up.
proc save_eco_pictures {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Layers/M2" visible true
  gui::set_display_controls "Layers/M3" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name [dict get $::changed whole] {
    if {[string match spare_* $name]} continue
    select -type Net -name $name -highlight 0
  }
  foreach name $::branches {
    select -type Net -name $name -highlight 1
  }
  select -type Inst -name {spare_*} -highlight 2
  foreach edit $::env(ECO_PICTURE_EDITS) {
    lassign [split $edit :] label patterns
    set window [edit_window [split $patterns ,]]
    set image [file join $::env(ECO_PICTURE_DIR) $::env(ECO_PICTURE_STEM)_$label.png]
    set width [expr {[lindex $window 2] - [lindex $window 0]}]
    save_image -area $window -resolution [expr {$width / 700.0}] $image
    puts [format "eco_pictures: %s, window (%.1f, %.1f) to (%.1f, %.1f) um, wrote %s" $label {*}$window $image]
  }
}
gui::show save_eco_pictures false
