VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 21 ;
    - u_cell0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_cell1 BUFx2_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_cell2 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_cell3 BUFx4_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u_cell4 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_cell5 BUFx2_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - u_cell6 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_cell7 BUFx2_ASAP7_75t_R + PLACED ( 5076 1080 ) N ;
    - u_cell8 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_cell9 BUFx2_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - u_cell10 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - u_cell11 BUFx2_ASAP7_75t_R + PLACED ( 1620 1350 ) N ;
    - u_cell12 BUFx2_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - u_cell13 BUFx2_ASAP7_75t_R + PLACED ( 2700 1350 ) N ;
    - u_cell14 BUFx2_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - u_cell15 BUFx2_ASAP7_75t_R + PLACED ( 3780 1350 ) N ;
    - u_cell16 BUFx2_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - u_cell17 BUFx2_ASAP7_75t_R + PLACED ( 4860 1350 ) N ;
    - u_cell18 BUFx2_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - u_cell19 BUFx2_ASAP7_75t_R + PLACED ( 5940 1350 ) N ;
    - eco_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 6480 6480 ) N ;
END COMPONENTS
END DESIGN
