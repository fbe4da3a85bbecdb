VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 6 ;
    - u_slice mini_block + FIXED ( 80000 20000 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 10000 100000 ) N ;
    - gi AND2x2_ASAP7_75t_R + PLACED ( 100000 50000 ) N ;
    - bi BUFx2_ASAP7_75t_R + PLACED ( 100000 150000 ) N ;
    - go AND2x2_ASAP7_75t_R + PLACED ( 120000 50000 ) N ;
    - bo BUFx2_ASAP7_75t_R + PLACED ( 120000 150000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 100000 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 110000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 200000 100000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 90000 200000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 200000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 120000 200000 ) N ;
    - fail + NET fail + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 200000 30000 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( f1 CLK ) ( u_slice clk ) + USE CLOCK
      + ROUTED M4 ( 0 100000 ) ( 80000 * ) ;
    - d ( PIN d ) ( f1 D ) + USE SIGNAL
      + ROUTED M4 ( 0 110000 ) ( 10000 * ) ;
    - f1_q ( f1 QN ) ( PIN q ) + USE SIGNAL
      + ROUTED M4 ( 10000 100000 ) ( 200000 * ) ;
    - scan_en ( PIN scan_en ) ( f1 SE ) ( u_slice scan_en ) ( gi B ) ( go B ) + USE SIGNAL
      + ROUTED M3 ( 90000 200000 ) ( * 40000 )
      NEW M4 ( 90000 50000 ) ( 120000 * ) ;
    - scan_in ( PIN scan_in ) ( bi A ) + USE SIGNAL
      + ROUTED M3 ( 100000 200000 ) ( * 150000 ) ;
    - feed_in ( bi Y ) ( gi A ) + USE SIGNAL
      + ROUTED M3 ( 100000 150000 ) ( * 50000 ) ;
    - feed_in_gated ( gi Y ) ( u_slice scan_in ) + USE SIGNAL
      + ROUTED M3 ( 100000 50000 ) ( * 40000 ) ;
    - feed_out ( u_slice scan_out ) ( go A ) + USE SIGNAL
      + ROUTED M3 ( 120000 40000 ) ( * 50000 ) ;
    - feed_out_gated ( go Y ) ( bo A ) + USE SIGNAL
      + ROUTED M3 ( 120000 50000 ) ( * 150000 ) ;
    - scan_out ( bo Y ) ( PIN scan_out ) + USE SIGNAL
      + ROUTED M3 ( 120000 150000 ) ( * 200000 ) ;
    - fail ( u_slice fail ) ( PIN fail ) + USE SIGNAL
      + ROUTED M4 ( 120000 30000 ) ( 200000 * ) ;
END NETS
END DESIGN
