VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 23 ;
    - u_cell0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_cell1 BUFx2_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_cell2 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_cell3 BUFx2_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u_cell4 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_cell5 BUFx2_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - u_cell6 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_cell7 BUFx2_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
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
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 8100 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 8100 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 8100 ) N ;
END COMPONENTS
END DESIGN
