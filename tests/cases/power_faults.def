VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 2 ;
    - clock_buffer sg13g2_buf_1 + PLACED ( 10080 11340 ) N ;
    - busy_flop sg13g2_dfrbpq_1 + PLACED ( 30240 11340 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 20000 500 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 40000 500 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 60000 500 ) N ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 80000 500 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - buffered_clk ( clock_buffer X ) ( busy_flop CLK ) ;
    - rst_n ( PIN rst_n ) ( busy_flop RESET_B ) ;
    - data ( PIN data ) ( busy_flop D ) ;
    - result ( PIN result ) ( busy_flop Q ) ;
END NETS
END DESIGN
