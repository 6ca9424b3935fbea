VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO romansh_vse
  FOREIGN romansh_vse 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 80 BY 60 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  40 0 40.14 0.49 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 20 0.8 20.3 ;
    END
  END in_data[0]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 24.04 0.8 24.34 ;
    END
  END in_data[1]
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  5 24.2 75 25.8 ;
    END
  END VPWR
  OBS
    LAYER met2 ;
     RECT  2 2 78 48 ;
    LAYER met3 ;
     RECT  0.5 21 18 30 ;
  END
END romansh_vse
END LIBRARY
