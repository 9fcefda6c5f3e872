VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vcache_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 291.6 BY 162 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 291.5 80.988 291.6 81.012 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 20.988 0.1 21.012 ;
    END
  END scan_in[0]
END vcache_slice

END LIBRARY
