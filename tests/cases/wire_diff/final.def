VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCES MICRONS 1000 ;
NETS 5 ;
    - kept ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M1 ( 100 200 ) VIA12 ( 300 * )
      NEW M2 ( 300 200 ) ( 500 * )
      NEW M2 ( 100 200 ) RECT ( -23 -9 0 9 ) ;
    - lost_patch ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M2 ( 300 100 ) VIA23 ( * 400 ) ;
    - moved ( e Y ) ( f A ) + USE SIGNAL
      + ROUTED M2 ( 100 648 ) ( 900 * ) ;
    - changed ( g Y ) ( h A ) ( i A ) + USE SIGNAL
      + ROUTED M2 ( 100 800 ) ( 950 * ) ;
    - added ( i Y ) ( j A ) + USE SIGNAL
      + ROUTED M2 ( 100 900 ) ( 300 * ) ;
END NETS
END DESIGN
