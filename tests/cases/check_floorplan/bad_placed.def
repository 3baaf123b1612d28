VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nrfe_camera ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1020000 1339340 ) ;
ROW ROW_0 CoreSite 5280 7560 N DO 2103 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5280 11340 FS DO 2103 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5280 15120 N DO 2103 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 5280 18900 FS DO 2103 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_resampler.resample_map.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 598080 385560 ) N ;
    - u_line_delay.line_buffer_a.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 229920 517860 ) FS ;
    - u_line_delay.line_buffer_b.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 229920 752220 ) N ;
    - u_correction.gain_bank_even.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 229920 884520 ) N ;
    - u_correction.gain_bank_odd.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 229920 1213380 ) N ;
    - u_resampler.o_pixel\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 300000 7560 ) N ;
    - u_resampler.o_pixel\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 320000 7560 ) N ;
    - u_correction.dark\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 400000 7560 ) N ;
    - u_resampler.window\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 700000 372960 ) N ;
    - u_camera_config.status\[0\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 100000 11340 ) FS ;
    - buffer_scan_1 sg13g2_buf_2 + PLACED ( 500000 7560 ) N ;
    - _00001_ sg13g2_inv_1 + PLACED ( 520000 7560 ) N ;
END COMPONENTS
PINS 9 ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 200160 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 300000 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 310000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 320000 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 330000 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 340000 360 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500000 1338980 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -1338520 ) ( 2000 820 )
        + LAYER TopMetal1 ( 38000 -1338520 ) ( 42000 820 )
        + LAYER TopMetal1 ( 78000 -1338520 ) ( 82000 820 )
        + LAYER TopMetal1 ( 118000 -1338520 ) ( 122000 820 )
        + LAYER TopMetal1 ( 158000 -1338520 ) ( 162000 820 )
        + LAYER TopMetal1 ( 198000 -1338520 ) ( 202000 820 )
        + LAYER TopMetal1 ( 238000 -1338520 ) ( 242000 820 )
        + LAYER TopMetal1 ( 278000 -1338520 ) ( 282000 820 )
        + LAYER TopMetal1 ( 318000 -1338520 ) ( 322000 820 )
        + LAYER TopMetal1 ( 358000 -1338520 ) ( 362000 820 )
        + LAYER TopMetal1 ( 398000 -1338520 ) ( 402000 820 )
        + LAYER TopMetal1 ( 438000 -1338520 ) ( 442000 820 )
        + LAYER TopMetal1 ( 478000 -1338520 ) ( 482000 820 )
        + LAYER TopMetal1 ( 518000 -1338520 ) ( 522000 820 )
        + LAYER TopMetal1 ( 558000 -1338520 ) ( 562000 820 )
        + LAYER TopMetal1 ( 598000 -1338520 ) ( 602000 820 )
        + LAYER TopMetal1 ( 638000 -1338520 ) ( 642000 820 )
        + LAYER TopMetal1 ( 678000 -1338520 ) ( 682000 820 )
        + LAYER TopMetal1 ( 718000 -1338520 ) ( 722000 820 )
        + LAYER TopMetal1 ( 758000 -1338520 ) ( 762000 820 )
        + LAYER TopMetal1 ( 798000 -1338520 ) ( 802000 820 )
        + LAYER TopMetal1 ( 838000 -1338520 ) ( 842000 820 )
        + LAYER TopMetal1 ( 878000 -1338520 ) ( 882000 820 )
        + LAYER TopMetal1 ( 918000 -1338520 ) ( 922000 820 )
        + LAYER TopMetal1 ( 958000 -1338520 ) ( 962000 820 )
        + FIXED ( 7500 1338520 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( 18000 -1338520 ) ( 22000 820 )
        + LAYER TopMetal1 ( 58000 -1338520 ) ( 62000 820 )
        + LAYER TopMetal1 ( 98000 -1338520 ) ( 102000 820 )
        + LAYER TopMetal1 ( 138000 -1338520 ) ( 142000 820 )
        + LAYER TopMetal1 ( 178000 -1338520 ) ( 182000 820 )
        + LAYER TopMetal1 ( 218000 -1338520 ) ( 222000 820 )
        + LAYER TopMetal1 ( 258000 -1338520 ) ( 262000 820 )
        + LAYER TopMetal1 ( 298000 -1338520 ) ( 302000 820 )
        + LAYER TopMetal1 ( 338000 -1338520 ) ( 342000 820 )
        + LAYER TopMetal1 ( 378000 -1338520 ) ( 382000 820 )
        + LAYER TopMetal1 ( 418000 -1338520 ) ( 422000 820 )
        + LAYER TopMetal1 ( 458000 -1338520 ) ( 462000 820 )
        + LAYER TopMetal1 ( 498000 -1338520 ) ( 502000 820 )
        + LAYER TopMetal1 ( 538000 -1338520 ) ( 542000 820 )
        + LAYER TopMetal1 ( 578000 -1338520 ) ( 582000 820 )
        + LAYER TopMetal1 ( 618000 -1338520 ) ( 622000 820 )
        + LAYER TopMetal1 ( 658000 -1338520 ) ( 662000 820 )
        + LAYER TopMetal1 ( 698000 -1338520 ) ( 702000 820 )
        + LAYER TopMetal1 ( 738000 -1338520 ) ( 742000 820 )
        + LAYER TopMetal1 ( 778000 -1338520 ) ( 782000 820 )
        + LAYER TopMetal1 ( 818000 -1338520 ) ( 822000 820 )
        + LAYER TopMetal1 ( 858000 -1338520 ) ( 862000 820 )
        + LAYER TopMetal1 ( 898000 -1338520 ) ( 902000 820 )
        + LAYER TopMetal1 ( 938000 -1338520 ) ( 942000 820 )
        + LAYER TopMetal1 ( 978000 -1338520 ) ( 982000 820 )
        + FIXED ( 7500 1338520 ) N ;
END PINS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_resampler.o_pixel\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - n0 ( u_resampler.o_pixel\[0\]$_DFF_PN0_ Q ) ( buffer_scan_1 A ) + USE SIGNAL ;
    - n1 ( buffer_scan_1 X ) ( u_resampler.o_pixel\[1\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - n2 ( u_resampler.o_pixel\[1\]$_DFF_PN0_ Q ) ( _00001_ A ) + USE SIGNAL ;
    - scan_out[0] ( _00001_ Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_correction.dark\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[1] ( u_correction.dark\[0\]$_DFF_PN0_ Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - pix_clk ( PIN pix_clk ) ( u_resampler.o_pixel\[0\]$_DFF_PN0_ CLK ) ( u_resampler.o_pixel\[1\]$_DFF_PN0_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
