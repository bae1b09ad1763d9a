VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 25000 44000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 420 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 42930 N DO 420 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - way0 fakeram_256x64 + FIXED ( 1080 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 19440 1080 ) FS ;
    - queue_0 SDFHx1_ASAP7_75t_L + PLACED ( 19980 1080 ) FS ;
    - queue_1 SDFHx1_ASAP7_75t_L + PLACED ( 19980 42930 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
