VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - buf_sl_0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - buf_sl_1 BUFx2_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
    - buf_sl_2 BUFx2_ASAP7_75t_SL + PLACED ( 648 0 ) N ;
    - buf_sl_3 BUFx2_ASAP7_75t_SL + PLACED ( 972 0 ) N ;
    - buf_r_0 BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - buf_r_1 BUFx2_ASAP7_75t_R + PLACED ( 324 270 ) N ;
    - buf_r_2 BUFx2_ASAP7_75t_R + PLACED ( 648 270 ) N ;
    - buf_r_3 BUFx2_ASAP7_75t_R + PLACED ( 972 270 ) N ;
    - buf_r_4 BUFx2_ASAP7_75t_R + PLACED ( 1296 270 ) N ;
    - tie_0 TIEHIx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - u_ram fakeregfile_128x64 + FIXED ( 0 2000 ) N ;
END COMPONENTS
END DESIGN
