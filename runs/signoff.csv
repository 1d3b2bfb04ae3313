name,figure,value
rop_blender,bench_lane_busy_pct,91.06
rop_blender,bench_pixel_targets_per_cycle,3.642
rop_blender,bench_quad_cycles,8
rop_blender,bench_quad_cycles_expected,8
rop_blender,cell_area_um2,7603.6
rop_blender,core_area_um2,23581.8
rop_blender,die_area_um2,24933
rop_blender,excepted_endpoints,3192
rop_blender,exceptions,10
rop_blender,hold_slack_ns,0.009745
rop_blender,max_delays_ns,5.941
rop_blender,period_ns,0.941
rop_blender,power_mw,49.4612
rop_blender,setup_slack_ns,0.030319
rop_blender,synth_cells,42007
rop_blender,timed_endpoints,42278
rop_blender,wire_length_um,422164
