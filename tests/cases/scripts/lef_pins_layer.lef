VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO strip
  FOREIGN strip 0 0 ;
  CLASS BLOCK ;
  SIZE 20.0 BY 8.0 ;
  PIN east_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 2.0 20.0 2.024 ;
      LAYER M4 ;
        RECT  19.5 2.0 20.0 2.024 ;
    END
  END east_data[0]
  PIN east_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.93 2.176 20.0 2.208 ;
    END
  END east_data[1]
  PIN east_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.93 2.384 20.0 2.408 ;
    END
  END east_valid
  PIN west_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.0 0.084 2.024 ;
    END
  END west_data[0]
  PIN west_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.176 0.07 2.208 ;
      LAYER M6 ;
        RECT  0 2.176 1.2 2.208 ;
    END
  END west_data[1]
  PIN west_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.384 0.084 2.408 ;
    END
  END west_valid
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.0 7.916 10.024 8.0 ;
    END
  END dec_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0 6.0 20.0 7.0 ;
    END
  END VDD
  OBS
      LAYER M4 ;
        RECT  0.5 0.5 19.0 7.5 ;
  END
END strip

END LIBRARY
