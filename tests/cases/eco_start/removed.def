VERSION 5.8 ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 540 ) ;
COMPONENTS 4 ;
    - g1 GATE + PLACED ( 0 0 ) N ;
    - n1 GATE + PLACED ( 216 0 ) N ;
    - f5 FILLER + PLACED ( 432 0 ) N ;
    - x1 FILLER + PLACED ( 216 270 ) N ;
END COMPONENTS
END DESIGN
