VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_store.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 60000 20000 ) FS ;
    - u_logic.cell_1 sg13g2_inv_1 + PLACED ( 10560 11340 ) N ;
    - u_logic.cell_2 sg13g2_buf_1 + PLACED ( 20160 15120 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 0 ) ( 150 600 )
        + PLACED ( 15120 0 ) N ;
    - data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 200000 50400 ) W ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 1600 + SHAPE STRIPE ( 10080 40000 ) ( 190000 40000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 15120 ) ( 58080 15120 ) ;
END SPECIALNETS
END DESIGN
