name,figure,value
rop_blender,bench_lane_busy_pct,91.06
rop_blender,bench_pixel_targets_per_cycle,3.642
rop_blender,bench_quad_cycles,8
rop_blender,bench_quad_cycles_expected,8
rop_blender,cell_area_um2,7710.37
rop_blender,core_area_um2,23581.8
rop_blender,die_area_um2,24933
rop_blender,excepted_endpoints,3192
rop_blender,exceptions,10
rop_blender,hold_slack_ns,0.005802
rop_blender,max_delays_ns,5.941
rop_blender,period_ns,0.941
rop_blender,power_mw,50.0069
rop_blender,setup_slack_ns,0.032255
rop_blender,synth_cells,42855
rop_blender,timed_endpoints,42462
rop_blender,wire_length_um,452856
rop_blender_compact,bench_lane_busy_pct,91.06
rop_blender_compact,bench_pixel_targets_per_cycle,3.642
rop_blender_compact,bench_quad_cycles,8
rop_blender_compact,bench_quad_cycles_expected,8
rop_blender_compact,cell_area_um2,7676.72
rop_blender_compact,core_area_um2,19411.7
rop_blender_compact,die_area_um2,20639.7
rop_blender_compact,excepted_endpoints,3192
rop_blender_compact,exceptions,10
rop_blender_compact,hold_slack_ns,0.006622
rop_blender_compact,max_delays_ns,5.941
rop_blender_compact,period_ns,0.941
rop_blender_compact,power_mw,49.8274
rop_blender_compact,setup_slack_ns,0.045604
rop_blender_compact,synth_cells,42855
rop_blender_compact,timed_endpoints,42454
rop_blender_compact,wire_length_um,424204
rop_blender_eco1,bench_lane_busy_pct,91.06
rop_blender_eco1,bench_pixel_targets_per_cycle,3.642
rop_blender_eco1,bench_quad_cycles,8
rop_blender_eco1,bench_quad_cycles_expected,8
rop_blender_eco1,cell_area_um2,7634.03
rop_blender_eco1,core_area_um2,23581.8
rop_blender_eco1,die_area_um2,24933
rop_blender_eco1,excepted_endpoints,3192
rop_blender_eco1,exceptions,10
rop_blender_eco1,hold_slack_ns,0.010992
rop_blender_eco1,max_delays_ns,5.941
rop_blender_eco1,period_ns,0.941
rop_blender_eco1,power_mw,49.6673
rop_blender_eco1,setup_slack_ns,0.012767
rop_blender_eco1,synth_cells,42205
rop_blender_eco1,timed_endpoints,42278
rop_blender_eco1,wire_length_um,431553
rop_blender_eco2,bench_lane_busy_pct,91.06
rop_blender_eco2,bench_pixel_targets_per_cycle,3.642
rop_blender_eco2,bench_quad_cycles,8
rop_blender_eco2,bench_quad_cycles_expected,8
rop_blender_eco2,cell_area_um2,7725.01
rop_blender_eco2,core_area_um2,23581.8
rop_blender_eco2,die_area_um2,24933
rop_blender_eco2,excepted_endpoints,3192
rop_blender_eco2,exceptions,10
rop_blender_eco2,hold_slack_ns,0.011881
rop_blender_eco2,max_delays_ns,5.941
rop_blender_eco2,period_ns,0.941
rop_blender_eco2,power_mw,49.9845
rop_blender_eco2,setup_slack_ns,0.030352
rop_blender_eco2,synth_cells,42757
rop_blender_eco2,timed_endpoints,42462
rop_blender_eco2,wire_length_um,440353
rop_blender_fast,bench_lane_busy_pct,91.06
rop_blender_fast,bench_pixel_targets_per_cycle,3.642
rop_blender_fast,bench_quad_cycles,8
rop_blender_fast,bench_quad_cycles_expected,8
rop_blender_fast,cell_area_um2,7739.69
rop_blender_fast,core_area_um2,23581.8
rop_blender_fast,die_area_um2,24933
rop_blender_fast,excepted_endpoints,3192
rop_blender_fast,exceptions,10
rop_blender_fast,hold_slack_ns,0.006896
rop_blender_fast,max_delays_ns,5.833
rop_blender_fast,period_ns,0.833
rop_blender_fast,power_mw,56.555
rop_blender_fast,setup_slack_ns,0.018039
rop_blender_fast,synth_cells,43043
rop_blender_fast,timed_endpoints,42462
rop_blender_fast,wire_length_um,446463
