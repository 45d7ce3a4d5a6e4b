VERSION 5.8 ;
DESIGN wire_ends ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - virtual ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2277 ) ( 1500 * ) VIRTUAL ( 1600 2277 ) ;
END NETS
END DESIGN
