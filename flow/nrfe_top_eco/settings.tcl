# NEW REGISTERS
# Each view's line start history counter joins the scan chain ahead of the
# view's armed flag, which sits beside it.
set chain_insertions {
  u_top_config.g_window[0].armed {u_top_config.g_window\[0\].recent*}
  u_top_config.g_window[1].armed {u_top_config.g_window\[1\].recent*}
}

# Registers whose clock leaf, reset and scan enable nets the new flops may
# share: ungated flops of the partition-balanced clock group around the
# pair windows
set attach_sources     {u_top_config.* g_camera_pipe*.partition_apply* g_camera_pipe*.partition_valid*
                        g_camera_pipe*.partition_line_start*}
set clock_leaf_pattern *clk_core*
set max_fanout         8         ;# the kit's Liberty limit
set attach_distance    150.0     ;# um from a reset or scan enable driver
