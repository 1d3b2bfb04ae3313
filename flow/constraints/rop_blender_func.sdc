# Tile blender functional mode

# Set the mode
# core_clk's period is the speed grade's, so the build and the sign-off give it in CORE_PERIOD_PS.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "rop_blender_func.sdc: CORE_PERIOD_PS is not set"
}
set core_period $::env(CORE_PERIOD_PS)
set apb_period 10000
set test_mode_value 0
set scan_enable_value 0
source [file join [file dirname [info script]] rop_blender_common.sdc]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Constrain the fragment port (west)
set frag_inputs [get_ports -filter "direction == input" frag_*]
set frag_outputs [get_ports -filter "direction == output" frag_*]
set_input_delay {*}$core_outside -max 380 $frag_inputs
set_input_delay {*}$core_outside -min 0 $frag_inputs
set_output_delay {*}$core_outside -max 380 $frag_outputs
set_output_delay {*}$core_outside -min 0 $frag_outputs

# Constrain the load and flush streams (east)
set stream_inputs [get_ports -filter "direction == input" {ld_* fl_*}]
set stream_outputs [get_ports -filter "direction == output" {ld_* fl_*}]
set_input_delay {*}$core_outside -max 470 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 470 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Constrain the APB port (south)
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Give the scan ports the tester's 40% of their chain's period
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $chain_inputs
set_input_delay {*}$core_outside -min 0 $chain_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $chain_outputs
set_output_delay {*}$core_outside -min 0 $chain_outputs
set_input_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# Bound the resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
# Each reset port reaches only the first flop of its synchronizer while test_mode is low. It is
# asynchronous to that flop's clock, so it gets a bound in place of a budget, and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}] $core_period
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
