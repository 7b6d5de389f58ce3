VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ulta_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2574240 1572480 ) ;
COMPONENTS 3 ;
    - u_phy rxphy_x4 + FIXED ( 936960 0 ) N ;
    - u_phy_if_capture sg13g2_dfrbpq_1 + PLACED ( 1142400 532980 ) N ;
    - halo_buffer sg13g2_buf_2 + PLACED ( 1650240 200340 ) N ;
END COMPONENTS
PINS 2 ;
    - rx_p[0] + NET rx_p[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -500 0 ) ( 500 1500 )
        + FIXED ( 1140000 0 ) N ;
    - sb_valid + NET sb_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -500 -1500 ) ( 500 0 )
        + FIXED ( 1300160 1572480 ) N ;
END PINS
NETS 3 ;
    - rx_p[0] ( PIN rx_p[0] ) ( u_phy rx_p[0] ) + USE SIGNAL ;
    - rxd_0 ( u_phy rxd[0] ) ( u_phy_if_capture D ) + USE SIGNAL
      + ROUTED Metal2 ( 1142880 449500 ) ( * 534000 ) ;
    - sb_valid ( PIN sb_valid ) ( halo_buffer X ) + USE SIGNAL
      + ROUTED Metal5 ( 1300160 200000 ) ( * 1572480 ) ;
END NETS
END DESIGN
