VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pauridia_spc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 10 ;
    - u_cell0 sg13g2_a22oi_1 + PLACED ( 10080 11340 ) N ;
    - u_cell1 sg13g2_a221oi_1 + PLACED ( 13440 11340 ) N ;
    - u_cell2 sg13g2_nand2_1 + PLACED ( 18240 11340 ) N ;
    - u_cell3 sg13g2_inv_1 + PLACED ( 20160 11340 ) N ;
    - u_cell4 sg13g2_nor2_1 + PLACED ( 21600 11340 ) N ;
    - u_cell5 sg13g2_buf_1 + PLACED ( 23520 11340 ) N ;
    - u_cell6 sg13g2_dlygate4sd3_1 + PLACED ( 25440 11340 ) N ;
    - u_hold0 sg13g2_dlygate4sd1_1 + PLACED ( 10080 15120 ) FS ;
    - FILLER_0 sg13g2_fill_2 + PLACED ( 13440 15120 ) FS ;
    - FILLER_1 sg13g2_fill_8 + PLACED ( 15360 15120 ) FS ;
END COMPONENTS
END DESIGN
