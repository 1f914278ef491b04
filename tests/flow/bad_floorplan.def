VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tulear_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2344000 2344000 ) ;
ROW ROW_0 CoreSite 355200 355320 N DO 3402 BY 1 STEP 480 0 ;
ROW ROW_431 CoreSite 355200 1984500 FS DO 3402 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_core.u_chstate.u_sram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 355200 355320 ) FS ;
    - u_core.u_coef.u_sram RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 791840 1869500 ) N ;
    - u_core.u_dline.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 355200 1869500 ) N ;
    - u_core.u_fftbuf.u_sram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1048640 1923920 ) N ;
    - u_core.u_fstore0.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1571520 970840 ) FS ;
    - u_core.u_fstore1.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1571520 1229620 ) N ;
    - u_core.u_fstore2.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1571520 1368400 ) FS ;
    - u_core.u_fstore3.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1571520 1627180 ) N ;
    - u_core.u_hist_hi.u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1300000 700000 ) W ;
    - u_core.u_hist_lo.u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1203680 355320 ) FS ;
END COMPONENTS
END DESIGN
