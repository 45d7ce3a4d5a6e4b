# ------------------------------------------------------------------------------
# bad_floorplan.def : floorplan with one fault of each kind the check covers
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lcu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 28730 FS DO 333 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_cs_even.u_macro fakeregfile_64x64 + FIXED ( 1000 1000 ) N ;
    - u_cs_odd.u_macro fakeregfile_64x64 + FIXED ( 5000 1500 ) S ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 12000 1000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -800 -14000 ) ( 800 14000 )
        + FIXED ( 15000 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -14000 ) ( 800 14000 )
        + FIXED ( 17000 15000 ) N ;
    - lead_rb_data\[0\] + NET lead_rb_data\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 10016 ) N ;
    - trail_rb_data\[0\] + NET trail_rb_data\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 19900 10080 ) N ;
    - l2_st0_valid + NET l2_st0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 4012 29900 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -100 ) ( 16 100 )
        + FIXED ( 10016 29900 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 6000 0 ) ( 12000 30000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 9000 1000 ) ( 9000 29000 )
      NEW M6 0 + SHAPE STRIPE ( 9000 5000 ) VIA67 ;
END SPECIALNETS
END DESIGN
