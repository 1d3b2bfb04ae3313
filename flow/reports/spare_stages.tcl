# Spare cells at each stage

set results $::env(FLOW_RESULTS)
set stage $::env(SPARE_STAGE)
if {![file exists $results/$stage.odb]} {
  puts "spare_stages: FAIL, no database $results/$stage.odb"
  exit 1
}
read_db $results/$stage.odb
set block [ord::get_db_block]

# Count the spares and how they stand
set cells 0
set fixed 0
set held 0
set lvt 0
set inputs 0
set tied 0
set clocked 0
set padded 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr cells
  if {[$inst getPlacementStatus] eq "FIRM"} {
    incr fixed
  }
  if {[$inst isDoNotTouch]} {
    incr held
  }
  if {[string match *_L [[$inst getMaster] getName]]} {
    incr lvt
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]

    # Count clock pins on a buffer of the tree and scan inputs behind a hold buffer
    if {$pin eq "CLK" || $pin eq "SI"} {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set name [[$driver getInst] getName]
        set master [[[$driver getInst] getMaster] getName]
        if {$pin eq "CLK" && [string match {BUF*} $master]} {
          incr clocked
        }
        if {$pin eq "SI" && [string match {hold*} $name]} {
          incr padded
        }
      }
      continue
    }
    if {$pin eq "SE"} continue

    # Count the other inputs on their cluster's ties
    incr inputs
    if {$net ne "NULL" && [string match spare_*_low_* [$net getName]]} {
      incr tied
    }
  }
}
puts [format "spare_stages: %-11s %d cells, %d fixed, %d held, %d LVT, %d of %d inputs tied, %d clocks on tree buffers, %d scan inputs padded" \
  $stage $cells $fixed $held $lvt $tied $inputs $clocked $padded]
