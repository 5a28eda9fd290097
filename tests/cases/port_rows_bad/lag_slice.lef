VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO lag_slice
  CLASS BLOCK ;
  FOREIGN lag_slice 0 0 ;
  SIZE 92.232 BY 94.500 ;
END lag_slice
END LIBRARY
