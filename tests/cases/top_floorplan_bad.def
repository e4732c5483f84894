VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN almond_sfw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 470000 0 ) ( 470000 85000 ) ( 145000 85000 ) ( 145000 315000 ) ( 0 315000 ) ;
COMPONENTS 6 ;
    - u_bank0 sfw_bank + FIXED ( 1000 150000 ) N ;
    - u_bank1 sfw_bank + FIXED ( 1000 235000 ) N ;
    - u_bank2 sfw_bank + FIXED ( 150000 1000 ) N ;
    - u_bank3 sfw_bank + FIXED ( 300000 1000 ) FS ;
    - u_wbq.u_queue_high.u_macro fakeram7_64x256 + FIXED ( 60000 3000 ) N ;
    - u_wbq.u_queue_low.u_macro fakeram7_64x256 + FIXED ( 110000 3000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 300 50000 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 145300 200000 ) N ;
    - l2_valid + NET l2_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -300 ) ( 12 300 )
        + PLACED ( 460000 300 ) N ;
    - l2_ready + NET l2_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + PLACED ( 100000 300 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 5000 1000 ) ( 5000 84000 ) ;
END SPECIALNETS
END DESIGN
