VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zrop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) N ;
    - u_nand NAND2xp33_ASAP7_75t_R + PLACED ( 1188 1080 ) FS ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 1404 1080 ) FS ;
    - u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 1566 1080 ) FS ;
    - u_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 1350 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 2268 1350 ) N ;
END COMPONENTS
END DESIGN
