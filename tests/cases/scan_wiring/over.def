VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 6 ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 110000 10000 ) N ;
    - b1 BUFx2_ASAP7_75t_R + PLACED ( 105000 10000 ) N ;
    - g1 NAND2x1_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
    - l1 DLLx1_ASAP7_75t_R + PLACED ( 150000 10000 ) N ;
    - g2 AND2x2_ASAP7_75t_R + PLACED ( 152000 10000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30000 ) N ;
    - e + NET e + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 200000 ) N ;
    - q + NET n4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 200000 10000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 6000 10000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 8000 0 ) N ;
    - scan_out + NET so + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 155000 10000 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( f1 CLK ) ( f2 CLK ) ( l1 CLK ) + USE CLOCK
      + ROUTED M4 ( 5000 5000 ) ( 155000 * ) ;
    - d ( PIN d ) ( f1 D ) + USE SIGNAL
      + ROUTED M2 ( 0 30000 ) ( 10000 * ) VIA23
      NEW M3 ( 10000 30000 ) ( * 10000 )
      NEW M1 ( 10000 10000 ) VIA12 ;
    - e ( PIN e ) ( g1 B ) + USE SIGNAL
      + ROUTED M3 ( 60000 200000 ) ( * 10000 ) ;
    - n1 ( f1 QN ) ( g1 A ) ( b1 A ) + USE SIGNAL
      + ROUTED M2 ( 10000 10000 ) ( 60000 * )
      NEW M3 ( 60000 10000 ) ( * 12000 ) ;
    - n3 ( g1 Y ) ( f2 D ) + USE SIGNAL
      + ROUTED M2 ( 60000 10000 ) ( 110000 * ) ;
    - n4 ( f2 QN ) ( PIN q ) ( l1 D ) + USE SIGNAL
      + ROUTED M4 ( 110000 10000 ) ( 200000 * ) ;
    - scan_in ( PIN scan_in ) ( f1 SI ) + USE SIGNAL
      + ROUTED M2 ( 6000 10000 ) ( 10000 * ) ;
    - scan_en ( PIN scan_en ) ( f1 SE ) ( f2 SE ) ( g2 B ) + USE SIGNAL
      + ROUTED M3 ( 8000 0 ) ( * 8000 ) ;
    - n2 ( b1 Y ) ( f2 SI ) + USE SIGNAL
      + ROUTED M3 ( 107000 10000 ) ( * 40000 )
      NEW M2 ( 107000 40000 ) ( 110000 * )
      NEW M3 ( 110000 40000 ) ( * 10000 ) VIA23 ;
    - n5 ( l1 Q ) ( g2 A ) + USE SIGNAL
      + ROUTED M2 ( 150000 10000 ) ( 152000 * ) ;
    - so ( g2 Y ) ( PIN scan_out ) + USE SIGNAL
      + ROUTED M2 ( 154000 10000 ) ( 155000 * ) ;
END NETS
END DESIGN
