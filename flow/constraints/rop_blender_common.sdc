# Tile blender shared constraints

# Check the units against the libraries
set_units -time ps -capacitance fF

# Define the clocks from the mode's periods
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test pins
# test_mode and scan_en are static within a mode, so each mode holds them at its own values.
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_enable_value [get_ports scan_en]

# Drive the inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports {core_clk apb_clk}]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk apb_clk}]

# Load the ports
set_load 4 [all_outputs]
set_load 4 [get_ports -filter "direction == input" *]
# The east ports cross a channel to the writeback unit.
set_load 10 [get_ports {ld_* fl_*}]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The tile memory has a typical view only, so it is derated twice as far as the slow-corner cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Bound the clock crossings
# The two clocks are asynchronous. Every crossing is a two-flop synchronizer or a bus that one qualifies
# (shadow and snapshot registers), so each path is bounded to one core_clk period to keep the bits of
# a bus together, and hold does not apply across the boundary.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
