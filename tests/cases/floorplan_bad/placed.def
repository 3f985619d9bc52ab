# A layout that breaks the floorplan targets: short row, turned macro, pin on the wrong side, flop without scan, missing chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN isp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124320 84240 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_lane\[0\].u_lane_store.u_bank\[0\].u_sram.u_macro fakeram7_64x256 + FIRM ( 40000 30000 ) W ;
    - u_lane\[0\].u_lane_store.u_bank\[1\].u_sram.u_macro fakeram7_64x256 + FIRM ( 80000 30000 ) N ;
    - u_front.res_valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21000 42 ) N ;
END PINS
NETS 3 ;
    - res_valid ( PIN res_valid ) ( u_front.res_valid_q QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
