VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 4 ;
    - u_cmd.holding_valid$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 20000 20000 ) N ;
    - u_sequencer.u_flag_gate.u_cell sg13g2_slgcp_1 + PLACED ( 40000 20000 ) N ;
    - u_ingress.admission_open$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 20000 40000 ) N ;
    - u_ingress.ready_and sg13g2_and2_1 + PLACED ( 40000 40000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 10000 500 ) N ;
    - log_clk + NET log_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 20000 500 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 30000 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 40000 500 ) N ;
    - cap_valid + NET cap_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 20000 ) N ;
    - cap_first + NET cap_first + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 30000 ) N ;
    - cap_ready + NET cap_ready + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 40000 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_cmd.holding_valid$_DFF_PN0_ CLK ) ( u_sequencer.u_flag_gate.u_cell CLK )
      ( u_ingress.admission_open$_DFF_PN0_ CLK ) ;
    - log_clk ( PIN log_clk ) ;
    - rst_n ( PIN rst_n ) ( u_cmd.holding_valid$_DFF_PN0_ RESET_B ) ( u_ingress.admission_open$_DFF_PN0_ RESET_B ) ;
    - scan_en ( PIN scan_en ) ( u_sequencer.u_flag_gate.u_cell SCE ) ;
    - cap_valid ( PIN cap_valid ) ( u_ingress.admission_open$_DFF_PN0_ D ) ( u_ingress.ready_and A ) ;
    - cap_first ( PIN cap_first ) ( u_cmd.holding_valid$_DFF_PN0_ D ) ( u_ingress.ready_and B ) ;
    - holding_valid ( u_cmd.holding_valid$_DFF_PN0_ Q ) ( u_sequencer.u_flag_gate.u_cell GATE ) ;
    - cap_ready ( u_ingress.ready_and X ) ( PIN cap_ready ) ;
END NETS
END DESIGN
