VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - VIA45_wide + RECT M4 ( -35 -12 ) ( 35 12 ) + RECT M5 ( -12 -35 ) ( 12 35 ) + RECT V4 ( -12 -12 ) ( 12 12 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
 ;
END NONDEFAULTRULES
NETS 7 ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0_clk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M5 ( 1000 1000 ) ( * 9000 )
      NEW M4 ( 1000 9000 ) VIA45
      NEW M4 TAPER ( 1000 9000 ) ( 5000 * )
      NEW M4 ( 5000 9000 ) VIA45_wide ;
    - clknet_1_0_clk ( clkbuf_1_0_clk Y ) ( clkbuf_leaf_1_clk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M6 ( 2000 12000 ) ( 10000 * ) ;
    - clknet_leaf_1_clk ( clkbuf_leaf_1_clk Y ) ( flop_0 CLK ) + USE CLOCK
      + ROUTED M6 ( 3000 12064 0 ) ( 4000 * 0 ) ;
    - data_beside ( u_and_0 Y ) ( u_or_0 A )
      + ROUTED M5 ( 1048 2000 ) ( * 5000 )
      NEW M5 ( 1048 5000 ) RECT ( -12 0 12 60 ) ;
    - data_via ( u_and_1 Y ) ( u_or_1 A )
      + ROUTED M6 ( 1048 7000 ) ( 1500 * )
      NEW M5 ( 1048 7000 ) VIA56 ;
    - data_taper ( u_and_3 Y ) ( u_or_3 A )
      + ROUTED M4 ( 2000 9048 ) ( 3000 * ) ;
    - data_clear ( u_and_2 Y ) ( u_or_2 A )
      + ROUTED M5 ( 1096 2000 ) ( * 6000 )
      NEW M6 ( 2000 12128 ) ( 9000 * ) ;
END NETS
END DESIGN
