VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 6000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 6000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 1990000 N DO 6000 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - u_bb0.g_macro.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20160 1300000 ) N ;
    - u_bb1.g_macro.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 864480 1300000 ) N ;
    - u_fwd_lo.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 600000 ) FS ;
    - u_fwd_hi.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 864480 600000 ) FS ;
    - u_dec1_win0.g_macro.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 20160 500000 ) N ;
    - u_dec1_win1.g_macro.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 864480 500000 ) N ;
    - u_dec0_win0.g_macro.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 20160 22680 ) FS ;
    - u_dec0_win1.g_macro.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 864480 22680 ) FS ;
    - u_llr_apr0.g_macro.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 2700000 1400000 ) N ;
    - u_llr_det0.g_macro.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 2700000 1100000 ) FS ;
    - u_llr_apr1.g_macro.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 2700000 700000 ) N ;
    - u_llr_det1.g_macro.u_macro 