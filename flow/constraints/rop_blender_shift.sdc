# Tile blender scan shift mode

# Set the mode
set core_period 5000
set apb_period 5000
set test_mode_value 1
set scan_enable_value 1
source [file join [file dirname [info script]] rop_blender_common.sdc]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Sort the ports by the domain that they serve
# With test_mode high the reset ports drive their domain's resets directly, so they are timed like any
# other input.
set apb_inputs [get_ports -filter "direction == input" {apb_p* apb_rst_n scan_in[7]}]
set apb_outputs [get_ports -filter "direction == output" {apb_p* scan_out[7]}]
set core_inputs [delete_from_list [all_inputs] [concat $apb_inputs [get_ports {core_clk apb_clk}]]]
set core_outputs [delete_from_list [all_outputs] $apb_outputs]

# Give every core port the tester's 2.0 ns
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Give every APB port and chain 7 the same
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Bound the reset synchronizers
# The first flop of each reset synchronizer samples its port asynchronously in every mode, so that
# path gets the same bound as in functional mode and no hold check. The bypass paths to the other
# flops stay timed like any input.
set reset_first_pins [get_pins {core_reset_sync.first*/D apb_reset_sync.first*/D}]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}] -to $reset_first_pins $core_period
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}] -to $reset_first_pins
