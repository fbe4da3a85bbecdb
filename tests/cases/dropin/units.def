VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_slice ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 370 BY 1 STEP 54 0 ;
TRACKS X 0 DO 370 STEP 54 LAYER M1 ;
TRACKS Y 0 DO 370 STEP 27 LAYER M1 ;
VIAS 1 ;
    - via5_6_216_288_1_4_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 9 0 0 0  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 7 ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9504 0 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9612 0 ) N ;
    - u_ctl._12_ NAND2xp5_ASAP7_75t_R + PLACED ( 9018 270 ) FS ;
    - u_ctl.count_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 8010 0 ) N ;
    - u_ctl.count_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 8010 270 ) FS ;
    - u_word_b0.u_macro fakeregfile_16x8 + FIXED ( 1026 2160 ) FN ;
    - u_word_b1.u_macro fakeregfile_16x8 + FIXED ( 11016 2160 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -10000 -144 ) ( 10000 144 )
        + FIXED ( 10000 3084 ) N
      + PORT
        + LAYER M6 ( -10000 -144 ) ( 10000 144 )
        + FIXED ( 10000 8484 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -10000 -144 ) ( 10000 144 )
        + FIXED ( 10000 5784 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5004 ) N ;
    - din[0] + NET din[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3000 ) N ;
    - din[1] + NET din[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3288 ) N ;
    - dout[0] + NET dout[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 3000 ) N ;
    - dout[1] + NET dout[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 3288 ) N ;
    - reset + NET reset + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5292 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6012 9958 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7020 9958 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 3084 ) ( 20000 3084 )
      NEW M6 288 + SHAPE STRIPE ( 0 8484 ) ( 20000 8484 )
      NEW M5 216 + SHAPE STRIPE ( 5940 258 ) ( 5940 9742 )
      NEW M5 216 + SHAPE STRIPE ( 15940 258 ) ( 15940 9742 )
      NEW M5 0 + SHAPE STRIPE ( 5940 3084 ) via5_6_216_288_1_4_58_322
      NEW M5 0 + SHAPE STRIPE ( 15940 3084 ) via5_6_216_288_1_4_58_322
      NEW M5 0 + SHAPE STRIPE ( 5940 8484 ) via5_6_216_288_1_4_58_322
      NEW M5 0 + SHAPE STRIPE ( 15940 8484 ) via5_6_216_288_1_4_58_322
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 20000 540 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 5784 ) ( 20000 5784 )
      NEW M5 216 + SHAPE STRIPE ( 6940 258 ) ( 6940 9742 )
      NEW M5 216 + SHAPE STRIPE ( 16940 258 ) ( 16940 9742 )
      NEW M5 0 + SHAPE STRIPE ( 6940 5784 ) via5_6_216_288_1_4_58_322
      NEW M5 0 + SHAPE STRIPE ( 16940 5784 ) via5_6_216_288_1_4_58_322
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 20000 270 ) ;
    - clk ( PIN clk ) ( u_ctl.count_reg_0 CLK ) ( u_ctl.count_reg_1 CLK ) + USE CLOCK
      + ROUTED M7 80 ( 42 5004 ) ( 8100 5004 ) ;
END SPECIALNETS
NETS 4 ;
    - din[0] ( PIN din[0] ) ( u_word_b0.u_macro din[0] ) + USE SIGNAL
      + ROUTED M4 ( 0 3000 ) ( 1100 * )
      NEW M4 ( 1100 3000 ) VIA45 ;
    - din[1] ( PIN din[1] ) ( u_word_b0.u_macro din[1] ) + USE SIGNAL
      + ROUTED M4 ( 0 3288 ) ( 1100 * ) ;
    - dout[0] ( PIN dout[0] ) ( u_ctl._12_ Y ) + USE SIGNAL
      + ROUTED M2 ( 9045 405 ) ( 9200 * )
      NEW M3 ( 9200 405 ) ( * 3000 )
      NEW M4 ( 9200 3000 ) ( 20000 * ) ;
    - net1 ( u_ctl.count_reg_0 QN ) ( u_ctl._12_ A ) + USE SIGNAL
      + ROUTED M2 ( 8100 135 ) ( 9045 * ) ;
END NETS
FILLS 1 ;
    - LAYER M3 RECT ( 12000 500 ) ( 12500 900 ) ;
END FILLS
END DESIGN
