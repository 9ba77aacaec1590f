// Release 1.3 spare-cell patch

// Inputs are nets of the 1.2 netlist. An output names the base pin that it drives: the D pin of
// a ring output register, or the input pin of the NAND that drives such a D pin.
//
// Bits 16 and 17: the D nets of out_data_q[16] and [17] come from weak NAND4 gates, so they keep
// their wiring. On a status read every input of those NANDs is 1, since the bits read 0 in
// release 1.2; the patch holds one input, the one that arrives through a buffer, at the crossing's
// settled state on a status read, so that the NAND's output reads the pending state.
// Bit 18: the D net's weak driver loads only a mux input, which selects the pending state on a
// status read, when the old D reads 0.
// Bits 1 and 0: set on an ID read, so that ID reads 0x51EC0103.
module qec_eco_patch (
  input  status_read,
  input  read_select,
  input  id_address,
  input  dsp_pending_n_part1,
  input  dsp_pending_n_part2,
  input  dsp_pending_n_part3,
  input  adc_pending_part1,
  input  adc_pending_part2,
  input  ramp_pending_part1,
  input  ramp_pending_part2,
  input  out_data_term16,
  input  out_data_term17,
  input  out_data_d0,
  input  out_data_d1,
  input  out_data_d18,
  output out_data_term16_gated,
  output out_data_term17_gated,
  output out_data_next0,
  output out_data_next1,
  output out_data_next18
);

  wire status_read_buffered;
  wire out_data_term16_held_n;
  wire out_data_term17_buffered;
  wire dsp_parts_half_n;
  wire dsp_part3_n;
  wire dsp_settled;
  wire dsp_pending;
  wire dsp_read_pending_n;
  wire adc_settled;
  wire ramp_settled;
  wire ramp_pending;
  wire id_read_n;

  // Buffer the status read for the gates of bits 18 to 16, and bit 17's term for its distant mux
  sky130_fd_sc_hd__buf_2 u_status_read_buffer (.A(status_read), .X(status_read_buffered));
  sky130_fd_sc_hd__buf_2 u_out_data_term17_buffer (.A(out_data_term17), .X(out_data_term17_buffered));

  // dsp crossing: settled when all three parts are 1; read pending (low) on a status read while not settled
  sky130_fd_sc_hd__nand2_2 u_dsp_parts_half_n (.A(dsp_pending_n_part1), .B(dsp_pending_n_part2), .Y(dsp_parts_half_n));
  sky130_fd_sc_hd__inv_2 u_dsp_part3_n (.A(dsp_pending_n_part3), .Y(dsp_part3_n));
  sky130_fd_sc_hd__nor2_2 u_dsp_settled (.A(dsp_parts_half_n), .B(dsp_part3_n), .Y(dsp_settled));
  sky130_fd_sc_hd__inv_2 u_dsp_pending (.A(dsp_settled), .Y(dsp_pending));
  sky130_fd_sc_hd__nand2_2 u_dsp_read_pending_n (.A(status_read_buffered), .B(dsp_pending), .Y(dsp_read_pending_n));

  // adc crossing: settled when neither part is 1
  sky130_fd_sc_hd__nor2_2 u_adc_settled (.A(adc_pending_part1), .B(adc_pending_part2), .Y(adc_settled));

  // ramp crossing: pending when either part is 1
  sky130_fd_sc_hd__nor2_2 u_ramp_settled (.A(ramp_pending_part1), .B(ramp_pending_part2), .Y(ramp_settled));
  sky130_fd_sc_hd__inv_2 u_ramp_pending (.A(ramp_settled), .Y(ramp_pending));

  // STATUS[16]: the NAND input is held at 0 on a status read while the dsp crossing is pending,
  // by a NAND2 and an inverter
  sky130_fd_sc_hd__nand2_2 u_out_data_term16_held_n (.A(out_data_term16), .B(dsp_read_pending_n), .Y(out_data_term16_held_n));
  sky130_fd_sc_hd__inv_2 u_out_data_term16_gated (.A(out_data_term16_held_n), .Y(out_data_term16_gated));

  // STATUS[17]: the NAND input takes the settled state on a status read
  sky130_fd_sc_hd__mux2_2 u_out_data_term17_gated (.A0(out_data_term17_buffered), .A1(adc_settled), .S(status_read_buffered), .X(out_data_term17_gated));

  // STATUS[18]: the register takes the pending state on a status read
  sky130_fd_sc_hd__mux2_2 u_out_data_next18 (.A0(out_data_d18), .A1(ramp_pending), .S(status_read_buffered), .X(out_data_next18));

  // ID bits 1:0 set on an ID read
  sky130_fd_sc_hd__nand2_2 u_id_read_n (.A(read_select), .B(id_address), .Y(id_read_n));
  sky130_fd_sc_hd__mux2_2 u_out_data_next0 (.A0(1'b1), .A1(out_data_d0), .S(id_read_n), .X(out_data_next0));
  sky130_fd_sc_hd__mux2_2 u_out_data_next1 (.A0(1'b1), .A1(out_data_d1), .S(id_read_n), .X(out_data_next1));

endmodule
