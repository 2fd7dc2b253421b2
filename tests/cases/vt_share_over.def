# Written by hand for scripts/check_vt_share.py: four cells, three of them SLVT
VERSION 5.8 ;
DESIGN vt_share_over ;
COMPONENTS 5 ;
    - a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - b INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - c NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - d INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - e TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
