VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marengo_tjd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal2 WIDTH 400
      + LAYER Metal3 WIDTH 400
      + LAYER Metal4 WIDTH 400
      + LAYER Metal5 WIDTH 400
    ;
END NONDEFAULTRULES
COMPONENTS 7 ;
    - root sg13g2_buf_16 + PLACED ( 100000 10000 ) N ;
    - branch_a sg13g2_buf_8 + PLACED ( 100000 60000 ) N ;
    - branch_b sg13g2_buf_8 + PLACED ( 150000 60000 ) N ;
    - leaf sg13g2_buf_4 + PLACED ( 150000 100000 ) N ;
    - flop sg13g2_sdfrbpq_1 + PLACED ( 150000 120000 ) N ;
    - bus_root sg13g2_buf_8 + PLACED ( 20000 180000 ) N ;
    - bus_flop sg13g2_sdfrbpq_1 + PLACED ( 60000 180000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - fe_clk + NET fe_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 100320 420 ) ( * 10500 )
      NEW Metal4 TAPER ( 100320 10500 ) ( * 11340 ) ;
    - clknet_bad_layer ( root X ) ( branch_a A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 ( 100800 11340 ) ( 100800 60900 ) ;
    - clknet_bad_width ( branch_a X ) ( branch_b A ) + USE CLOCK
      + ROUTED Metal5 ( 101280 61320 ) ( 150480 * ) ;
    - clknet_leaf ( branch_b X ) ( leaf A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 150480 61320 ) ( * 100800 ) ;
    - clknet_flop ( leaf X ) ( flop CLK ) + USE CLOCK
      + ROUTED Metal2 ( 150960 101220 ) ( * 120960 ) ;
    - fe_clk ( PIN fe_clk ) ( bus_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal5 ( 420 180600 ) ( 20160 * ) ;
END NETS
END DESIGN
