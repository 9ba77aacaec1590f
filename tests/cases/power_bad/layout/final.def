COMPONENTS 1 ;
    - u_table.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 0 0 ) N ;
END COMPONENTS
