VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pauridia_spc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 13 ;
    - u_cell0 sg13g2_nand2_1 + PLACED ( 10080 11340 ) N ;
    - u_cell1 sg13g2_inv_1 + PLACED ( 12000 11340 ) N ;
    - u_cell2 sg13g2_nor2_1 + PLACED ( 13440 11340 ) N ;
    - u_cell3 sg13g2_buf_1 + PLACED ( 15360 15120 ) FS ;
    - u_cell4 sg13g2_a21oi_2 + PLACED ( 17280 11340 ) N ;
    - u_cell5 sg13g2_o21ai_1 + PLACED ( 19680 11340 ) N ;
    - u_cell6 sg13g2_sdfrbp_1 + PLACED ( 10560 15120 ) FS ;
    - u_cell7 sg13g2_xor2_1 + PLACED ( 22080 11340 ) N ;
    - u_cell8 sg13g2_mux2_1 + PLACED ( 25920 11340 ) N ;
    - hold0 sg13g2_buf_1 + PLACED ( 30720 11340 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 34560 15120 ) FS ;
    - ANTENNA_0 sg13g2_antennanp + PLACED ( 34560 11340 ) N ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 35520 11340 ) N ;
END COMPONENTS
END DESIGN
