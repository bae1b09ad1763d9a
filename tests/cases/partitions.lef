VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO btb_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 223.938 BY 113.4 ;
END btb_slice

MACRO btb_prefill
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 91.368 BY 260.28 ;
END btb_prefill

END LIBRARY
