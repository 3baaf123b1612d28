VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN figures_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 12000 ) ;
ROW ROW_0 CoreSite 1920 2520 N DO 75 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 6300 FS DO 75 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - clkbuf_0_pix_clk sg13g2_buf_4 + PLACED ( 1920 2520 ) N ;
    - reg_0 sg13g2_dfrbpq_1 + PLACED ( 7680 2520 ) N ;
    - reg_1 sg13g2_dfrbpq_1 + PLACED ( 1920 6300 ) FS ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 22080 6300 ) FS ;
END COMPONENTS
END DESIGN
