VERSION 5.8 ;
DESIGN hpr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - tap0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1000 0 ) N ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_c BUFx2_ASAP7_75t_R
      + PLACED ( 4000 0 ) N ;
    - u_d INVx1_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
