VERSION 5.8 ;
DESIGN guapore_qec ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_clock_reset.region_q\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1099360 677280 ) N ;
    - u_framer.accept_q$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1200000 700000 ) N ;
END COMPONENTS
END DESIGN
