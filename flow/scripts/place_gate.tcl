# Placement gate

foreach name {PLACED_DB GATE_SDC PLATFORM_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "place_gate: FAIL, $name is not set or names no file"
    exit 1
  }
}
set failures 0

# Read the placed design with its slow-corner timing
read_db $::env(PLACED_DB)
set platform $::env(PLATFORM_DIR)
foreach flavour {LVT RVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_SS_nldm_2*.lib*]] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
source $::env(GATE_SDC)

# Find unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
  puts "place_gate: FAIL, the timing setup check reports:"
  puts [join [lrange [split $findings "\n"] 0 19] "\n"]
  incr failures
} else {
  puts "place_gate: every endpoint is constrained and every register clocked"
}

# Check the banks
set block [ord::get_db_block]
set core [$block getCoreArea]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend banks $inst
  }
}
foreach inst $banks {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "place_gate: FAIL, bank $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "place_gate: FAIL, bank $name lies outside the core"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    puts "place_gate: FAIL, bank $name is rotated ([$inst getOrient])"
    incr failures
  }
  foreach other $banks {
    set near [$other getBBox]
    set apart [expr {[$box xMax] <= [$near xMin] || [$near xMax] <= [$box xMin] \
                  || [$box yMax] <= [$near yMin] || [$near yMax] <= [$box yMin]}]
    if {$other ne $inst && !$apart} {
      puts "place_gate: FAIL, bank $name overlaps [$other getName]"
      incr failures
    }
  }
}
puts "place_gate: [llength $banks] banks checked"
if {[llength $banks] != 8} {
  puts "place_gate: FAIL, expected 8 banks"
  incr failures
}

# Check the cells' legality
if {[catch {check_placement -verbose} message]} {
  puts "place_gate: FAIL, $message"
  incr failures
}

# Check every supply pin
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} {
        puts "place_gate: FAIL, [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$floating > 0} {
  puts "place_gate: $floating supply pins on no net"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "place_gate: FAIL, $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "place_gate: FAIL, $failures findings"
  exit 1
}
puts "place_gate: PASS"
