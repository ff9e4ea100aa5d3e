VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 23 ;
    - cell_0 AND2x2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - cell_1 AND2x2_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - cell_2 AND2x2_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - cell_3 INVx1_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - cell_4 INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - cell_5 INVx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - cell_6 INVx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - cell_7 SDFHx1_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - cell_8 SDFHx1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - cell_9 BUFx4_ASAP7_75t_L + PLACED ( 4860 0 ) N ;
    - cell_10 BUFx4_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - cell_11 NAND2x1_ASAP7_75t_SL + PLACED ( 5940 0 ) N ;
    - cell_12 NAND2x1_ASAP7_75t_SL + PLACED ( 6480 0 ) N ;
    - cell_13 INVx2_ASAP7_75t_SL + PLACED ( 7020 0 ) N ;
    - cell_14 AO21x1_ASAP7_75t_SL + PLACED ( 7560 0 ) N ;
    - cell_15 TAPCELL_ASAP7_75t_L + PLACED ( 8100 0 ) N ;
    - cell_16 TAPCELL_ASAP7_75t_L + PLACED ( 8640 0 ) N ;
    - cell_17 TAPCELL_ASAP7_75t_L + PLACED ( 9180 0 ) N ;
    - cell_18 TAPCELL_ASAP7_75t_L + PLACED ( 9720 0 ) N ;
    - cell_19 FILLER_ASAP7_75t_L + PLACED ( 10260 0 ) N ;
    - cell_20 FILLER_ASAP7_75t_L + PLACED ( 10800 0 ) N ;
    - cell_21 DECAPx2_ASAP7_75t_L + PLACED ( 11340 0 ) N ;
    - u_macro fakeram7_64x256 + FIXED ( 40000 5000 ) N ;
END COMPONENTS
END DESIGN
