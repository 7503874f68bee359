VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stack_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20000 ) ( 10000 20000 ) ( 10000 10000 ) ( 20000 10000 ) ( 20000 0 ) ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;
TRACKS X 12 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
VIAS 1 ;
    - VIA78_bad
      + RECT M7 ( -50 -50 ) ( 50 50 )
      + RECT V7 ( -20 -20 ) ( 20 20 )
      + RECT M8 ( -50 -50 ) ( 50 50 ) ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - bad_in + NET bad_net + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 0 5000 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 1600 + SHAPE STRIPE ( 2016 0 ) ( 2016 20000 )
      NEW M7 1600 + SHAPE STRIPE ( 5008 0 ) ( 5008 20000 )
      NEW M7 1600 + SHAPE STRIPE ( 8000 0 ) ( 8000 20000 )
      NEW M7 1600 + SHAPE STRIPE ( 14016 0 ) ( 14016 10000 )
      NEW M6 1600 + SHAPE STRIPE ( 0 2016 ) ( 20000 2016 )
      NEW M6 1600 + SHAPE STRIPE ( 0 5008 ) ( 20000 5008 )
      NEW M6 1600 + SHAPE STRIPE ( 0 15008 ) ( 10000 15008 ) + USE POWER ;
END SPECIALNETS
NETS 1 ;
    - bad_net ( PIN bad_in )
      + ROUTED M4 ( 0 5048 ) ( 3000 5048 )
      NEW M8 ( 3000 5048 ) ( 6000 5048 ) VIA78_bad ;
END NETS
END DESIGN
