VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN im2col_top ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 511272 230040 ) ;

COMPONENTS 9 ;
    - u_slice0 im2col_slice + FIXED ( 11988 0 ) N ;
    - u_slice1 im2col_slice + FIXED ( 136296 0 ) N ;
    - u_bank0.u_ram fakeram_256x128 + FIXED ( 40000 130000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2000 0 ) N ;
    - u_bank_arbiter.grant_valid SDFHx1_ASAP7_75t_L + PLACED ( 250000 150000 ) N ;
    - u_read_crossbar.rd_rsp_valid SDFHx1_ASAP7_75t_L + PLACED ( 252000 125000 ) N ;
    - _20001_ NAND2xp5_ASAP7_75t_L + PLACED ( 254000 150000 ) N ;
    - _20002_ BUFx4_ASAP7_75t_L + PLACED ( 256000 150000 ) N ;
    - _20003_ BUFx4_ASAP7_75t_SL + PLACED ( 258000 150000 ) N ;
END COMPONENTS

END DESIGN
