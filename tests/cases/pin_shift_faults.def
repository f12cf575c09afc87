VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1050000 800000 ) ;
PINS 7 ;
    - pm_valid + NET pm_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + FIXED ( 600480 799500 ) N ;
    - omap_valid + NET omap_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + FIXED ( 650000 500 ) N ;
    - cap_valid + NET cap_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + FIXED ( 500 400420 ) N ;
    - log_valid + NET log_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + FIXED ( 1049500 500000 ) N ;
    - log_ready + NET log_ready + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + FIXED ( 1049500 503360 ) N ;
    - log_data[0] + NET log_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + FIXED ( 1049500 501680 ) N ;
    - log_data[1] + NET log_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + FIXED ( 1049500 505040 ) N ;
END PINS
NETS 7 ;
    - pm_valid ( PIN pm_valid ) ;
    - omap_valid ( PIN omap_valid ) ;
    - cap_valid ( PIN cap_valid ) ;
    - log_valid ( PIN log_valid ) ;
    - log_ready ( PIN log_ready ) ;
    - log_data[0] ( PIN log_data[0] ) ;
    - log_data[1] ( PIN log_data[1] ) ;
END NETS
END DESIGN
