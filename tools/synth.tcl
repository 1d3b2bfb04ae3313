# Tile blender synthesis

# Read the words of the command line
set options [dict merge {lanes 4 threads 4 sdc flow/constraints/rop_blender_func.sdc} $argv]
foreach key {top out files libdir} {
    if {![dict exists $options $key]} { error "synth.tcl: missing '$key'" }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
puts "synth: $top at LANES = [dict get $options lanes] into $out"

# Check the clock period
# The functional constraints take core_clk's period from CORE_PERIOD_PS. An error in them is only a
# warning here, so a missing period stops the run before they are read.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "synth.tcl: CORE_PERIOD_PS is not set"
}
puts "synth: core_clk at $::env(CORE_PERIOD_PS) ps"

# Read the libraries
# LVT comes first and alone keeps its flops, so that the flops and the clock tree built on them share
# one flavour. The macro comes last, because the first library sets the units.
set lib_dir [dict get $options libdir]
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*] 0]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
set_thread_count [dict get $options threads]

# Bar cells
# Keep the platform's own bars, but for ICG, which the clock gate wrapper instantiates. Then bar every
# flop without a scan twin of the same polarity: DFFHQx4 has Q, but its SDFH twin has only QN.
# Falling-edge flops, the set/reset flop and latches have no twin at all.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}
set_dont_use {DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep the registers
# Every register of the RTL stays under its own name and polarity, so that the sign-off RTL check and
# the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its functional constraints
read_rtl -top $top -parameter LANES=[dict get $options lanes] -ignore_assertions [dict get $options files]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Count port delays from the registers' clock edge
# The constraints measure port budgets from the mean clock arrival at the registers. Without a latency,
# synthesis would count them from the clock pin instead, giving outputs too little time and inputs too
# much by the depth of the tree.
set_clock_latency 0 [all_clocks]

# Build the netlist
file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/$top.v

# Write the reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/checks.txt
report_estimate > $out/estimate.txt
puts "synth: wrote $out/$top.v"
