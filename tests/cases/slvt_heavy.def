VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - u_fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_fast_1 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_fast_2 INVx1_ASAP7_75t_SL
      + PLACED ( 3000 0 ) N ;
    - u_fast_3 AO21x1_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - u_slow_0 BUFx2_ASAP7_75t_L + PLACED ( 1000 270 ) FS ;
    - u_slow_1 NAND2x1_ASAP7_75t_L + PLACED ( 2000 270 ) FS ;
    - u_slow_2 INVx1_ASAP7_75t_L + PLACED ( 3000 270 ) FS ;
    - u_slow_3 SDFHx1_ASAP7_75t_L + PLACED ( 4000 270 ) FS ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 6000 270 ) FS ;
END COMPONENTS
END DESIGN
