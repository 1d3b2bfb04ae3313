# Placed layout picture

# Read the layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PLACED_DEF)

# Draw the banks, ports and cell density without the grid
# The viewer runs this once it is up, and closes again.
proc save_placed_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_heatmap Placement GridX 2.16
  gui::set_heatmap Placement GridY 2.16
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit

  # Mark the spare clusters
  select -type Inst -name {spare_*} -highlight 0

  # Save at about 800 pixels across
  set block [ord::get_db_block]
  set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
  save_image -resolution [expr {$width / 800.0}] $::env(PLACED_IMAGE)
}
gui::show save_placed_picture false
