VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marengo_tjd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2130240 1353240 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 4354 BY 1 STEP 480 0 ;
ROW ROW_345 CoreSite 20160 1326780 FS DO 4354 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_bb0.g_macro.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20160 1047060 ) FS ;
    - u_bb1.g_macro.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 864480 1047060 ) N ;
    - u_fwd_hi.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 864480 908280 ) FS ;
    - u_dec0_win0.g_macro.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 20160 22680 ) N ;
    - u_passthrough.stage1\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 30240 1031940 ) N ;
    - u_passthrough.stage2\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1420800 1300320 ) N ;
END COMPONENTS
PINS 3 ;
    - fe_bus_in[0] + NET fe_bus_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2129880 1279740 ) N ;
    - fe_bus_out[0] + NET fe_bus_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2129880 1279740 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1990080 360 ) N ;
END PINS
END DESIGN
