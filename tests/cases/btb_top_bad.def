VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 260010 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 8848 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - port_buffer BUFx2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -9 ) ( 36 9 )
        + PLACED ( 0 130005 ) E ;
END PINS
END DESIGN
