VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 223938 115020 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4110 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 4110 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - way0 fakeram_256x64 + FIXED ( 1080 71982 ) FN ;
    - way1 fakeram_256x64 + FIXED ( 39800 71982 ) N ;
    - way2 fakeram_256x64 + FIXED ( 56520 71982 ) W ;
    - too_close BUFx2_ASAP7_75t_L + PLACED ( 18800 80000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 10000 ) N ;
    - scan_flop SDFHx1_ASAP7_75t_L + PLACED ( 70000 10000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 50000 0 ) N ;
    - lk_valid + NET lk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 60000 115020 ) S ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -9 0 ) ( 9 36 )
        + PLACED ( 70000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 80000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 90000 0 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop SI ) + USE SIGNAL ;
    - scan_loop ( scan_flop QN ) ( plain_flop D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
