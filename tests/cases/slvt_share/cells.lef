VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.05 0.12 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.05 0.12 0.2 ;
    END
  END Y
END BUFx2_ASAP7_75t_R

MACRO TIEHIx1_ASAP7_75t_R
  CLASS CORE TIEHIGH ;
  SIZE 0.216 BY 0.27 ;
  PIN H
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.05 0.12 0.2 ;
    END
  END H
END TIEHIx1_ASAP7_75t_R

MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
END FILLER_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.05 0.12 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.05 0.12 0.2 ;
    END
  END Y
END BUFx2_ASAP7_75t_SL

MACRO TIEHIx1_ASAP7_75t_SL
  CLASS CORE TIEHIGH ;
  SIZE 0.216 BY 0.27 ;
  PIN H
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.05 0.12 0.2 ;
    END
  END H
END TIEHIx1_ASAP7_75t_SL

MACRO FILLER_ASAP7_75t_SL
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
END FILLER_ASAP7_75t_SL

MACRO TAPCELL_ASAP7_75t_SL
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_SL

MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 20.0 BY 10.0 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.05 0.12 0.2 ;
    END
  END clk
END fakeregfile_128x64

END LIBRARY
