# -----------------------------------------------------------------------------
# pins_bad_cell.lef : toy block abstract for the pin check
# -----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO toy_cell
  CLASS BLOCK ;
  FOREIGN toy_cell 0 0 ;
  SIZE 4.32 BY 2.16 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 0.2 0.1 0.224 ;
    END
  END clk
  PIN a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.4 0.1 0.424 ;
    END
  END a[0]
  PIN a[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.6 0.1 0.624 ;
    END
  END a[1]
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.8 0.1 0.824 ;
    END
  END b
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.22 0.2 4.32 0.224 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.0 0 1.2 2.16 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 2.0 0 2.2 2.16 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 4.32 2.16 ;
  END
END toy_cell

END LIBRARY
