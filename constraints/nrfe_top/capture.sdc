# CLOCKS
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Test modes: the resets bypass their synchronizers.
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
source /opt/signoff/sdc.tcl
set pixel_side [at_mean_arrival pix_clk]
set apb_side [at_mean_arrival pclk]

# cameras, west edge
set camera_inputs [get_ports {cam*_valid cam*_line_start cam*_pixel[*]}]
set_input_delay {*}$pixel_side -max 2.6 $camera_inputs
set_input_delay {*}$pixel_side -min 0.0 $camera_inputs

# stitched views, east edge
set view_outputs [get_ports {view_*_valid view_*_line_start view_*_pixel[*]}]
set_output_delay {*}$pixel_side -max 3.2 $view_outputs
set_output_delay {*}$pixel_side -min 0.0 $view_outputs

# APB, south edge
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_side -max 9.0 $apb_inputs
set_input_delay {*}$apb_side -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_side -max 9.0 $apb_outputs
set_output_delay {*}$apb_side -min 0.0 $apb_outputs

# scan data, south edge (chains 0 to 7 on pix_clk, chain 8 on pclk)
set pixel_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pixel_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pixel_side -max 9.0 $pixel_scan_in
set_input_delay {*}$pixel_side -min 0.0 $pixel_scan_in
set_output_delay {*}$pixel_side -max 9.0 $pixel_scan_out
set_output_delay {*}$pixel_side -min 0.0 $pixel_scan_out
set_input_delay {*}$apb_side -max 9.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_side -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_side -max 9.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_side -min 0.0 [get_ports {scan_out[8]}]

# scan enable, south edge: it reaches the flops and clock gates of both
# clocks, so it is timed against each test clock
set_input_delay {*}$pixel_side -max 9.0 [get_ports scan_en]
set_input_delay {*}$pixel_side -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_side -max 9.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_side -min 0.0 -add_delay [get_ports scan_en]

# RESETS
# Both resets bypass the synchronizers in the test modes and reach every flop
# of their domain from the pin. One test clock period bounds that path instead
# of a hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {pix_rst_n presetn}]
# Asynchronous reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {pix_rst_n presetn}]

# APB CROSSING
# The tester runs both clocks from their own pins, so the handshake stays an
# asynchronous crossing. One test clock period bounds each path.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks pix_clk]
# Same bound for the response half of the handshake.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks pclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks pix_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks pclk]
