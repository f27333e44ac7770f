VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

VIAS 1 ;
  - strap_via
    + RECT Metal4 ( -1000 -1000 ) ( 1000 1000 )
    + RECT Via4 ( -500 -500 ) ( -310 -310 )
    + RECT Via4 ( 310 -500 ) ( 500 -310 )
    + RECT Via4 ( -500 310 ) ( -310 500 )
    + RECT Via4 ( 310 310 ) ( 500 500 )
    + RECT Metal5 ( -1000 -1000 ) ( 1000 1000 ) ;
END VIAS

PINS 1 ;
  - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
    + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 99000 50000 ) N ;
END PINS

SPECIALNETS 1 ;
  - VDD ( PIN VDD )
    + ROUTED Metal4 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 100000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW Metal5 0 + SHAPE STRIPE ( 10000 50000 ) strap_via
    + USE POWER ;
END SPECIALNETS

END DESIGN
