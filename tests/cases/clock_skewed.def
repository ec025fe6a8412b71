VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 19 ;
    - u_bank fakeram_256x64 + PLACED ( 60000 5000 ) N ;
    - u_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 5000 40000 ) N ;
    - u_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 8000 40000 ) N ;
    - u_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 11000 40000 ) N ;
    - u_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 14000 40000 ) N ;
    - u_delay_4 BUFx2_ASAP7_75t_R + PLACED ( 17000 40000 ) N ;
    - u_delay_5 BUFx2_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
    - u_delay_6 BUFx2_ASAP7_75t_R + PLACED ( 23000 40000 ) N ;
    - u_delay_7 BUFx2_ASAP7_75t_R + PLACED ( 26000 40000 ) N ;
    - u_delay_8 BUFx2_ASAP7_75t_R + PLACED ( 29000 40000 ) N ;
    - u_delay_9 BUFx2_ASAP7_75t_R + PLACED ( 32000 40000 ) N ;
    - u_delay_10 BUFx2_ASAP7_75t_R + PLACED ( 35000 40000 ) N ;
    - u_delay_11 BUFx2_ASAP7_75t_R + PLACED ( 38000 40000 ) N ;
    - u_in DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 10000 ) N ;
    - u_mid DFFHQNx1_ASAP7_75t_R + PLACED ( 13000 10000 ) N ;
    - u_late DFFHQNx1_ASAP7_75t_R + PLACED ( 21000 10000 ) N ;
    - u_pre DFFHQNx1_ASAP7_75t_R + PLACED ( 29000 10000 ) N ;
    - u_out DFFHQNx1_ASAP7_75t_R + PLACED ( 37000 10000 ) N ;
    - u_read DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 0 ) ( 12 84 ) + PLACED ( 50000 0 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 84 ) + PLACED ( 2000 0 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 84 ) + PLACED ( 98000 0 ) N ;
END PINS
NETS 21 ;
    - clk ( PIN clk ) ( u_delay_0 A ) ( u_in CLK ) ( u_mid CLK ) ( u_pre CLK ) ( u_out CLK ) ( u_bank clk ) ( u_read CLK ) ;
    - din ( PIN din ) ( u_in D ) ;
    - dout ( PIN dout ) ( u_out QN ) ;
    - clk_delay_0 ( u_delay_0 Y ) ( u_delay_1 A ) ;
    - clk_delay_1 ( u_delay_1 Y ) ( u_delay_2 A ) ;
    - clk_delay_2 ( u_delay_2 Y ) ( u_delay_3 A ) ;
    - clk_delay_3 ( u_delay_3 Y ) ( u_delay_4 A ) ;
    - clk_delay_4 ( u_delay_4 Y ) ( u_delay_5 A ) ;
    - clk_delay_5 ( u_delay_5 Y ) ( u_delay_6 A ) ;
    - clk_delay_6 ( u_delay_6 Y ) ( u_delay_7 A ) ;
    - clk_delay_7 ( u_delay_7 Y ) ( u_delay_8 A ) ;
    - clk_delay_8 ( u_delay_8 Y ) ( u_delay_9 A ) ;
    - clk_delay_9 ( u_delay_9 Y ) ( u_delay_10 A ) ;
    - clk_delay_10 ( u_delay_10 Y ) ( u_delay_11 A ) ;
    - clk_delay_11 ( u_delay_11 Y ) ( u_late CLK ) ;
    - q_u_in ( u_in QN ) ( u_mid D ) ( u_bank ce_in ) ;
    - q_u_mid ( u_mid QN ) ( u_late D ) ;
    - q_u_late ( u_late QN ) ( u_pre D ) ;
    - q_u_pre ( u_pre QN ) ( u_out D ) ;
    - bank_read ( u_bank rd_out[0] ) ( u_read D ) ;
    - q_u_read ( u_read QN ) ;
END NETS
END DESIGN
