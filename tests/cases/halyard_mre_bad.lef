VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO mre_pipe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 91.044 BY 48.06 ;
  PIN copy_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 48.816 47.976 48.84 48.06 ;
    END
  END copy_valid
  PIN push_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 73.008 0 73.032 0.084 ;
    END
  END push_valid
END mre_pipe

MACRO mre_count
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 143.1 BY 143.1 ;
  PIN free_ready[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 71.472 0.084 71.496 ;
    END
  END free_ready[0]
END mre_count

END LIBRARY
