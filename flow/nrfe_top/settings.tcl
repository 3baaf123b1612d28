source [file join [file dirname [file normalize [info script]]] .. common outline.tcl]

# FLOORPLAN
set design_name        nrfe_top
set band_logic_min     80.0      ;# logic rows on each side of the SRAM row
set band_utilization   0.55      ;# top cells over band rows less SRAMs and halos
set sram_gap           60.0      ;# between the two stitcher SRAMs, at the die centre
set macro_halo         10.0
set row_min_width      20.0      ;# shorter pieces left between macros get no strap
set sram_pin_keepout   10.0      ;# beyond the halo, along each SRAM's pin edge

# Partition corners; NW and NE face the band with their south edge, SW and SE are mirrored
set partitions {
  u_camera0 north west R0
  u_camera1 north east R0
  u_camera2 south west MX
  u_camera3 south east MX
}

# Stitcher SRAMs: the pins lie on the macro's bottom edge, so MX faces them up
set stitcher_srams {
  *u_stitcher_a* west MX
  *u_stitcher_b* east R0
}

# PINS
set pin_hor_layers     {Metal3 Metal5}
set pin_ver_layers     {Metal2 Metal4}
set clock_port         pix_clk
set apb_clock_port     pclk
set clock_pin_layer    Metal5
set south_pin_span     320.0     ;# centred on the spine

# SCAN
set scan_chains        9         ;# 0 to 7 on pix_clk through the partitions' chains, 8 on pclk
set scan_enable        scan_en
set scan_exclude       {*reset_sync*}
set scan_not_last      {*first_stage*}

# POWER GRID
set rail_width         0.44
set strap_width        6.0       ;# TopMetal2 north-south, over TopMetal1 partition pins up to 4 um wide
set top_tm1_width      4.0       ;# TopMetal1 under the straps in the top's own areas, 27% of the layer
set bus_width          12.0      ;# TopMetal2 east-west in each strip, one per rail
set bus_spacing        5.0       ;# TM2.bR: lines over 5 um wide, side by side for over 50 um
set edge_margin        1.0       ;# bus ends and the outer bus to the die edge
set tap_width          16.0      ;# inner rail taps pass the outer bus through gaps this wide
set tap_depth          4.0       ;# tap pad at the die edge
set tm2_end_spacing    2.0       ;# strap end to a bus, or a tap to the outer bus, short parallel run
set via_overlap        1.9       ;# one row of TopVia2
set tm1_spacing        1.64
set sram_m5_width      2.0
set sram_m5_pitch      20.0
set outer_rail         VDD       ;# the bus next to the die edge in both strips
set inner_rail         VSS

# PLACEMENT
set place_density      0.60
set dont_use_cells     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# CLOCK TREE
set trunk_layer_min    Metal4
set trunk_layer_max    Metal5
set trunk_buffer       sg13g2_buf_16
set trunk_ndr          clock_trunk  ;# twice width and spacing, from the pin to the partition clock pins
set trunk_padding      4         ;# sites kept free on each side of a trunk buffer
set tree_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_cluster_size  8         ;# the kit's fanout limit binds the leaves too
set tree_max_skew      0.05      ;# each group is balanced here, and the builder spends skew on timing unless bounded
set clock_gate_cell    sg13g2_slgcp_1
set latency_tolerance  0.03      ;# ns by which a group root's delay cells may pass the target
set delay_cells        {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.10}  ;# rough delays in ns, largest first
set setup_margin       0.2       ;# ns of setup slack that repair keeps in hand
set hold_margin        0.03      ;# ns of hold slack that repair keeps in hand
set sram_hold_margin   0.1       ;# at the SRAM inputs, whose hold reads worse at sign-off
set hold_uncertainty   0.05      ;# as in the constraints

# ROUTING
set signal_layer_min   Metal2
set signal_layer_max   Metal5
set layer_adjustments  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell       sg13g2_antennanp
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}  ;# no decap cells, which break M1.b
