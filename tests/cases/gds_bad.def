VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_lvt INVx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - u_slvt BUFx2_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - u_rvt INVx1_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
    - u_spare btb_spare + PLACED ( 5400 5400 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -36 -74 ) ( 36 74 )
        + PLACED ( 1836 74 ) N ;
END PINS
NETS 1 ;
    - a ( PIN a ) ( u_lvt A ) + USE SIGNAL
      + ROUTED M3 ( 1836 74 ) ( * 1224 ) VIA23 ;
END NETS
END DESIGN
