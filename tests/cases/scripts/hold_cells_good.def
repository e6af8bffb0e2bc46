VERSION 5.8 ;
DESIGN hold_cells_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - hold2 BUFx4_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - holder_q SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
