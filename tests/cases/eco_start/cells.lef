VERSION 5.8 ;
MACRO GATE
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END GATE
MACRO FILLER
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END FILLER
END LIBRARY
