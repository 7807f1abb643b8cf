VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pauridia_spc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1900320 950160 ) ;
COMPONENTS 8 ;
    - u_la_l1.u_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 820020 ) N + HALO 10000 10000 10000 10000 ;
    - u_la_l5.u_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 496800 820020 ) FS + HALO 10000 10000 10000 10000 ;
    - u_lane0.u_sincos.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 973440 820020 ) N + HALO 10000 10000 10000 10000 ;
    - u_lane1.u_sincos.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1450080 820020 ) N + HALO 10000 10000 10000 10000 ;
    - u_pred.u_cand.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 11340 ) FS + HALO 10000 10000 10000 10000 ;
    - u_capt.u_buf.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1473600 11340 ) FS + HALO 10000 10000 10000 10000 ;
    - req_meta sg13g2_sdfrbp_1 + PLACED ( 800160 90720 ) N ;
    - ack_q sg13g2_sdfrbp_1 + PLACED ( 1000320 400680 ) N ;
END COMPONENTS
PINS 3 ;
    - l1_in_valid + NET l1_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1899960 600180 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 300300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1899960 300300 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( req_meta SCD ) + USE SIGNAL ;
    - req_q ( req_meta Q ) ( ack_q SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( ack_q Q ) + USE SIGNAL ;
END NETS
END DESIGN
