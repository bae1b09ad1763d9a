VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 590000 272700 ) ;
COMPONENTS 5 ;
    - u_prefill btb_prefill + FIXED ( 490002 6210 ) N ;
    - u_slice0 btb_slice + FIXED ( 6048 142560 ) FN ;
    - u_slice1 btb_slice + FIXED ( 250020 142560 ) N ;
    - u_slice2 btb_slice + FIXED ( 6048 18630 ) S ;
    - u_slice3 btb_slice + FIXED ( 250020 18630 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
