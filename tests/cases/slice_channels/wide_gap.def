VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 138024 300000 ) ;
COMPONENTS 5 ;
    - buf_0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slice_0 cna_slice + FIXED ( 5184 0 ) N ;
    - u_slice_1 cna_slice + FIXED ( 5184 64800 ) N ;
    - u_slice_2 cna_slice + FIXED ( 5184 131880 ) N ;
    - u_slice_3 cna_slice + FIXED ( 5184 196680 ) N ;
END COMPONENTS
END DESIGN
