VERSION 5.8 ;
DESIGN scan_order_split_leaf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
    - leaf_a BUFx12_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - leaf_b BUFx12_ASAP7_75t_SL + PLACED ( 9000 0 ) N ;
    - flop_a1 SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - flop_b1 SDFHx1_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - flop_a2 SDFHx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - flop_b2 SDFHx1_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( 0 0 ) ( 100 100 ) + PLACED ( 0 5000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( 0 0 ) ( 100 100 ) + PLACED ( 5000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( 0 0 ) ( 100 100 ) + PLACED ( 6000 0 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( leaf_a A ) ( leaf_b A ) + USE CLOCK ;
    - clk_a ( leaf_a Y ) ( flop_a1 CLK ) ( flop_a2 CLK ) + USE CLOCK ;
    - clk_b ( leaf_b Y ) ( flop_b1 CLK ) ( flop_b2 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a1 SI ) ;
    - q_a1 ( flop_a1 QN ) ( flop_b1 SI ) ;
    - q_b1 ( flop_b1 QN ) ( flop_a2 SI ) ;
    - q_a2 ( flop_a2 QN ) ( flop_b2 SI ) ;
    - scan_out[0] ( flop_b2 QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
