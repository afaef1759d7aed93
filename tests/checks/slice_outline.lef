# the slice's outline alone, at the size of its abstract
VERSION 5.8 ;
MACRO oitc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 139.32 BY 119.88 ;
END oitc_slice
END LIBRARY
