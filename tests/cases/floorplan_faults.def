VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 800000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 770580 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_seed0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 400000 600000 ) FS ;
    - u_buffer sg13g2_buf_1 + PLACED ( 395040 770580 ) N ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) N ;
END COMPONENTS
PINS 4 ;
    - pm_valid + NET pm_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + PLACED ( 1199000 400000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 600000 799500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1100000 500 ) N ;
    - cap_valid + NET cap_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 1199500 300000 ) N ;
END PINS
NETS 4 ;
    - pm_valid ( PIN pm_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop D ) ;
    - clk ( PIN clk ) ( u_flop CLK ) ;
    - cap_valid ( PIN cap_valid ) ( u_buffer A ) ;
END NETS
END DESIGN
