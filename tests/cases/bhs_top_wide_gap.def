# Top floorplan with u_channel1 moved 20 um east, so that the gap between u_channel0 and u_channel1 is 40.16 um against at most 25 um. The final-layout check must refuse it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bhs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5107200 1016820 ) ;
COMPONENTS 6 ;
    - u_channel0 bhs_channel + FIXED ( 4320 60480 ) N ;
    - u_channel1 bhs_channel + FIXED ( 1151840 60480 ) N ;
    - u_channel2 bhs_channel + FIXED ( 2868000 60480 ) FN ;
    - u_channel3 bhs_channel + FIXED ( 3995040 60480 ) FN ;
    - u_merge.u_log.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2741280 60480 ) E ;
    - u_sequencer.u_table.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2251680 60480 ) W ;
END COMPONENTS
END DESIGN
