# Clock tree set-up

# Hold the bank clock pins off the tree
# Left on the clock, the banks would get a macro tree of their own that is balanced apart from the flops.
# Their pins are disconnected here and joined to the register tree once it is built.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    utl::error FLW 21 "pre_cts: [$inst getName] has no clock net"
  }
  lappend ::bank_clock_pins [$inst getName]
  $pin disconnect
}
puts "pre_cts: [llength $::bank_clock_pins] bank clock pins held off the tree"
