VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nrfe_camera ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 8 ;
    - clkbuf_0_pix_clk sg13g2_buf_8 + PLACED ( 5280 7560 ) N ;
    - u_resampler.u_window_gate.u_cell sg13g2_slgcp_1 + PLACED ( 15360 7560 ) N ;
    - u_resampler.window\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 5280 11340 ) FS ;
    - u_resampler.window\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) FS ;
    - u_resampler.tap\[0\].u_select.candidate\[0\]\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 5280 15120 ) N ;
    - u_correction.gain_valid$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20160 15120 ) N ;
    - _100_ sg13g2_mux2_1 + PLACED ( 35040 11340 ) FS ;
    - _101_ sg13g2_buf_1 + PLACED ( 35040 15120 ) N ;
END COMPONENTS
PINS 4 ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL ;
    - cam_valid + NET cam_valid + DIRECTION INPUT + USE SIGNAL ;
    - cam_pixel + NET cam_pixel + DIRECTION INPUT + USE SIGNAL ;
    - out_pixel + NET out_pixel + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - pix_clk ( PIN pix_clk ) ( clkbuf_0_pix_clk A ) + USE CLOCK ;
    - clknet_0_pix_clk ( clkbuf_0_pix_clk X ) ( u_resampler.u_window_gate.u_cell CLK )
      ( u_resampler.tap\[0\].u_select.candidate\[0\]\[0\]$_DFF_P_ CLK ) ( u_correction.gain_valid$_DFF_P_ CLK ) + USE CLOCK ;
    - u_resampler.window_clk ( u_resampler.u_window_gate.u_cell GCLK ) ( u_resampler.window\[0\]$_DFF_P_ CLK )
      ( u_resampler.window\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - cam_valid ( PIN cam_valid ) ( _101_ A ) + USE SIGNAL ;
    - _001_ ( _101_ X ) ( u_resampler.u_window_gate.u_cell GATE ) ( u_correction.gain_valid$_DFF_P_ D ) ( _100_ S ) + USE SIGNAL ;
    - cam_pixel ( PIN cam_pixel ) ( u_resampler.window\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_resampler.window\[0\] ( u_resampler.window\[0\]$_DFF_P_ Q ) ( u_resampler.window\[1\]$_DFF_P_ D ) ( _100_ A0 ) + USE SIGNAL ;
    - u_resampler.window\[1\] ( u_resampler.window\[1\]$_DFF_P_ Q ) ( _100_ A1 ) + USE SIGNAL ;
    - _002_ ( _100_ X ) ( u_resampler.tap\[0\].u_select.candidate\[0\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - out_pixel ( u_resampler.tap\[0\].u_select.candidate\[0\]\[0\]$_DFF_P_ Q ) ( PIN out_pixel ) + USE SIGNAL ;
END NETS
END DESIGN
