VERSION 5.8 ;
MACRO tcc_slice
  CLASS BLOCK ;
  SIZE 98.064 BY 139.32 ;
END tcc_slice
END LIBRARY
