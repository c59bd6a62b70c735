VERSION 5.8 ;
DESIGN wires ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M1 ( 1000 2000 ) VIA12
      NEW M1 ( 3000 2000 ) VIA12 ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 3500 2000 ) ( 5000 * )
      NEW M3 ( 5000 2000 ) ( * 4000 )
      NEW M2 ( 5000 2000 ) VIA23 ;
    - c ( u3 Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M2 ( 6000 4000 ) ( 8000 * ) ;
END NETS
END DESIGN
