VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN im2col_slice ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 114318 115020 ) ;

COMPONENTS 14 ;
    - u_line.u_pair_a_low.u_ram fakeram_256x64 + FIXED ( 0 14000 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 20000 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 22000 0 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 23000 0 ) N ;
    - u_fetch.request_valid SDFHx1_ASAP7_75t_L + PLACED ( 30000 100000 ) N ;
    - u_fill.response_valid SDFHx1_ASAP7_75t_L + PLACED ( 32000 100000 ) N ;
    - u_window.load_done SDFHx1_ASAP7_75t_L + PLACED ( 34000 60000 ) N ;
    - u_format.entry_valid SDFHx1_ASAP7_75t_L + PLACED ( 36000 10000 ) N ;
    - _10001_ NAND2xp5_ASAP7_75t_L + PLACED ( 38000 60000 ) N ;
    - _10002_ NOR2xp33_ASAP7_75t_L + PLACED ( 40000 60000 ) N ;
    - _10003_ AO21x1_ASAP7_75t_L + PLACED ( 42000 60000 ) N ;
    - _10004_ INVx1_ASAP7_75t_L + PLACED ( 44000 60000 ) N ;
    - _10005_ BUFx4_ASAP7_75t_SL + PLACED ( 46000 60000 ) N ;
    - _10006_ NAND2x1_ASAP7_75t_SL + PLACED ( 48000 60000 ) N ;
END COMPONENTS

END DESIGN
