VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_delay fakeregfile_128x64 + FIXED ( 5000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - est_out_valid + NET est_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 40008 59900 ) N ;
    - sym_in_valid + NET sym_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 10008 100 ) N ;
END PINS
NETS 2 ;
    - est_out_valid ( PIN est_out_valid ) ;
    - sym_in_valid ( PIN sym_in_valid ) ;
END NETS
END DESIGN
