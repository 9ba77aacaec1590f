// Bad hand-off views case

module views_bad (
  input  logic       clk_ramp,
  input  logic       clk_ring,
  input  logic [1:0] ring_in_data,
  output logic [1:0] trim0,
  output logic       ring_out_valid,
  input  logic       scan_en
);

  assign trim0 = ring_in_data;
  assign ring_out_valid = scan_en;

endmodule
