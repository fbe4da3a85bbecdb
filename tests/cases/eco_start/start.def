VERSION 5.8 ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 540 ) ;
COMPONENTS 7 ;
    - g1 GATE + PLACED ( 0 0 ) N ;
    - f1 FILLER + PLACED ( 216 0 ) N ;
    - f2 FILLER + PLACED ( 270 0 ) N ;
    - f3 FILLER + PLACED ( 324 0 ) N ;
    - f4 FILLER + PLACED ( 378 0 ) N ;
    - f5 FILLER + PLACED ( 432 0 ) N ;
    - g2 GATE + PLACED ( 0 270 ) FS ;
END COMPONENTS
END DESIGN
