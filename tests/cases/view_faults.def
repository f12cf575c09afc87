# Layout against which the faulty abstract is read: 60 um tall, with clk and a Metal4 wire
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN view_faults ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 2 ;
    - u_tie sg13g2_tiehi + PLACED ( 10080 11340 ) N ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 20160 11340 ) N ;
END COMPONENTS
PINS 6 ;
    - cap_valid + NET cap_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 30000 ) N ;
    - cap_first + NET cap_first + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 40000 ) N ;
    - cap_ready + NET cap_ready + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 99640 30000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 50000 360 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER TopMetal1 ( -3000 -25000 ) ( 3000 25000 ) + PLACED ( 30000 30000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER TopMetal1 ( -3000 -25000 ) ( 3000 25000 ) + PLACED ( 70000 30000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 30000 5000 ) ( 30000 55000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 70000 5000 ) ( 70000 55000 ) ;
END SPECIALNETS
NETS 5 ;
    - cap_valid ( PIN cap_valid ) ( u_flop D )
      + ROUTED Metal2 ( 360 30000 ) ( 20000 30000 ) ;
    - cap_first ( PIN cap_first ) ;
    - cap_ready ( PIN cap_ready ) ( u_flop Q )
      + ROUTED Metal4 ( 25000 30000 ) ( 99640 30000 ) ;
    - clk ( PIN clk ) ( u_flop CLK )
      + ROUTED Metal2 ( 50000 360 ) ( 50000 12000 ) ;
    - high ( u_tie L_HI ) ( u_flop RESET_B ) ;
END NETS
END DESIGN
