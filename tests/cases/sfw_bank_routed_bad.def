# deliberate test bug: the die is 6 um wider than the bank's floorplan and one
# signal is routed on M6, so the outline and layer checks must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfw_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160440 78300 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2820 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_first BUFx2_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - u_second BUFx2_ASAP7_75t_R + PLACED ( 120000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - upd_valid + NET upd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -60 0 ) ( 60 400 )
        + PLACED ( 30000 0 ) N ;
END PINS
NETS 2 ;
    - upd_valid ( PIN upd_valid ) ( u_first A )
      + ROUTED M5 ( 30000 200 ) ( 30000 1200 )
      NEW M2 ( 30000 1200 ) ( 20100 1200 ) ;
    - link ( u_first Y ) ( u_second A )
      + ROUTED M6 ( 20200 1300 ) ( 120100 1300 ) ;
END NETS
END DESIGN
