VERSION 5.8 ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - hold1 sky130_fd_sc_hd__buf_2 + PLACED ( 0 0 ) N ;
    - hold2 sky130_fd_sc_hd__buf_2 + PLACED ( 2760 0 ) N ;
    - u_logic sky130_fd_sc_hd__nand2_2 + PLACED ( 5520 0 ) N ;
END COMPONENTS
END DESIGN
