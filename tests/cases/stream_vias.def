VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_vias ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 2 ;
    - a ( x A ) + USE SIGNAL
      + ROUTED M1 ( 100 100 ) VIA12 ( 200 * ) VIA23 ( * 300 ) VIA23 VIA12
      NEW M2 ( 100 100 ) VIA23 ( * 50 ) VIA23 ( 400 * ) VIA23 ( * 80 )
     VIA23 VIA12 ;
    - b ( y A ) + USE SIGNAL
      + ROUTED M2 ( 10 10 ) MASK 1 VIA12 DO 2 BY 1 STEP 100 0 ;
END NETS
END DESIGN
