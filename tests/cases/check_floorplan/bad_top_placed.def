VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nrfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 2925720 ) ;
ROW ROW_0 CoreSite 0 0 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 1311660 N DO 4687 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 1315440 FS DO 4687 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_camera0 nrfe_camera + FIXED ( 30000 1614060 ) N ;
    - u_camera1 nrfe_camera + FIXED ( 1155000 1614060 ) N ;
    - u_camera2 nrfe_camera + FIXED ( 0 41580 ) FS ;
    - u_camera3 nrfe_camera + FIXED ( 1170000 41580 ) N ;
    - u_stitcher_a.view_buffer.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 310560 1402380 ) FS ;
    - u_stitcher_b.view_buffer.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1154880 1402380 ) N ;
    - g_camera_pipe\[0\].u_camera_pipe.edge_valid$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 20160 1315440 ) FS ;
    - u_stitcher_a.write_data\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 600000 1311660 ) N ;
    - u_apb_slave.prdata_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 1130000 1311660 ) N ;
    - scan_buffer_8 sg13g2_buf_2 + PLACED ( 1125000 1000 ) N ;
END COMPONENTS
PINS 12 ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal5 ( -200 -500 ) ( 200 500 )
        + PLACED ( 200 1463280 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1125120 360 ) N ;
    - cam0_valid + NET cam0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1000080 360 ) N ;
    - view_a_valid + NET view_a_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2399640 1560720 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1100160 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1101120 360 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1150080 360 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1151040 360 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -8000 -2000 ) ( 8000 2000 )
        + FIXED ( 367500 2000 ) N
      + PORT
        + LAYER TopMetal2 ( -8000 -2000 ) ( 8000 2000 )
        + FIXED ( 1117500 2000 ) N
      + PORT
        + LAYER TopMetal2 ( -8000 -2000 ) ( 8000 2000 )
        + FIXED ( 1867500 2000 ) N
      + PORT
        + LAYER TopMetal2 ( -8000 -2000 ) ( 8000 2000 )
        + FIXED ( 367500 2923720 ) N
      + PORT
        + LAYER TopMetal2 ( -8000 -2000 ) ( 8000 2000 )
        + FIXED ( 1117500 2923720 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -8000 -2000 ) ( 8000 2000 )
        + FIXED ( 412500 2000 ) N
      + PORT
        + LAYER TopMetal2 ( -8000 -2000 ) ( 8000 2000 )
        + FIXED ( 1162500 2000 ) N
      + PORT
        + LAYER TopMetal2 ( -8000 -2000 ) ( 8000 2000 )
        + FIXED ( 1912500 2000 ) N
      + PORT
        + LAYER TopMetal2 ( -8000 -2000 ) ( 8000 2000 )
        + FIXED ( 412500 2923720 ) N
      + PORT
        + LAYER TopMetal2 ( -8000 -2000 ) ( 8000 2000 )
        + FIXED ( 1162500 2923720 ) N
      + PORT
        + LAYER TopMetal2 ( -8000 -2000 ) ( 8000 2000 )
        + FIXED ( 1912500 2923720 ) N ;
END PINS
NETS 10 ;
    - pix_clk ( PIN pix_clk ) ( g_camera_pipe\[0\].u_camera_pipe.edge_valid$_DFF_PP0_ CLK ) ( u_stitcher_a.write_data\[0\]$_DFF_P_ CLK )
      ( u_apb_slave.prdata_q\[0\]$_DFF_PN0_ CLK ) ( u_camera0 pix_clk ) ( u_camera1 pix_clk ) ( u_camera2 pix_clk ) ( u_camera3 pix_clk ) + USE CLOCK ;
    - pclk ( PIN pclk ) + USE CLOCK ;
    - cam0_valid ( PIN cam0_valid ) ( g_camera_pipe\[0\].u_camera_pipe.edge_valid$_DFF_PP0_ D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_camera1 scan_in[0] ) + USE SIGNAL ;
    - chain_0_a ( u_camera1 scan_out[0] ) ( g_camera_pipe\[0\].u_camera_pipe.edge_valid$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - chain_0_b ( g_camera_pipe\[0\].u_camera_pipe.edge_valid$_DFF_PP0_ Q ) ( u_stitcher_a.write_data\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_stitcher_a.write_data\[0\]$_DFF_P_ Q ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( scan_buffer_8 A ) + USE SIGNAL ;
    - chain_8_a ( scan_buffer_8 X ) ( u_apb_slave.prdata_q\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_apb_slave.prdata_q\[0\]$_DFF_PN0_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
