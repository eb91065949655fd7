VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tnr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 220000 ) ;
ROW ROW_0 CoreSite 90000 10000 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 120000 200000 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_ref0 tnr_ref + FIXED ( 0 130000 ) N ;
    - u_ref1 tnr_ref + FIXED ( 200000 130000 ) N ;
    - u_ref2 tnr_ref + FIXED ( 0 0 ) FS ;
    - u_ref3 tnr_ref + FIXED ( 200000 0 ) S ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 150000 219640 ) N ;
    - vec_valid + NET vec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 140000 219640 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -5000 ) ( 1000 5000 )
        + FIXED ( 1000 50000 ) N ;
END PINS
END DESIGN
