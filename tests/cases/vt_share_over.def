VERSION 5.8 ;
DESIGN vt_share_over ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
- u0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
- u2 INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
- u3 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
- ram0 fakeram7_256x32 + FIXED ( 10000 0 ) N ;
END COMPONENTS
END DESIGN
