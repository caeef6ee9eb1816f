VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO m7_reserved_track
  FOREIGN m7_reserved_track 0 0 ;
  CLASS BLOCK ;
  SIZE 1.92 BY 2 ;
  PIN on_track_9
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 0.576 1.9 0.608 2 ;
    END
  END on_track_9
  PIN clean_input
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.1 1.024 ;
    END
  END clean_input
  OBS
    LAYER M1 ;
      RECT 0 0 1.92 2 ;
    LAYER M2 ;
      RECT 0 0 1.92 2 ;
    LAYER M4 ;
      RECT 0 0 1.92 0.976 ;
      RECT 0.4 0.976 1.92 1.048 ;
      RECT 0 1.048 1.92 2 ;
    LAYER M5 ;
      RECT 0 0 1.92 2 ;
    LAYER M6 ;
      RECT 0 0 1.92 2 ;
    LAYER M7 ;
      RECT 0.064 0 0.256 2 ;
      RECT 0.256 0 0.352 2 ;
      RECT 0.448 0 0.544 2 ;
      RECT 0.64 0 0.736 2 ;
      RECT 1.024 0 1.12 2 ;
      RECT 1.216 0 1.312 2 ;
      RECT 1.408 0 1.504 2 ;
      RECT 1.6 0 1.696 2 ;
      RECT 1.792 0 1.92 2 ;
  END
END m7_reserved_track

END LIBRARY
