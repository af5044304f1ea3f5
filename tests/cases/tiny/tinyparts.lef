VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO TINYPIPE
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 21.6 BY 21.6 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 10.764 0.144 10.836 ;
    END
  END clk
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.364 0.144 5.436 ;
    END
  END din
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.456 16.164 21.6 16.236 ;
    END
  END dout
  OBS
    LAYER M1 ;
      RECT 0 0 21.6 21.6 ;
    LAYER M2 ;
      RECT 0 0 21.6 21.6 ;
    LAYER M3 ;
      RECT 0 0 21.6 21.6 ;
    LAYER M4 ;
      RECT 0.3 0 21.3 21.6 ;
    LAYER M5 ;
      RECT 0.3 0 21.3 21.6 ;
    LAYER M6 ;
      RECT 0.3 0 21.3 21.6 ;
    LAYER M7 ;
      RECT 0.3 0 21.3 21.6 ;
  END
END TINYPIPE

MACRO TINYCODER
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 21.6 BY 21.6 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 10.764 0.144 10.836 ;
    END
  END clk
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.364 0.144 5.436 ;
    END
  END din
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.456 16.164 21.6 16.236 ;
    END
  END dout
  OBS
    LAYER M1 ;
      RECT 0 0 21.6 21.6 ;
    LAYER M2 ;
      RECT 0 0 21.6 21.6 ;
    LAYER M3 ;
      RECT 0 0 21.6 21.6 ;
    LAYER M4 ;
      RECT 0.3 0 21.3 21.6 ;
    LAYER M5 ;
      RECT 0.3 0 21.3 21.6 ;
    LAYER M6 ;
      RECT 0.3 0 21.3 21.6 ;
    LAYER M7 ;
      RECT 0.3 0 21.3 21.6 ;
  END
END TINYCODER

END LIBRARY
