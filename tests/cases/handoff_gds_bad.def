VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 3 ;
    - first INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - second INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - third BUFx2_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN
