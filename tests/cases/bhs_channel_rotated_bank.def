# Channel floorplan with accumulator bank 1 turned R90 (DEF W), so that its pins face east, away from the middle column. The floorplan check must refuse it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bhs_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1107360 929880 ) ;
COMPONENTS 3 ;
    - u_bank0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 483840 71820 ) W ;
    - u_bank1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 700800 71820 ) W ;
    - u_state_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 6240 71820 ) W ;
END COMPONENTS
PINS 78 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1600 -461380 ) ( 1600 461380 )
        + LAYER TopMetal1 ( -51600 -461380 ) ( -48400 461380 )
        + LAYER TopMetal1 ( -101600 -461380 ) ( -98400 461380 )
        + LAYER TopMetal1 ( -151600 -461380 ) ( -148400 461380 )
        + LAYER TopMetal1 ( -201600 -461380 ) ( -198400 461380 )
        + LAYER TopMetal1 ( -251600 -461380 ) ( -248400 461380 )
        + LAYER TopMetal1 ( -301600 -461380 ) ( -298400 461380 )
        + LAYER TopMetal1 ( -351600 -461380 ) ( -348400 461380 )
        + LAYER TopMetal1 ( -401600 -461380 ) ( -398400 461380 )
        + LAYER TopMetal1 ( -451600 -461380 ) ( -448400 461380 )
        + LAYER TopMetal1 ( -501600 -461380 ) ( -498400 461380 )
        + LAYER TopMetal1 ( -551600 -461380 ) ( -548400 461380 )
        + LAYER TopMetal1 ( -601600 -461380 ) ( -598400 461380 )
        + LAYER TopMetal1 ( -651600 -461380 ) ( -648400 461380 )
        + LAYER TopMetal1 ( -701600 -461380 ) ( -698400 461380 )
        + LAYER TopMetal1 ( -751600 -461380 ) ( -748400 461380 )
        + LAYER TopMetal1 ( -801600 -461380 ) ( -798400 461380 )
        + LAYER TopMetal1 ( -851600 -461380 ) ( -848400 461380 )
        + LAYER TopMetal1 ( -901600 -461380 ) ( -898400 461380 )
        + LAYER TopMetal1 ( -951600 -461380 ) ( -948400 461380 )
        + LAYER TopMetal1 ( -1001600 -461380 ) ( -998400 461380 )
        + LAYER TopMetal1 ( -1051600 -461380 ) ( -1048400 461380 )
        + FIXED ( 1066820 464940 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1600 -461790 ) ( 1600 461790 )
        + LAYER TopMetal1 ( -51600 -461790 ) ( -48400 461790 )
        + LAYER TopMetal1 ( -101600 -461790 ) ( -98400 461790 )
        + LAYER TopMetal1 ( -151600 -461790 ) ( -148400 461790 )
        + LAYER TopMetal1 ( -201600 -461790 ) ( -198400 461790 )
        + LAYER TopMetal1 ( -251600 -461790 ) ( -248400 461790 )
        + LAYER TopMetal1 ( -301600 -461790 ) ( -298400 461790 )
        + LAYER TopMetal1 ( -351600 -461790 ) ( -348400 461790 )
        + LAYER TopMetal1 ( -401600 -461790 ) ( -398400 461790 )
        + LAYER TopMetal1 ( -451600 -461790 ) ( -448400 461790 )
        + LAYER TopMetal1 ( -501600 -461790 ) ( -498400 461790 )
        + LAYER TopMetal1 ( -551600 -461790 ) ( -548400 461790 )
        + LAYER TopMetal1 ( -601600 -461790 ) ( -598400 461790 )
        + LAYER TopMetal1 ( -651600 -461790 ) ( -648400 461790 )
        + LAYER TopMetal1 ( -701600 -461790 ) ( -698400 461790 )
        + LAYER TopMetal1 ( -751600 -461790 ) ( -748400 461790 )
        + LAYER TopMetal1 ( -801600 -461790 ) ( -798400 461790 )
        + LAYER TopMetal1 ( -851600 -461790 ) ( -848400 461790 )
        + LAYER TopMetal1 ( -901600 -461790 ) ( -898400 461790 )
        + LAYER TopMetal1 ( -951600 -461790 ) ( -948400 461790 )
        + LAYER TopMetal1 ( -1001600 -461790 ) ( -998400 461790 )
        + LAYER TopMetal1 ( -1051600 -461790 ) ( -1048400 461790 )
        + FIXED ( 1091820 464940 ) N ;
    - axis_tdata[0] + NET axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 279360 929520 ) N ;
    - axis_tdata[10] + NET axis_tdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 290880 929520 ) N ;
    - axis_tdata[11] + NET axis_tdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 282240 929520 ) N ;
    - axis_tdata[12] + NET axis_tdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 285120 929520 ) N ;
    - axis_tdata[13] + NET axis_tdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 291840 929520 ) N ;
    - axis_tdata[14] + NET axis_tdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 286080 929520 ) N ;
    - axis_tdata[15] + NET axis_tdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 294720 929520 ) N ;
    - axis_tdata[1] + NET axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 288960 929520 ) N ;
    - axis_tdata[2] + NET axis_tdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 280320 929520 ) N ;
    - axis_tdata[3] + NET axis_tdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 281280 929520 ) N ;
    - axis_tdata[4] + NET axis_tdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 293760 929520 ) N ;
    - axis_tdata[5] + NET axis_tdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 284160 929520 ) N ;
    - axis_tdata[6] + NET axis_tdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 295680 929520 ) N ;
    - axis_tdata[7] + NET axis_tdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 287040 929520 ) N ;
    - axis_tdata[8] + NET axis_tdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 289920 929520 ) N ;
    - axis_tdata[9] + NET axis_tdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 283200 929520 ) N ;
    - axis_tvalid + NET axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 292800 929520 ) N ;
    - ch_clk + NET ch_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 288000 929520 ) N ;
    - clk_en + NET clk_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 899520 360 ) N ;
    - hold + NET hold + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 890880 360 ) N ;
    - idle + NET idle + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 889920 360 ) N ;
    - msg_in_ack + NET msg_in_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 880320 360 ) N ;
    - msg_in_data[0] + NET msg_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 867840 360 ) N ;
    - msg_in_data[10] + NET msg_in_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 875520 360 ) N ;
    - msg_in_data[11] + NET msg_in_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 895680 360 ) N ;
    - msg_in_data[12] + NET msg_in_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 857280 360 ) N ;
    - msg_in_data[13] + NET msg_in_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 876480 360 ) N ;
    - msg_in_data[14] + NET msg_in_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 852480 360 ) N ;
    - msg_in_data[15] + NET msg_in_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 891840 360 ) N ;
    - msg_in_data[1] + NET msg_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 877440 360 ) N ;
    - msg_in_data[2] + NET msg_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 860160 360 ) N ;
    - msg_in_data[3] + NET msg_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 854400 360 ) N ;
    - msg_in_data[4] + NET msg_in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 892800 360 ) N ;
    - msg_in_data[5] + NET msg_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 893760 360 ) N ;
    - msg_in_data[6] + NET msg_in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 868800 360 ) N ;
    - msg_in_data[7] + NET msg_in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 879360 360 ) N ;
    - msg_in_data[8] + NET msg_in_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 853440 360 ) N ;
    - msg_in_data[9] + NET msg_in_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 861120 360 ) N ;
    - msg_in_req + NET msg_in_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 898560 360 ) N ;
    - msg_in_type[0] + NET msg_in_type[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 858240 360 ) N ;
    - msg_in_type[1] + NET msg_in_type[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 870720 360 ) N ;
    - msg_in_type[2] + NET msg_in_type[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 881280 360 ) N ;
    - msg_out_ack + NET msg_out_ack + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 855360 360 ) N ;
    - msg_out_data[0] + NET msg_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 896640 360 ) N ;
    - msg_out_data[10] + NET msg_out_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 882240 360 ) N ;
    - msg_out_data[11] + NET msg_out_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 864000 360 ) N ;
    - msg_out_data[12] + NET msg_out_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 872640 360 ) N ;
    - msg_out_data[13] + NET msg_out_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 883200 360 ) N ;
    - msg_out_data[14] + NET msg_out_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 851520 360 ) N ;
    - msg_out_data[15] + NET msg_out_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 863040 360 ) N ;
    - msg_out_data[1] + NET msg_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 884160 360 ) N ;
    - msg_out_data[2] + NET msg_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 866880 360 ) N ;
    - msg_out_data[3] + NET msg_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 874560 360 ) N ;
    - msg_out_data[4] + NET msg_out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 885120 360 ) N ;
    - msg_out_data[5] + NET msg_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 856320 360 ) N ;
    - msg_out_data[6] + NET msg_out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 865920 360 ) N ;
    - msg_out_data[7] + NET msg_out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 859200 360 ) N ;
    - msg_out_data[8] + NET msg_out_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 886080 360 ) N ;
    - msg_out_data[9] + NET msg_out_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 862080 360 ) N ;
    - msg_out_req + NET msg_out_req + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 888960 360 ) N ;
    - msg_out_type[0] + NET msg_out_type[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 848640 360 ) N ;
    - msg_out_type[1] + NET msg_out_type[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 887040 360 ) N ;
    - msg_out_type[2] + NET msg_out_type[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 894720 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 869760 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 878400 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900480 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 901440 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 902400 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 903360 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 888000 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 864960 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 871680 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 850560 360 ) N ;
    - sf_mark + NET sf_mark + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 897600 360 ) N ;
    - stop + NET stop + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 849600 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 873600 360 ) N ;
END PINS
END DESIGN
