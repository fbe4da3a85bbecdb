VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 31 ;
    - buf_sl_0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - buf_sl_1 BUFx2_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
    - buf_sl_2 BUFx2_ASAP7_75t_SL + PLACED ( 648 0 ) N ;
    - buf_r_0 BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - buf_r_1 BUFx2_ASAP7_75t_R + PLACED ( 324 270 ) N ;
    - buf_r_2 BUFx2_ASAP7_75t_R + PLACED ( 648 270 ) N ;
    - buf_r_3 BUFx2_ASAP7_75t_R + PLACED ( 972 270 ) N ;
    - buf_r_4 BUFx2_ASAP7_75t_R + PLACED ( 1296 270 ) N ;
    - buf_r_5 BUFx2_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
    - tie_0 TIEHIx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - FILLER_0 TAPCELL_ASAP7_75t_SL + SOURCE DIST + PLACED ( 0 810 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 108 810 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 216 810 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 324 810 ) N ;
    - FILLER_4 TAPCELL_ASAP7_75t_SL + SOURCE DIST + PLACED ( 432 810 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 540 810 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 648 810 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 756 810 ) N ;
    - FILLER_8 TAPCELL_ASAP7_75t_SL + SOURCE DIST + PLACED ( 864 810 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 972 810 ) N ;
    - FILLER_10 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1080 810 ) N ;
    - FILLER_11 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1188 810 ) N ;
    - FILLER_12 TAPCELL_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1296 810 ) N ;
    - FILLER_13 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1404 810 ) N ;
    - FILLER_14 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1512 810 ) N ;
    - FILLER_15 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1620 810 ) N ;
    - FILLER_16 TAPCELL_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1728 810 ) N ;
    - FILLER_17 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1836 810 ) N ;
    - FILLER_18 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1944 810 ) N ;
    - FILLER_19 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 2052 810 ) N ;
    - u_ram fakeregfile_128x64 + FIXED ( 0 2000 ) N ;
END COMPONENTS
END DESIGN
