VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_spacing_reference ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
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
NETS 3 ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0_clk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M5 ( 1000 1000 ) ( * 9000 )
      NEW M4 ( 1000 9000 ) VIA45
      NEW M4 ( 1000 9000 ) ( 4000 * )
      NEW M4 TAPER ( 4000 9000 ) ( 5000 * ) ;
    - clknet_1_0_clk ( clkbuf_1_0_clk Y ) ( clkbuf_leaf_1_clk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M6 ( 2000 12000 ) ( 10000 * ) ;
    - data_clear ( u_and_2 Y ) ( u_or_2 A )
      + ROUTED M5 ( 1096 2000 ) ( * 6000 )
      NEW M6 ( 2000 12128 ) ( 9000 * ) ;
END NETS
END DESIGN
