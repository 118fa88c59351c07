VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19980 39960 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 148 STEP 54 270 ;
COMPONENTS 14 ;
    - u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 10000 270 ) FS ;
    - u_nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 10000 540 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 10000 810 ) FS ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - u_inv_2 INVx2_ASAP7_75t_SL + PLACED ( 12000 0 ) N ;
    - u_nor_0 NOR2x1_ASAP7_75t_SL + PLACED ( 12000 270 ) FS ;
    - u_buf_1 BUFx4_ASAP7_75t_SL
      + PLACED ( 12000 540 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 9000 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_SL + FIXED ( 9000 270 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 14000 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 14000 270 ) FS ;
    - decap_0 DECAPx1_ASAP7_75t_SL + PLACED ( 14000 540 ) N ;
END COMPONENTS
END DESIGN
