VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO views_small
  CLASS BLOCK ;
  SIZE 10.8 BY 5.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.4 5.33 5.424 5.4 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.44 0.084 1.464 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.88 0.084 2.904 ;
    END
  END data_in[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.0 0.5 3.6 4.9 ;
      LAYER M8 ;
        RECT  0.5 1.0 10.3 2.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  7.2 0.5 8.8 4.9 ;
      LAYER M8 ;
        RECT  0.5 3.2 10.3 4.4 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M2 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M3 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M4 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M5 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M6 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M7 ;
     RECT  0 0 10.8 5.4 ;
  END
END views_small
END LIBRARY
