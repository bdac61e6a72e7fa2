VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_mix_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - memory_0 fakeram7_64x256
      + FIXED ( 5000 5000 ) N ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - fast_1 NAND2x1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - fast_3 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 0 ) N ;
    - low_0 INVx1_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
    - low_1 AO21x1_ASAP7_75t_L + PLACED ( 1620 270 ) FS ;
    - low_2 XOR2x2_ASAP7_75t_L + PLACED ( 2700 270 ) FS ;
    - regular_0 INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - regular_1 OA22x2_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - regular_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
END COMPONENTS
END DESIGN
