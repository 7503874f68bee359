VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - core_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - core_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - core_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - core_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - fabric_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 8640 ) N ;
    - fabric_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 8640 ) N ;
    - near_0 BUFx2_ASAP7_75t_L + PLACED ( 1080 8640 ) N ;
    - far_0 BUFx2_ASAP7_75t_L + PLACED ( 1080 10800 ) N ;
    - far_1 BUFx2_ASAP7_75t_L + PLACED ( 2160 10800 ) N ;
    - far_2 BUFx2_ASAP7_75t_L + PLACED ( 3240 10800 ) N ;
    - far_3 BUFx2_ASAP7_75t_L + PLACED ( 4320 10800 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 0 2160 ) E ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 0 8640 ) E ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 0 5040 ) E ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 0 6048 ) E ;
END PINS
NETS 13 ;
    - core_clk ( PIN core_clk ) ( core_0 CLK ) ( core_1 CLK ) ( core_2 CLK ) ( core_3 CLK ) + USE CLOCK ;
    - fabric_clk ( PIN fabric_clk ) ( near_0 A ) ( far_0 A ) + USE CLOCK ;
    - near_clk ( near_0 Y ) ( fabric_0 CLK ) + USE CLOCK ;
    - far_clk_0 ( far_0 Y ) ( far_1 A ) + USE CLOCK ;
    - far_clk_1 ( far_1 Y ) ( far_2 A ) + USE CLOCK ;
    - far_clk_2 ( far_2 Y ) ( far_3 A ) + USE CLOCK ;
    - far_clk_3 ( far_3 Y ) ( fabric_1 CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( core_0 D ) ;
    - core_q_0 ( core_0 QN ) ( core_1 D ) ;
    - core_q_1 ( core_1 QN ) ( core_2 D ) ;
    - core_q_2 ( core_2 QN ) ( core_3 D ) ( fabric_0 D ) ;
    - fabric_q_0 ( fabric_0 QN ) ( fabric_1 D ) ;
    - data_out ( PIN data_out ) ( fabric_1 QN ) ;
END NETS
END DESIGN
