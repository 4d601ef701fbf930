# Channel floorplan with its rows and SRAMs but no standard cells, so its utilization is far below the 52% target. The final-layout check must refuse it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bhs_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1107360 929880 ) ;
ROW ROW_0 CoreSite 4320 3780 N DO 2289 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 4320 922320 FS DO 2289 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_bank0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 483840 71820 ) W ;
    - u_bank1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 700800 71820 ) E ;
    - u_state_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 6240 71820 ) W ;
END COMPONENTS
END DESIGN
