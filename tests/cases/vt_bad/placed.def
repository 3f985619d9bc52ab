# Four logic cells of which two are SLVT, over the 35% limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN isp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_b NAND2xp5_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
    - u_c INVx2_ASAP7_75t_SL + PLACED ( 5000 2160 ) N ;
    - u_d DFFHQNx1_ASAP7_75t_SL + PLACED ( 6000 2430 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
