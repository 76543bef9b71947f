# An abstract that carries the withdrawn shape under the released shapes' prefix
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fakeram7_256x64
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 8.36 BY 42.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
END fakeram7_256x64

END LIBRARY
