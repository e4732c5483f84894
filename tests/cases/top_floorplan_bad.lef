VERSION 5.8 ;
MACRO sfw_bank
  CLASS BLOCK ;
  SIZE 140 BY 70 ;
END sfw_bank
MACRO fakeram7_64x256
  CLASS BLOCK ;
  SIZE 33.25 BY 46.8 ;
END fakeram7_64x256
MACRO fakeram7_128x64
  CLASS BLOCK ;
  SIZE 16.72 BY 21.6 ;
END fakeram7_128x64
END LIBRARY
