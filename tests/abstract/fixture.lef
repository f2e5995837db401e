VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fixture_block
  FOREIGN fixture_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20.0 BY 16.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  9.82 9.0 9.904 9.024 ;
    END
  END clk
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        POLYGON 3.0 15.916 3.024 15.916 3.024 15.94 3.048 15.94 3.048 16.0 3.0 16.0 ;
    END
  END data[0]
  PIN win_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 2.0 20.0 2.024 ;
    END
  END win_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  1.0 0.5 1.12 15.5 ;
        RECT  5.0 0.5 5.12 15.5 ;
        RECT  3.0 0.5 3.12 15.5 ;
        RECT  7.0 0.5 7.12 15.5 ;
        RECT  11.0 0.5 11.12 7.5 ;
        RECT  13.0 0.5 13.12 7.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  2.0 0.5 2.12 15.5 ;
        RECT  4.0 0.5 4.12 15.5 ;
        RECT  6.0 0.5 6.12 15.5 ;
    END
    PORT
      LAYER M1 ;
        RECT  0 -0.009 0.018 0.009 ;
        RECT  19.982 -0.009 20.0 0.009 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20.0 8.0 ;
     RECT  0 8.0 10.0 16.0 ;
    LAYER M4 ;
     POLYGON 0 0 0 16.0 10.0 16.0 10.0 9.024 9.904 9.024 9.904 9.0 10.0 9.0 10.0 8.0 20.0 8.0 20.0 2.024 19.916 2.024 19.916 2.0 20.0 2.0 20.0 0 ;
    LAYER M5 ;
     RECT  0 0 20.0 8.0 ;
     RECT  0 7.0 10.0 16.0 ;
     RECT  3.0 15.916 3.048 16.0 ;
  END
END fixture_block
END LIBRARY
