# CLOCK
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.2 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# MODE
# Test modes, as the top drives test_mode.
set_case_analysis 1 [get_ports test_mode]
# Capture: flops load their functional data for one cycle. scan_en is not
# held here: it falls before the capture pulse and rises after it, so its
# tree is timed below.

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
# Timing views are written with TIMING_VIEW=1, which leaves the driving cells
# out. A view written with them would count the driver into every arc.
set_load 0.020 [all_outputs]
if {!([info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW))} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# PORT BUDGETS
# The top registers every partition port beside the pin edge. Budgets count
# from the mean clock arrival at this partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pix_clk]

# camera stream
set camera_inputs [get_ports {cam_valid cam_line_start cam_pixel[*] cam_apply}]
set_input_delay {*}$outside -max 2.5 $camera_inputs
set_input_delay {*}$outside -min 0.0 $camera_inputs

# resampled line
set line_outputs [get_ports {out_valid out_line_start out_pixel[*]}]
set_output_delay {*}$outside -max 2.5 $line_outputs
set_output_delay {*}$outside -min 0.0 $line_outputs

# configuration port
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 2.5 $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs
set config_outputs [get_ports {cfg_ready cfg_rdata[*] cfg_error}]
set_output_delay {*}$outside -max 2.5 $config_outputs
set_output_delay {*}$outside -min 0.0 $config_outputs

# reset, which the top takes straight from its pin in the test modes
set_input_delay {*}$outside -max 2.5 [get_ports pix_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports pix_rst_n]

# scan data, at the tester's budget
set_input_delay {*}$outside -max 9.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 9.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# scan enable: the top's 9 ns at its south pin, plus up to 6 ns for the
# top's tree from that pin to this partition's pin at the slow corner; the
# earliest arrival is the top's budget, since its tree adds delay and the
# top balances its registers to this partition's mean arrival
set_input_delay {*}$outside -max 15.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
