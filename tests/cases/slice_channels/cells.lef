VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cna_slice
  CLASS BLOCK ;
  SIZE 120.528 BY 55.08 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.05 0.12 0.2 ;
    END
  END clk
END cna_slice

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

END LIBRARY
