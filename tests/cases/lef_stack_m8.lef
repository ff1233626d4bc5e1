VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lef_stack_case
  FOREIGN lef_stack_case 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.992 0.084 5.016 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.144 0.084 6.168 ;
    END
  END data_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  3.392 1 3.936 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  5.952 1 6.496 9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M4 ;
     RECT  0 0 0.108 4.968 ;
     RECT  0 5.04 0.108 10 ;
     RECT  0.108 0 20 10 ;
    LAYER M7 ;
     RECT  0 0 3.32 10 ;
     RECT  4.008 0 5.88 10 ;
     RECT  6.568 0 20 10 ;
    LAYER M8 ;
     RECT  0 0 20 10 ;
  END
END lef_stack_case
END LIBRARY
