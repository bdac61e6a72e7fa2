VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN euporie_swa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 356352 239490 ) ;
ROW ROW_1_2 asap7sc7p5t 37044 2970 FS DO 259 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - clkbuf_0_clk BUFx16f_ASAP7_75t_L + PLACED ( 175014 117180 ) N ;
    - u_loader.in_valid_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40014 2970 ) FS ;
    - u_loader.coord_q[0]$_DFFE_PP_ SDFHx2_AS
