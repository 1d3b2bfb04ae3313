name,figure,value
rop_blender,bench_lane_busy_pct,91.06
rop_blender,bench_pixel_targets_per_cycle,3.642
rop_blender,bench_quad_cycles,8
rop_blender,bench_quad_cycles_expected,8
rop_blender,cell_area_um2,7576.47
rop_blender,core_area_um2,23581.8
rop_blender,die_area_um2,24933
rop_blender,excepted_endpoints,3192
rop_blender,exceptions,10
rop_blender,hold_slack_ns,0.010775
rop_blender,max_delays_ns,5.941
rop_blender,period_ns,0.941
rop_blender,power_mw,49.5119
rop_blender,setup_slack_ns,0.026218
rop_blender,synth_cells,42007
rop_blender,timed_endpoints,42278
rop_blender,wire_length_um,423386
rop_blender_compact,bench_lane_busy_pct,91.06
rop_blender_compact,bench_pixel_targets_per_cycle,3.642
rop_blender_compact,bench_quad_cycles,8
rop_blender_compact,bench_quad_cycles_expected,8
rop_blender_compact,cell_area_um2,7557.63
rop_blender_compact,core_area_um2,19411.7
rop_blender_compact,die_area_um2,20639.7
rop_blender_compact,excepted_endpoints,3192
rop_blender_compact,exceptions,10
rop_blender_compact,hold_slack_ns,0.011309
rop_blender_compact,max_delays_ns,5.941
rop_blender_compact,period_ns,0.941
rop_blender_compact,power_mw,49.3619
rop_blender_compact,setup_slack_ns,0.028655
rop_blender_compact,synth_cells,42007
rop_blender_compact,timed_endpoints,42278
rop_blender_compact,wire_length_um,392342
