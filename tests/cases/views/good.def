VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN order_tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
VIAS 1 ;
    - via2_pair + VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220
      + ENCLOSURE 5 50 50 5 + ROWCOL 2 1 ;
END VIAS
NONDEFAULTRULES 1 ;
    - CLK_WIDE
      + LAYER Metal1 WIDTH 400 SPACING 400
      + LAYER Metal2 WIDTH 400 SPACING 400
      + LAYER Metal3 WIDTH 400 SPACING 400
      + LAYER Metal4 WIDTH 400 SPACING 400
      + LAYER Metal5 WIDTH 400 SPACING 400
    ;
END NONDEFAULTRULES
COMPONENTS 7 ;
    - hold_cap sg13g2_dlygate4sd3_1 ;
    - clk_buf_a sg13g2_buf_8 ;
    - clk_buf_b sg13g2_buf_8 ;
    - out_buf sg13g2_buf_1 ;
    - loop_buf sg13g2_buf_2 ;
    - in_buf sg13g2_buf_2 ;
    - u_sram RM_IHPSG13_1P_512x32_c2_bm_bist ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -38000 ) ( 1100 38000 )
        + FIXED ( 11100 40000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -38000 ) ( 1100 38000 )
        + FIXED ( 21100 40000 ) N ;
    - cap_valid + NET cap_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 30100 79640 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 50000 360 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 40100 ) N ;
    - spec_valid + NET spec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 40100 ) N ;
END PINS
NETS 4 ;
    - cap_valid ( PIN cap_valid ) ( hold_cap A ) + USE SIGNAL
      + ROUTED Metal4 ( 30100 79640 0 ) ( * 60000 )
      NEW Metal3 ( 30100 60000 ) ( 40000 * )
      NEW Metal3 ( 30100 60000 ) Via3_XY
      NEW Metal2 ( 40000 60000 ) ( * 50000 )
      NEW Metal2 ( 40000 60000 ) Via2_YX
      NEW Metal1 ( 40000 50000 ) Via1_XY ;
    - clk ( PIN clk ) ( clk_buf_a A )
      ( clk_buf_b A ) + USE CLOCK + NONDEFAULTRULE CLK_WIDE
      + ROUTED Metal4 ( 50000 360 0 ) ( * 10000 )
      NEW Metal3 ( 40000 10000 ) ( 60000 * )
      NEW Metal3 ( 50000 10000 ) Via3_XY
      NEW Metal2 TAPER ( 40000 10000 ) ( * 14000 ) Via1_XY
      NEW Metal2 TAPER ( 40000 10000 ) Via2_YX
      NEW Metal2 TAPER ( 60000 10000 ) ( * 14000 ) Via1_XY
      NEW Metal2 TAPER ( 60000 10000 ) Via2_YX ;
    - res_valid ( PIN res_valid ) ( out_buf X ) ( loop_buf A ) + USE SIGNAL
      + ROUTED Metal3 ( 99640 40100 0 ) ( 80000 * )
      NEW Metal3 ( 80000 40100 ) via2_pair
      NEW Metal2 ( 80000 30000 ) ( * 50000 )
      NEW Metal2 ( 80000 30000 ) Via1_XY
      NEW Metal2 ( 80000 50000 ) Via1_XY
      NEW Metal2 ( 80000 50000 ) RECT ( -100 0 100 570 ) ;
    - spec_valid ( PIN spec_valid ) ( in_buf A ) ( u_sram A_ADDR[0] ) + USE SIGNAL
      + ROUTED Metal3 ( 360 40100 0 ) ( 25000 * ) Via3_XY ( * 50000 ) Via4_YX ( 40000 * )
      NEW Metal4 ( 40000 50000 ) Via4_YX
      NEW Metal3 ( 40000 50000 ) Via3_XY
      NEW Metal2 ( 40000 50000 ) Via2_YX
      NEW Metal1 ( 40000 50000 ) Via1_XY ;
END NETS
END DESIGN
