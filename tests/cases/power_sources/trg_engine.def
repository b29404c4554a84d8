# ============================================================================
# trg_engine.def: partition excerpt, met4 supply straps
# ============================================================================
# Cut from the routed partition of run R4.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 750000 490000 ) ;
SPECIALNETS 2 ;
    - VGND ( PIN VGND ) + USE GROUND
      + ROUTED met4 1600 + SHAPE STRIPE ( 665520 5200 ) ( 665520 484400 )
      NEW met4 1600 + SHAPE STRIPE ( 545520 5200 ) ( 545520 484400 )
      NEW met4 1600 + SHAPE STRIPE ( 425520 5200 ) ( 425520 484400 )
      NEW met4 1600 + SHAPE STRIPE ( 305520 5200 ) ( 305520 484400 )
      NEW met4 1600 + SHAPE STRIPE ( 185520 5200 ) ( 185520 484400 )
      NEW met4 1600 + SHAPE STRIPE ( 65520 5200 ) ( 65520 484400 ) ;
    - VPWR ( PIN VPWR ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 725520 5200 ) ( 725520 484400 )
      NEW met4 1600 + SHAPE STRIPE ( 605520 5200 ) ( 605520 484400 )
      NEW met4 1600 + SHAPE STRIPE ( 485520 5200 ) ( 485520 484400 )
      NEW met4 1600 + SHAPE STRIPE ( 365520 5200 ) ( 365520 484400 )
      NEW met4 1600 + SHAPE STRIPE ( 245520 5200 ) ( 245520 484400 )
      NEW met4 1600 + SHAPE STRIPE ( 125520 5200 ) ( 125520 484400 ) ;
END SPECIALNETS
END DESIGN
