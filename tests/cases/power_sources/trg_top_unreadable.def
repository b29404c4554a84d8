# ============================================================================
# trg_top_unreadable.def: one met5 strap end lacks its y
# ============================================================================
# trg_top.def with the y of one strap end removed.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2817040 2116160 ) ;
VIAS 2 ;
    - via5_6_1600_3200_2_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 190 310 400  + ROWCOL 2 1  ;
    - via5_6_1740_3200_2_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 470 400 310 400  + ROWCOL 2 1  ;
END VIAS
COMPONENTS 1 ;
    - u_engine0 trg_engine + FIXED ( 1961900 19040 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VGND ( PIN VGND ) + USE GROUND
      + ROUTED met5 3200 + SHAPE STRIPE ( 1934260 525300 ) ( 2775860 525300 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 566440 ) ( 2811980 566440 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 498440 ) ( 2811980 498440 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 430440 ) ( 2811980 430440 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 362440 ) ( 2811980 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 294440 ) ( 2811980 294440 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 226440 ) ( 2811980 226440 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 158440 ) ( 2811980 158440 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 90440 ) ( 2811980 90440 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 22440 ) ( 2811980 22440 )
      NEW met4 0 + SHAPE STRIPE ( 2627420 498440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2627420 430440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2627420 362440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2627420 294440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2627420 226440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2627420 158440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2627420 90440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2507420 498440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2507420 430440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2507420 362440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2507420 294440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2507420 226440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2507420 158440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2507420 90440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2387420 498440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2387420 430440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2387420 362440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2387420 294440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2387420 226440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2387420 158440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2387420 90440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2267420 498440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2267420 430440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2267420 362440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2267420 294440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2267420 226440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2267420 158440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2267420 90440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2147420 498440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2147420 430440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2147420 362440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2147420 294440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2147420 226440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2147420 158440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2147420 90440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2027420 498440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2027420 430440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2027420 362440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2027420 294440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2027420 226440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2027420 158440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2027420 90440 ) via5_6_1600_3200_2_1_1600_1600 ;
    - VPWR ( PIN VPWR ) + USE POWER
      + ROUTED met5 3200 + SHAPE STRIPE ( 5060 532440 ) ( 2811980 532440 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 464440 ) ( 2811980 464440 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 396440 ) ( 2811980 396440 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 328440 ) ( 2811980 328440 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 260440 ) ( 2811980 260440 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 192440 ) ( 2811980 192440 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 124440 ) ( 2811980 124440 )
      NEW met5 3200 + SHAPE STRIPE ( 5060 56440 ) ( 2811980 56440 )
      NEW met4 0 + SHAPE STRIPE ( 2687420 464440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2687420 396440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2687420 328440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2687420 260440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2687420 192440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2687420 124440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2687420 56440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2567420 464440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2567420 396440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2567420 328440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2567420 260440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2567420 192440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2567420 124440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2567420 56440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2447420 464440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2447420 396440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2447420 328440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2447420 260440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2447420 192440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2447420 124440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2447420 56440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2327420 464440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2327420 396440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2327420 328440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2327420 260440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2327420 192440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2327420 124440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2327420 56440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2207420 464440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2207420 396440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2207420 328440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2207420 260440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2207420 192440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2207420 124440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2207420 56440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2087420 464440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2087420 396440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2087420 328440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2087420 260440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2087420 192440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2087420 124440 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 2087420 56440 ) via5_6_1600_3200_2_1_1600_1600 ;
END SPECIALNETS
END DESIGN
