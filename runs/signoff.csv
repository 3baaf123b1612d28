name,figure,value
nrfe_camera,bench_line_cycles,1024
nrfe_camera,bench_power_from_ns,909504
nrfe_camera,bench_power_to_ns,912808
nrfe_camera,bench_writeback_cycles,9
nrfe_camera,cell_area_um2,548132
nrfe_camera,core_area_um2,1.3421e+06
nrfe_camera,die_area_um2,1.37169e+06
nrfe_camera,excepted_endpoints,0
nrfe_camera,exceptions,6
nrfe_camera,hold_slack_ns,0.052671
nrfe_camera,period_ns,6.45
nrfe_camera,power_mw,105.861
nrfe_camera,setup_slack_ns,0.262891
nrfe_camera,synth_cells,23940
nrfe_camera,timed_endpoints,36036
nrfe_camera,wire_length_um,1.87713e+06
nrfe_camera_r2,bench_line_cycles,1024
nrfe_camera_r2,bench_power_from_ns,909504
nrfe_camera_r2,bench_power_to_ns,912808
nrfe_camera_r2,bench_writeback_cycles,9
nrfe_camera_r2,cell_area_um2,553762
nrfe_camera_r2,core_area_um2,1.3421e+06
nrfe_camera_r2,die_area_um2,1.37169e+06
nrfe_camera_r2,excepted_endpoints,0
nrfe_camera_r2,exceptions,6
nrfe_camera_r2,hold_slack_ns,0.048467
nrfe_camera_r2,period_ns,6.45
nrfe_camera_r2,power_mw,105.614
nrfe_camera_r2,setup_slack_ns,0.245583
nrfe_camera_r2,synth_cells,23940
nrfe_camera_r2,timed_endpoints,36036
nrfe_camera_r2,wire_length_um,1.89349e+06
nrfe_camera_r3,bench_line_cycles,1024
nrfe_camera_r3,bench_power_from_ns,909504
nrfe_camera_r3,bench_power_to_ns,912808
nrfe_camera_r3,bench_writeback_cycles,9
nrfe_camera_r3,cell_area_um2,574143
nrfe_camera_r3,core_area_um2,1.3421e+06
nrfe_camera_r3,die_area_um2,1.37169e+06
nrfe_camera_r3,excepted_endpoints,0
nrfe_camera_r3,exceptions,5
nrfe_camera_r3,hold_slack_ns,0.050281
nrfe_camera_r3,period_ns,6.45
nrfe_camera_r3,power_mw,84.129
nrfe_camera_r3,setup_slack_ns,0.231875
nrfe_camera_r3,synth_cells,24334
nrfe_camera_r3,timed_endpoints,41426
nrfe_camera_r3,wire_length_um,2.04752e+06
nrfe_camera_r4,bench_line_cycles,1024
nrfe_camera_r4,bench_power_from_ns,909504
nrfe_camera_r4,bench_power_to_ns,912808
nrfe_camera_r4,bench_writeback_cycles,9
nrfe_camera_r4,cell_area_um2,452981
nrfe_camera_r4,core_area_um2,1.18668e+06
nrfe_camera_r4,die_area_um2,1.21451e+06
nrfe_camera_r4,excepted_endpoints,0
nrfe_camera_r4,exceptions,6
nrfe_camera_r4,hold_slack_ns,0.065806
nrfe_camera_r4,period_ns,6.45
nrfe_camera_r4,power_mw,72.6236
nrfe_camera_r4,setup_slack_ns,0.095542
nrfe_camera_r4,synth_cells,17126
nrfe_camera_r4,timed_endpoints,32250
nrfe_camera_r4,wire_length_um,1.53994e+06
nrfe_camera_r41,bench_line_cycles,1024
nrfe_camera_r41,bench_power_from_ns,909504
nrfe_camera_r41,bench_power_to_ns,912808
nrfe_camera_r41,bench_writeback_cycles,9
nrfe_camera_r41,cell_area_um2,452996
nrfe_camera_r41,core_area_um2,1.18668e+06
nrfe_camera_r41,die_area_um2,1.21451e+06
nrfe_camera_r41,excepted_endpoints,0
nrfe_camera_r41,exceptions,5
nrfe_camera_r41,hold_slack_ns,0.062453
nrfe_camera_r41,period_ns,6.45
nrfe_camera_r41,power_mw,72.6236
nrfe_camera_r41,setup_slack_ns,0.095542
nrfe_camera_r41,synth_cells,17126
nrfe_camera_r41,timed_endpoints,36580
nrfe_camera_r41,wire_length_um,1.53994e+06
nrfe_top,bench_line_cycles,1024
nrfe_top,bench_power_from_ns,909504
nrfe_top,bench_power_to_ns,912808
nrfe_top,bench_writeback_cycles,9
nrfe_top,cell_area_um2,253510
nrfe_top,core_area_um2,3.51294e+06
nrfe_top,die_area_um2,6.58357e+06
nrfe_top,excepted_endpoints,2742
nrfe_top,exceptions,26
nrfe_top,hold_slack_ns,0.06892
nrfe_top,max_delays_ns,46.45
nrfe_top,period_ns,6.45
nrfe_top,power_mw,454.4
nrfe_top,setup_slack_ns,0.617488
nrfe_top,synth_cells,7834
nrfe_top,timed_endpoints,17808
nrfe_top,wire_length_um,1.41197e+06
nrfe_top_eco,bench_line_cycles,1024
nrfe_top_eco,bench_power_from_ns,909504
nrfe_top_eco,bench_power_to_ns,912808
nrfe_top_eco,bench_writeback_cycles,9
nrfe_top_eco,cell_area_um2,254992
nrfe_top_eco,core_area_um2,3.51294e+06
nrfe_top_eco,die_area_um2,6.58357e+06
nrfe_top_eco,excepted_endpoints,2798
nrfe_top_eco,exceptions,26
nrfe_top_eco,hold_slack_ns,0.06892
nrfe_top_eco,max_delays_ns,46.45
nrfe_top_eco,period_ns,6.45
nrfe_top_eco,power_mw,454.525
nrfe_top_eco,setup_slack_ns,0.619311
nrfe_top_eco,synth_cells,7887
nrfe_top_eco,timed_endpoints,17934
nrfe_top_eco,wire_length_um,1.41614e+06
nrfe_top_r2,bench_line_cycles,1024
nrfe_top_r2,bench_power_from_ns,909504
nrfe_top_r2,bench_power_to_ns,912808
nrfe_top_r2,bench_writeback_cycles,9
nrfe_top_r2,cell_area_um2,262867
nrfe_top_r2,core_area_um2,3.51294e+06
nrfe_top_r2,die_area_um2,6.58357e+06
nrfe_top_r2,excepted_endpoints,2798
nrfe_top_r2,exceptions,26
nrfe_top_r2,hold_slack_ns,0.071862
nrfe_top_r2,max_delays_ns,46.45
nrfe_top_r2,period_ns,6.45
nrfe_top_r2,power_mw,454.14
nrfe_top_r2,setup_slack_ns,0.814407
nrfe_top_r2,synth_cells,7899
nrfe_top_r2,timed_endpoints,17934
nrfe_top_r2,wire_length_um,1.37594e+06
nrfe_top_r21,bench_line_cycles,1024
nrfe_top_r21,bench_power_from_ns,909504
nrfe_top_r21,bench_power_to_ns,912808
nrfe_top_r21,bench_writeback_cycles,9
nrfe_top_r21,cell_area_um2,262867
nrfe_top_r21,core_area_um2,3.51294e+06
nrfe_top_r21,die_area_um2,6.58357e+06
nrfe_top_r21,excepted_endpoints,2822
nrfe_top_r21,exceptions,26
nrfe_top_r21,hold_slack_ns,0.071862
nrfe_top_r21,max_delays_ns,46.45
nrfe_top_r21,period_ns,6.45
nrfe_top_r21,power_mw,454.223
nrfe_top_r21,setup_slack_ns,0.801389
nrfe_top_r21,synth_cells,7925
nrfe_top_r21,timed_endpoints,17988
nrfe_top_r21,wire_length_um,1.39187e+06
nrfe_top_r3,bench_line_cycles,1024
nrfe_top_r3,bench_power_from_ns,909504
nrfe_top_r3,bench_power_to_ns,912808
nrfe_top_r3,bench_writeback_cycles,9
nrfe_top_r3,cell_area_um2,262867
nrfe_top_r3,core_area_um2,3.51294e+06
nrfe_top_r3,die_area_um2,6.58357e+06
nrfe_top_r3,excepted_endpoints,2822
nrfe_top_r3,exceptions,26
nrfe_top_r3,hold_slack_ns,0.071862
nrfe_top_r3,max_delays_ns,46.45
nrfe_top_r3,period_ns,6.45
nrfe_top_r3,power_mw,368.258
nrfe_top_r3,setup_slack_ns,0.801389
nrfe_top_r3,synth_cells,7925
nrfe_top_r3,timed_endpoints,17988
nrfe_top_r3,wire_length_um,1.39187e+06
nrfe_top_r31,bench_line_cycles,1024
nrfe_top_r31,bench_power_from_ns,909504
nrfe_top_r31,bench_power_to_ns,912808
nrfe_top_r31,bench_writeback_cycles,9
nrfe_top_r31,cell_area_um2,262867
nrfe_top_r31,core_area_um2,3.51294e+06
nrfe_top_r31,die_area_um2,6.58357e+06
nrfe_top_r31,excepted_endpoints,2822
nrfe_top_r31,exceptions,26
nrfe_top_r31,hold_slack_ns,0.071862
nrfe_top_r31,max_delays_ns,46.45
nrfe_top_r31,period_ns,6.45
nrfe_top_r31,power_mw,368.259
nrfe_top_r31,setup_slack_ns,0.801389
nrfe_top_r31,synth_cells,7926
nrfe_top_r31,timed_endpoints,17988
nrfe_top_r31,wire_length_um,1.39264e+06
nrfe_top_r32,bench_line_cycles,1024
nrfe_top_r32,bench_power_from_ns,909504
nrfe_top_r32,bench_power_to_ns,912808
nrfe_top_r32,bench_writeback_cycles,9
nrfe_top_r32,cell_area_um2,281384
nrfe_top_r32,core_area_um2,3.51294e+06
nrfe_top_r32,die_area_um2,6.58357e+06
nrfe_top_r32,excepted_endpoints,7724
nrfe_top_r32,exceptions,25
nrfe_top_r32,hold_slack_ns,0.064614
nrfe_top_r32,max_delays_ns,46.45
nrfe_top_r32,period_ns,6.45
nrfe_top_r32,power_mw,369.299
nrfe_top_r32,setup_slack_ns,0.164664
nrfe_top_r32,synth_cells,7963
nrfe_top_r32,timed_endpoints,20463
nrfe_top_r32,wire_length_um,1.48643e+06
nrfe_top_r4,bench_line_cycles,1024
nrfe_top_r4,bench_power_from_ns,909504
nrfe_top_r4,bench_power_to_ns,912808
nrfe_top_r4,bench_writeback_cycles,9
nrfe_top_r4,cell_area_um2,270525
nrfe_top_r4,core_area_um2,3.16456e+06
nrfe_top_r4,die_area_um2,5.90234e+06
nrfe_top_r4,excepted_endpoints,2814
nrfe_top_r4,exceptions,26
nrfe_top_r4,hold_slack_ns,0.057514
nrfe_top_r4,max_delays_ns,46.45
nrfe_top_r4,period_ns,6.45
nrfe_top_r4,power_mw,322.471
nrfe_top_r4,setup_slack_ns,0.455783
nrfe_top_r4,synth_cells,7969
nrfe_top_r4,timed_endpoints,17970
nrfe_top_r4,wire_length_um,1.4173e+06
nrfe_top_r41,bench_line_cycles,1024
nrfe_top_r41,bench_power_from_ns,909504
nrfe_top_r41,bench_power_to_ns,912808
nrfe_top_r41,bench_writeback_cycles,9
nrfe_top_r41,cell_area_um2,269119
nrfe_top_r41,core_area_um2,3.16456e+06
nrfe_top_r41,die_area_um2,5.90234e+06
nrfe_top_r41,excepted_endpoints,7706
nrfe_top_r41,exceptions,25
nrfe_top_r41,hold_slack_ns,0.070614
nrfe_top_r41,max_delays_ns,46.45
nrfe_top_r41,period_ns,6.45
nrfe_top_r41,power_mw,321.356
nrfe_top_r41,setup_slack_ns,0.566505
nrfe_top_r41,synth_cells,7969
nrfe_top_r41,timed_endpoints,20440
nrfe_top_r41,wire_length_um,1.38122e+06
