VERSION 5.8 ;
MACRO ksf_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 84 BY 130 ;
END ksf_bank
END LIBRARY
