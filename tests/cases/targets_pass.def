VERSION 5.8 ;
DESIGN targets_pass ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u_a INVx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_b INVx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_c NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_d DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 10000 0 ) N ;
END COMPONENTS
END DESIGN
