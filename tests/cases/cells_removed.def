VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_removed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - u_flop sky130_fd_sc_hd__dfxtp_2 + PLACED ( 1000 2720 ) N ;
    - u_buffer sky130_fd_sc_hd__buf_16 + PLACED ( 9000 2720 ) N ;
    - u_tap sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 460 2720 ) N ;
    - u_fill sky130_fd_sc_hd__fill_2 + PLACED ( 9460 2720 ) N ;
    - u_oabb sky130_fd_sc_hd__o2bb2a_2 + PLACED ( 12000 2720 ) N ;
END COMPONENTS
END DESIGN
