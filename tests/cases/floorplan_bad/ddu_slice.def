# Deliberately wrong slice floorplan for flow/check_floorplan.py (see README)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 138240 138240 ) ;
COMPONENTS 5 ;
    - u_bank_0 fakeram_256x128 + FIXED ( 12000 540 ) N ;
    - u_bank_1 fakeram_256x128 + FIXED ( 28720 540 ) N ;
    - u_bank_2 fakeram_256x128 + FIXED ( 81120 540 ) N ;
    - u_bank_3 fakeram_256x128 + FIXED ( 97840 540 ) N ;
    - u_logic BUFx2_ASAP7_75t_L + PLACED ( 60000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 -192 ) ( 24 0 )
      + PLACED ( 69120 138240 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -192 -24 ) ( 0 24 )
      + PLACED ( 138240 70000 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ;
    - in_valid ( PIN in_valid ) ;
END NETS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M6 288 + SHAPE STRIPE ( 540 2880 ) ( 137700 * )
    NEW M6 288 + SHAPE STRIPE ( 540 8640 ) ( 137700 * ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M6 288 + SHAPE STRIPE ( 540 69120 ) ( 137700 * ) ;
END SPECIALNETS
END DESIGN
