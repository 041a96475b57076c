VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ddu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN ddu_slice 0 0 ;
  SIZE 138.24 BY 138.24 ;
  SYMMETRY X Y ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 69.108 137.856 69.132 138.24 ;
    END
  END core_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.54 2.736 137.7 3.024 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.54 5.616 137.7 5.904 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.54 0.54 137.7 137.7 ;
    LAYER M2 ;
      RECT 0.54 0.54 137.7 137.7 ;
    LAYER M3 ;
      RECT 0.54 0.54 137.7 137.7 ;
    LAYER M4 ;
      RECT 0.54 0.54 137.7 137.7 ;
    LAYER M5 ;
      RECT 0.54 0.54 137.7 137.7 ;
  END
END ddu_slice

END LIBRARY
