VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zrop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 213894 134460 ) ;
ROW ROW_0 asap7sc7p5t 50520 1080 N DO 2100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 50520 1350 FS DO 2100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_stripe0 fakeram_256x128 + FIRM ( 1080 49344 ) FN ;
    - u_stripe1 fakeram_256x128 + FIRM ( 32800 49344 ) FN ;
    - u_raw0 fakeram7_64x256 + FIRM ( 1080 1104 ) FN ;
    - u_stripe2 fakeram_256x128 + FIRM ( 164374 49344 ) FN ;
    - u_stripe3 fakeram_256x128 + FIRM ( 196094 49344 ) N ;
    - u_raw1 fakeram7_64x256 + FIRM ( 179564 1104 ) N ;
    - u_tag fakeram7_128x64 + FIRM ( 98587 111744 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 100008 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 106956 134460 ) S ;
    - l2_wr_valid + NET l2_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 100000 134460 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 90000 134460 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 91000 134460 ) S ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
