VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 36 ;
    - tree_0 sg13g2_buf_1 + PLACED ( 10000 20000 ) N ;
    - tree_1 sg13g2_buf_1 + PLACED ( 14800 20000 ) N ;
    - tree_2 sg13g2_buf_1 + PLACED ( 19600 20000 ) N ;
    - tree_3 sg13g2_buf_1 + PLACED ( 24400 20000 ) N ;
    - tree_4 sg13g2_buf_1 + PLACED ( 29200 20000 ) N ;
    - tree_5 sg13g2_buf_1 + PLACED ( 34000 20000 ) N ;
    - tree_6 sg13g2_buf_1 + PLACED ( 38800 20000 ) N ;
    - tree_7 sg13g2_buf_1 + PLACED ( 43600 20000 ) N ;
    - tree_8 sg13g2_buf_1 + PLACED ( 48400 20000 ) N ;
    - tree_9 sg13g2_buf_1 + PLACED ( 53200 20000 ) N ;
    - tree_10 sg13g2_buf_1 + PLACED ( 58000 20000 ) N ;
    - tree_11 sg13g2_buf_1 + PLACED ( 62800 20000 ) N ;
    - tree_12 sg13g2_buf_1 + PLACED ( 67600 20000 ) N ;
    - tree_13 sg13g2_buf_1 + PLACED ( 72400 20000 ) N ;
    - tree_14 sg13g2_buf_1 + PLACED ( 77200 20000 ) N ;
    - tree_15 sg13g2_buf_1 + PLACED ( 82000 20000 ) N ;
    - tree_16 sg13g2_buf_1 + PLACED ( 86800 20000 ) N ;
    - tree_17 sg13g2_buf_1 + PLACED ( 91600 20000 ) N ;
    - tree_18 sg13g2_buf_1 + PLACED ( 96400 20000 ) N ;
    - tree_19 sg13g2_buf_1 + PLACED ( 101200 20000 ) N ;
    - tree_20 sg13g2_buf_1 + PLACED ( 106000 20000 ) N ;
    - tree_21 sg13g2_buf_1 + PLACED ( 110800 20000 ) N ;
    - tree_22 sg13g2_buf_1 + PLACED ( 115600 20000 ) N ;
    - tree_23 sg13g2_buf_1 + PLACED ( 120400 20000 ) N ;
    - tree_24 sg13g2_buf_1 + PLACED ( 125200 20000 ) N ;
    - tree_25 sg13g2_buf_1 + PLACED ( 130000 20000 ) N ;
    - tree_26 sg13g2_buf_1 + PLACED ( 134800 20000 ) N ;
    - tree_27 sg13g2_buf_1 + PLACED ( 139600 20000 ) N ;
    - tree_28 sg13g2_buf_1 + PLACED ( 144400 20000 ) N ;
    - tree_29 sg13g2_buf_1 + PLACED ( 149200 20000 ) N ;
    - gate_0 sg13g2_slgcp_1 + PLACED ( 20000 40000 ) N ;
    - gate_1 sg13g2_slgcp_1 + PLACED ( 29600 40000 ) N ;
    - gate_2 sg13g2_slgcp_1 + PLACED ( 39200 40000 ) N ;
    - gated_flop sg13g2_dfrbpq_1 + PLACED ( 20000 60000 ) N ;
    - free_flop_0 sg13g2_dfrbpq_1 + PLACED ( 39200 60000 ) N ;
    - free_flop_1 sg13g2_dfrbpq_1 + PLACED ( 58400 60000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 20000 500 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 40000 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 60000 500 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 80000 500 ) N ;
    - reset_n + NET reset_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 100000 500 ) N ;
END PINS
NETS 38 ;
    - clk ( PIN clk ) ( tree_0 A ) ;
    - enable ( PIN enable ) ( gate_0 GATE ) ( gate_1 GATE ) ( gate_2 GATE ) ;
    - scan_en ( PIN scan_en ) ( gate_0 SCE ) ( gate_1 SCE ) ( gate_2 SCE ) ;
    - data ( PIN data ) ( gated_flop D ) ( free_flop_0 D ) ( free_flop_1 D ) ;
    - reset_n ( PIN reset_n ) ( gated_flop RESET_B ) ( free_flop_0 RESET_B ) ( free_flop_1 RESET_B ) ;
    - tree_net_0 ( tree_0 X ) ( tree_1 A ) ;
    - tree_net_1 ( tree_1 X ) ( tree_2 A ) ;
    - tree_net_2 ( tree_2 X ) ( tree_3 A ) ;
    - tree_net_3 ( tree_3 X ) ( tree_4 A ) ;
    - tree_net_4 ( tree_4 X ) ( tree_5 A ) ;
    - tree_net_5 ( tree_5 X ) ( tree_6 A ) ;
    - tree_net_6 ( tree_6 X ) ( tree_7 A ) ;
    - tree_net_7 ( tree_7 X ) ( tree_8 A ) ;
    - tree_net_8 ( tree_8 X ) ( tree_9 A ) ;
    - tree_net_9 ( tree_9 X ) ( tree_10 A ) ;
    - tree_net_10 ( tree_10 X ) ( tree_11 A ) ;
    - tree_net_11 ( tree_11 X ) ( tree_12 A ) ;
    - tree_net_12 ( tree_12 X ) ( tree_13 A ) ;
    - tree_net_13 ( tree_13 X ) ( tree_14 A ) ;
    - tree_net_14 ( tree_14 X ) ( tree_15 A ) ;
    - tree_net_15 ( tree_15 X ) ( tree_16 A ) ;
    - tree_net_16 ( tree_16 X ) ( tree_17 A ) ;
    - tree_net_17 ( tree_17 X ) ( tree_18 A ) ;
    - tree_net_18 ( tree_18 X ) ( tree_19 A ) ;
    - tree_net_19 ( tree_19 X ) ( tree_20 A ) ;
    - tree_net_20 ( tree_20 X ) ( tree_21 A ) ;
    - tree_net_21 ( tree_21 X ) ( tree_22 A ) ;
    - tree_net_22 ( tree_22 X ) ( tree_23 A ) ;
    - tree_net_23 ( tree_23 X ) ( tree_24 A ) ;
    - tree_net_24 ( tree_24 X ) ( tree_25 A ) ;
    - tree_net_25 ( tree_25 X ) ( tree_26 A ) ;
    - tree_net_26 ( tree_26 X ) ( tree_27 A ) ;
    - tree_net_27 ( tree_27 X ) ( tree_28 A ) ;
    - tree_net_28 ( tree_28 X ) ( tree_29 A ) ;
    - tree_net_29 ( tree_29 X ) ( gate_0 CLK ) ( free_flop_0 CLK ) ( free_flop_1 CLK ) ;
    - gated_0 ( gate_0 GCLK ) ( gate_1 CLK ) ;
    - gated_1 ( gate_1 GCLK ) ( gate_2 CLK ) ;
    - gated_2 ( gate_2 GCLK ) ( gated_flop CLK ) ;
END NETS
END DESIGN
