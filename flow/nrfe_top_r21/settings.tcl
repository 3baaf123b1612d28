# NEW FLOPS
# Every new flop sits by the register that reads it, its view's armed flag.
# The applied flags take the stitcher's input line starts over one buffered
# wire each; beside the stitcher they would need the window's open flag
# there and send the flag back, two long wires each, and that plan missed
# setup at the slow corner (see the run record).
set eco_anchors {
  u_top_config.g_window[0].applied_left  {u_top_config.g_window[0].armed$_DFFE_PP0P_}
  u_top_config.g_window[0].applied_right {u_top_config.g_window[0].armed$_DFFE_PP0P_}
  u_top_config.g_window[1].applied_left  {u_top_config.g_window[1].armed$_DFFE_PP0P_}
  u_top_config.g_window[1].applied_right {u_top_config.g_window[1].armed$_DFFE_PP0P_}
  u_top_config.g_window[0].written       {u_top_config.g_window[0].armed$_DFFE_PP0P_}
  u_top_config.g_window[1].written       {u_top_config.g_window[1].armed$_DFFE_PP0P_}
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

# Spares that may drive far loads, strongest first
set eco_buffers {sg13g2_buf_4 sg13g2_buf_1}
set eco_buffer_reach 460.0    ;# from the driver, the distance D

# A branch longer than this gets a second buffer half way: at the slow
# corner a buf_4 keeps its slew inside the limit over about that much wire.
set eco_repeat_distance 700.0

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
set eco_release_length 250.0

# In the search that shortens the cone's wires, a wire to a reused net of
# release 2.0 counts this many times, so that gates stay by the old drivers
# and spare buffers drive the long wires.
set eco_leaf_weight 1.0

# A gate of the cone built on another type of spare with an input tied
# (a NAND2 on an A21OI, say) counts as this much more wire.
set eco_stand_in_penalty 40.0
