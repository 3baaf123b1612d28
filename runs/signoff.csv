name,figure,value
nrfe_camera,bench_line_cycles,1024
nrfe_camera,bench_power_from_ns,849945
nrfe_camera,bench_power_to_ns,853248
nrfe_camera,bench_writeback_cycles,9
nrfe_camera,cell_area_um2,547365
nrfe_camera,core_area_um2,1.3421e+06
nrfe_camera,die_area_um2,1.37169e+06
nrfe_camera,excepted_endpoints,0
nrfe_camera,exceptions,6
nrfe_camera,hold_slack_ns,0.039292
nrfe_camera,period_ns,6.45
nrfe_camera,power_mw,97.0973
nrfe_camera,setup_slack_ns,0.049785
nrfe_camera,synth_cells,23940
nrfe_camera,timed_endpoints,36036
nrfe_camera,wire_length_um,1.86921e+06
