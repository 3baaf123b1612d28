source [file join [file dirname [file normalize [info script]]] .. common outline.tcl]

# FLOORPLAN
set design_name        nrfe_camera
set utilization        0.62      ;# cell area over the rows left beside SRAMs and halos
set die_margin         5.0       ;# west and east; two rows at the north and south
set strip_width        784.48
set strip_height       118.78
set column_width_min   200.0     ;# west logic column that joins the bands
set halo_side          10.0      ;# macro edge toward the column
set halo_pin_edge      20.0      ;# rows cut above and below every strip
set channel            10.0      ;# plain channel between back-to-back strips
set band_height_min    40.0

# Strips from the pin edge up: instance path, master, orientation, band it faces.
# Every pin of the macros lies on its bottom edge, so R0 faces down and MX faces up.
set strips {
  {u_resampler*resample_map*     RM_IHPSG13_1P_256x32* R0 resampler}
  {u_line_delay*line_buffer_a*   RM_IHPSG13_1P_256x64* MX line_delay}
  {u_line_delay*line_buffer_b*   RM_IHPSG13_1P_256x64* R0 line_delay}
  {u_correction*gain_bank_even*  RM_IHPSG13_1P_256x64* MX correction}
  {u_correction*gain_bank_odd*   RM_IHPSG13_1P_256x64* R0 correction}
}

# Logic bands and the units that size them, south to north
set bands {
  {resampler  {u_resampler*}}
  {line_delay {u_line_delay*}}
  {correction {u_correction* u_gain_update*}}
}

# PINS
set pin_edge           bottom
set pin_layers         {Metal2 Metal4}
set pin_spacing        2.0
set clock_port         pix_clk
set clock_pin_size     {1.2 2.0}  ;# Metal4, so that the top's trunk ends inside it at twice minimum width

# POWER GRID
set rail_width         0.44
set supply_width       4.0
set supply_offset      7.5       ;# VDD strap centre from the die's west edge; VSS lies half a pitch east
set strip_strap_width  3.0
set strip_strap_pitch  15.0
set strip_strap_offset 4.0

# ROUTING
set signal_layer_min   Metal2
set signal_layer_max   Metal5
set layer_adjustments  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set clock_ndr          clock_root_2w2s
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}  ;# no decap cells, which break M1.b

# TIMING REPAIR
# Repair keeps setup slack in hand, so that the wide select nets of the tap
# and read-back multiplexers are sized, not left on chains of small inverters.
set setup_margin       0.2       ;# ns

# POST-ROUTE REPAIR
set eco_hold_margin    0.03      ;# ns, on extraction at each corner's own capacitance

# SCAN
set scan_chains        2
set scan_enable        scan_en
set scan_exclude       {*reset_sync*}
set scan_not_last      {*first_stage*}

# PLACEMENT
set place_density      0.70
set dont_use_cells     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
