VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO band_stand_in
  CLASS BLOCK ;
  SIZE 81.92 BY 40.96 ;
  OBS
    LAYER M1 ;
      RECT 0 0 81.92 40.96 ;
    LAYER M2 ;
      RECT 0 0 81.92 40.96 ;
    LAYER M3 ;
      RECT 0 0 81.92 40.96 ;
    LAYER M4 ;
      RECT 0 0 81.92 40.96 ;
    LAYER M5 ;
      RECT 0 0 81.92 40.96 ;
    LAYER M6 ;
      RECT 0 0 81.92 40.96 ;
    LAYER M7 ;
      RECT 0 0 10.144 40.96 ;
      RECT 20.608 0 40.864 40.96 ;
      RECT 51.328 0 71.584 40.96 ;
  END
END band_stand_in

END LIBRARY
