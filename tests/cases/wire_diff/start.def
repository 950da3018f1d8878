VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCES MICRONS 1000 ;
NETS 4 ;
    - kept ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 500 * )
      NEW M1 ( 100 200 ) VIA12
      NEW M2 ( 100 200 ) RECT ( -23 -9 0 9 ) ;
    - lost_patch ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M3 ( 300 100 ) ( * 400 )
      NEW M2 ( 300 100 ) VIA23
      NEW M2 ( 300 100 ) RECT ( -23 -9 0 9 ) ;
    - moved ( e Y ) ( f A ) + USE SIGNAL
      + ROUTED M2 ( 100 600 ) ( 900 * ) ;
    - changed ( g Y ) ( h A ) + USE SIGNAL
      + ROUTED M2 ( 100 800 ) ( 900 * ) ;
END NETS
END DESIGN
