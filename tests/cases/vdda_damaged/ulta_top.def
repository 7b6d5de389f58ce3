VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ulta_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2574240 1572480 ) ;
COMPONENTS 1 ;
    - u_phy rxphy_x4 + FIXED ( 936960 0 ) N ;
END COMPONENTS
PINS 1 ;
    - VDDA + NET VDDA + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 0 ) ( 1000 170000 )
        + FIXED ( 1286960 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDDA ( u_phy VDDA ) ( PIN VDDA ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 1286960 0 ) ( 1286960 170000 ) ;
END SPECIALNETS
END DESIGN
