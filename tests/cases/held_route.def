VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN held_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 2720 ) ( 100000 2720 ) ;
END SPECIALNETS
NETS 3 ;
    - a\[0\] ( u1 X ) ( u2 A ) + USE SIGNAL
      + ROUTED met2 ( 1000 2000 ) ( * 9000 )
      NEW met1 ( 1000 2000 0 ) ( 5000 * ) M1M2_PR ( 5000 7000 )
      NEW met1 ( 5000 7000 ) RECT ( -70 0 270 140 )
      NEW li1 ( 5000 7000 ) L1M1_PR_MR ;
    - b ( u2 X ) ( u3 A ) + USE CLOCK
      + ROUTED met3 ( 20000 3000 ) ( 40000 * ) M2M3_PR ;
    - c ( u3 X ) + USE SIGNAL ;
END NETS
END DESIGN
