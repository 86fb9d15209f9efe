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
    - u_llr_det1.g_macro.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 2700000 400000 ) FS ;
    - u_sequencer.state_reg sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) N ;
    - u_sequencer.next_gate sg13g2_nand2_1 + PLACED ( 30240 11340 ) N ;
    - rebuffer1 sg13g2_buf_1 + PLACED ( 40320 15120 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 50400 15120 ) FS ;
END COMPONENTS
PINS 1 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 13000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 60000 11340 ) ( 80000 18900 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 1600 + SHAPE STRIPE ( 10080 30000 ) ( 90000 30000 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_en ( PIN scan_en ) ( rebuffer1 A ) ;
    - net1 ( rebuffer1 X ) ( u_sequencer.state_reg SCE ) ;
    - net2 ( u_sequencer.state_reg Q ) ( hold2 A ) ;
    - net3 ( hold2 X ) ( u_sequencer.next_gate A ) ;
END NETS
END DESIGN
