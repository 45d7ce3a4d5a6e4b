VERSION 5.8 ;
DESIGN wire_ends ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 5 ;
    - short_end ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M1 ( 1000 2000 ) VIA12 VIA23 ( * 2277 ) VIA23 ( 1500 * ) ( 1497 * 0 ) ;
    - via_after ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M2 ( 3000 2277 ) ( 3500 * ) ( 3503 * 0 ) VIA12 ;
    - long_end ( e Y ) ( f A ) + USE SIGNAL
      + ROUTED M2 ( 5000 2277 ) ( 5500 * ) ( 5520 * 0 ) ;
    - nondefault ( g Y ) ( h A ) + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED M2 ( 7000 2277 ) ( 7500 * ) ( 7497 * 0 ) ;
    - patched ( i Y ) ( j A ) + USE SIGNAL
      + ROUTED M2 ( 9000 2277 ) ( 9500 * ) RECT ( -23 -9 0 9 ) ( 9497 * 0 ) ;
END NETS
END DESIGN
