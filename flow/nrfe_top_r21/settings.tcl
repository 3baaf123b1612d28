# NEW FLOPS
# Each view's applied flags capture the stitcher's input line starts, far
# from the pair windows, so each sits in the cluster nearest its source and
# sends the registered flag back instead.
set eco_anchors {
  u_top_config.g_window[0].applied_left  {u_stitcher_a.input_left_line_start$_DFF_PP0_}
  u_top_config.g_window[0].applied_right {u_stitcher_a.input_right_line_start$_DFF_PP0_}
  u_top_config.g_window[1].applied_left  {u_stitcher_b.input_left_line_start$_DFF_PP0_}
  u_top_config.g_window[1].applied_right {u_stitcher_b.input_right_line_start$_DFF_PP0_}
}

# Ungated leaves of the clock group balanced to the partitions
set eco_clock_leaf {^clknet_leaf_\d+_clk_core_root_out$}
set eco_max_fanout 8          ;# the kit's Liberty limit, tie nets included
set eco_keep_masters {}

# A reused net farther than this from its new load is taken from a near
# complement through an inverter, and loads farther than the buffer distance
# from their driver hang on a spare buffer by the driver.
set eco_local_distance  200.0
set eco_buffer_distance 300.0

# A net of release 2.0 longer than this passes its new loads through a
# spare buffer beside its driver, so that its own paths keep their slew.
set eco_long_net        300.0

# Spares that may drive far loads, strongest first. A delay cell serves as a
# buffer where the buffers near a driver are spent, on paths with slack for
# its delay.
set eco_buffers {sg13g2_buf_4 sg13g2_buf_1 sg13g2_dlygate4sd3_1}
set eco_buffer_reach 350.0    ;# from the driver, well inside the distance D

# PIN ACCESS
# Wires within this margin of a used spare's pin, on the layers that reach
# it, are routed again with the touched nets: one Metal2 pitch and a half.
set pin_access_margin 0.7
set pin_access_layers {Metal1 Via1 Metal2}

# The last unused cell of a type in a cluster is taken only when no other
# lies within this much more wire, so that every register keeps each type
# of spare within reach for the next fix.
set eco_last_penalty 250.0

# A spare whose output lies under a wire of a net longer than this is left
# out, since that net would have to be routed again around the held ones.
set eco_release_length 200.0
