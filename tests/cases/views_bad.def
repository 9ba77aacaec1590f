VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
COMPONENTS 4 ;
    - u_sram views_bad_sram + FIXED ( 40000 30000 ) N ;
    - u_buf\[0\] views_bad_buf + PLACED ( 10000 10000 ) N ;
    - u_buf\[1\] views_bad_buf + PLACED ( 12000 10000 ) N ;
    - FILLER_0 views_bad_fill + PLACED ( 14000 10000 ) N ;
END COMPONENTS
PINS 10 ;
    - clk_ramp + NET clk_ramp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -70 ) ( 500 70 )
        + FIXED ( 500 40000 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 30000 79500 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 40000 79500 ) N ;
    - ring_in_data[1] + NET ring_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 46000 79500 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 52000 79500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -70 ) ( 500 70 )
        + FIXED ( 99500 40000 ) N ;
    - trim0[0] + NET trim0[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 20000 500 ) N ;
    - trim0[1] + NET trim0[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 26000 500 ) N ;
    - vccd1 + NET vccd1 + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -45000 -800 ) ( 45000 800 )
        + FIXED ( 50000 20000 ) N ;
    - vssd1 + NET vssd1 + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -45000 -800 ) ( 45000 800 )
        + FIXED ( 50000 60000 ) N ;
END PINS
SPECIALNETS 2 ;
    - vccd1 ( PIN vccd1 ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 5000 20000 ) ( 95000 20000 ) ;
    - vssd1 ( PIN vssd1 ) + USE GROUND
      + ROUTED met5 1600 + SHAPE STRIPE ( 5000 60000 ) ( 95000 60000 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
