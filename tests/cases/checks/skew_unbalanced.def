VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skew_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 7 ;
    - near_0 sg13g2_dfrbpq_1 + PLACED ( 40320 30240 ) N ;
    - near_1 sg13g2_dfrbpq_1 + PLACED ( 40320 45360 ) N ;
    - delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 80160 30240 ) N ;
    - delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 100320 30240 ) N ;
    - delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 120000 30240 ) N ;
    - far_0 sg13g2_dfrbpq_1 + PLACED ( 140160 30240 ) N ;
    - far_1 sg13g2_dfrbpq_1 + PLACED ( 140160 45360 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -150 0 ) ( 150 300 ) + PLACED ( 10000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -150 0 ) ( 150 300 ) + PLACED ( 20000 0 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( near_0 CLK ) ( near_1 CLK ) ( delay_0 A ) + USE CLOCK ;
    - clk_delay_0 ( delay_0 X ) ( delay_1 A ) + USE CLOCK ;
    - clk_delay_1 ( delay_1 X ) ( delay_2 A ) + USE CLOCK ;
    - clk_far ( delay_2 X ) ( far_0 CLK ) ( far_1 CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( near_0 RESET_B ) ( near_1 RESET_B ) ( far_0 RESET_B ) ( far_1 RESET_B ) ;
END NETS
END DESIGN
