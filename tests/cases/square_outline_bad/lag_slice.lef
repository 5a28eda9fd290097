VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO lag_slice
  CLASS BLOCK ;
  FOREIGN lag_slice 0 0 ;
  SIZE 64.044 BY 136.08 ;
END lag_slice
END LIBRARY
