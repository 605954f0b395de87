VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN order_tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1896960 1277640 ) ;

ROW core_bottom CoreSite 17760 18900 FS DO 3878 BY 1 STEP 480 0 ;
ROW core_top CoreSite 17760 1254960 N DO 3878 BY 1 STEP 480 0 ;

COMPONENTS 6 ;
  - u_frame0/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 17760 1067400 ) N ;
  - u_frame1/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 474240 1067400 ) N ;
  - u_sums/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 930720 1067400 ) N ;
  - u_cost0/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 17760 18900 ) N ;
  - u_cost1/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 474240 18900 ) FS ;
  - u_backptr/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1006080 18900 ) FS ;
END COMPONENTS

PINS 3 ;
  - clk + NET clk + DIRECTION INPUT + USE CLOCK
    + PORT + LAYER Metal4 ( -100 -300 ) ( 100 300 ) + FIXED ( 948480 300 ) N ;
  - cap_valid + NET cap_valid + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal4 ( -100 -300 ) ( 100 300 ) + FIXED ( 1400160 1277340 ) S ;
  - spec_valid + NET spec_valid + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + FIXED ( 1896660 640500 ) N ;
END PINS

NETS 3 ;
  - clk ( PIN clk ) + USE CLOCK ;
  - cap_valid ( PIN cap_valid ) + USE SIGNAL ;
  - spec_valid ( PIN spec_valid ) + USE SIGNAL ;
END NETS

END DESIGN
