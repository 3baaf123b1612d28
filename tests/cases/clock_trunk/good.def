VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
    ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - clk_trunk_root sg13g2_buf_16 + PLACED ( 2000 98000 ) N ;
    - clk_branch_u_camera0 sg13g2_buf_16 + PLACED ( 100000 98000 ) N ;
    - clk_core_root sg13g2_buf_16 + PLACED ( 100000 88000 ) N ;
    - u_camera0 nrfe_camera + FIXED ( 0 150000 ) N ;
    - reg0 sg13g2_dfrbpq_1 + PLACED ( 120000 88000 ) N ;
END COMPONENTS
PINS 1 ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -200 -500 ) ( 200 500 )
        + FIXED ( 200 100000 ) N ;
END PINS
NETS 4 ;
    - pix_clk ( PIN pix_clk ) ( clk_trunk_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal5 ( 200 100000 ) ( 2900 * ) Via4_YX
      NEW Metal4 ( 2900 100000 ) RECT ( -100 -300 100 300 ) ;
    - clk_trunk_root_out ( clk_trunk_root X ) ( clk_branch_u_camera0 A ) ( clk_core_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal5 ( 4000 100000 ) ( 100000 * ) Via4_YX
      NEW Metal4 ( 100000 100000 ) ( * 90000 ) ;
    - clk_branch_u_camera0_out ( clk_branch_u_camera0 X ) ( u_camera0 pix_clk ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 101000 100000 ) ( * 150000 ) ;
    - clk_core_root_out ( clk_core_root X ) ( reg0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 101500 89000 ) ( 120500 * ) ;
END NETS
END DESIGN
