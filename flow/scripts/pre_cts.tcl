# Clock tree set-up

# Hold the bank clock gates off the tree
# Left on the clock, the gates in front of the banks would get a macro tree of their own that is
# balanced apart from the flops. Their clock pins are disconnected here and joined to the register
# tree once it is built.
set ::bank_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 21 "pre_cts: [$inst getName] has no clock net"
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match {ICG*} [[$gate getMaster] getName]]} {
    utl::error FLW 23 "pre_cts: the clock of [$inst getName] does not come from a clock gate"
  }
  lappend ::bank_clock_gates [list [$inst getName] [$gate getName]]
  [$gate findITerm CLK] disconnect
}
puts "pre_cts: [llength $::bank_clock_gates] bank clock gates held off the tree"
