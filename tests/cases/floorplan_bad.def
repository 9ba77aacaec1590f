VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN guapore_qec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1500000 ) ;
ROW ROW_0 unithd 5060 5440 N DO 4300 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5060 8160 FS DO 4300 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5060 10880 N DO 4300 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5060 1489680 FS DO 4300 BY 1 STEP 460 0 ;
COMPONENTS 18 ;
    - u_fb0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 100000 80000 ) W ;
    - u_fb1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 600000 80000 ) N ;
    - u_fb2.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1100000 80000 ) W ;
    - u_fb3.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1500000 80000 ) FW ;
    - u_sum_phase.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 600000 1000000 ) S ;
    - u_sum_gain.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1300000 1000000 ) N ;
    - u_table.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 100000 900000 ) N ;
    - u_sync.stage0_q sky130_fd_sc_hd__dfrtp_1 + PLACED ( 95000 100000 ) N ;
    - u_fifo.mem_q sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 300000 10880 ) N ;
    - u_framer.word_q sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 320000 10880 ) N ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + FIXED ( 402300 5440 ) N ;
    - spare_0_nand2_2 sky130_fd_sc_hd__nand2_2 + FIXED ( 400000 5440 ) N ;
    - spare_0_nor2_2 sky130_fd_sc_hd__nor2_2 + FIXED ( 404140 5440 ) N ;
    - spare_0_mux2_2 sky130_fd_sc_hd__mux2_2 + FIXED ( 400000 8160 ) FS ;
    - spare_0_inv_2 sky130_fd_sc_hd__inv_2 + FIXED ( 404140 8160 ) FS ;
    - spare_0_buf_2 sky130_fd_sc_hd__buf_2 + FIXED ( 405980 8160 ) FS ;
    - spare_0_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + FIXED ( 400000 10880 ) N ;
    - spare_1_inv_2 sky130_fd_sc_hd__inv_2 + FIXED ( 1400000 5440 ) N ;
END COMPONENTS
PINS 4 ;
    - adc_i0[11] + NET adc_i0[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 300000 500 ) N ;
    - adc_i0[10] + NET adc_i0[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 200000 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -500 ) ( 800 500 )
        + FIXED ( 1999500 700000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 1999500 690000 ) N ;
END PINS
SPECIALNETS 1 ;
    - vccd1 ( * VPWR ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 5060 50000 ) ( 1994940 50000 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_fifo.mem_q SCD ) + USE SIGNAL ;
    - mem_q ( u_fifo.mem_q Q ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie LO ) ( spare_0_nand2_2 A ) ( spare_0_nand2_2 B ) ( spare_0_nor2_2 A ) ( spare_0_nor2_2 B )
      ( spare_0_mux2_2 A0 ) ( spare_0_mux2_2 A1 ) ( spare_0_inv_2 A ) ( spare_0_buf_2 A )
      ( spare_0_dfrtp_1 CLK ) ( spare_0_dfrtp_1 D ) ( spare_0_dfrtp_1 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
