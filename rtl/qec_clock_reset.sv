// Clock gating and reset distribution

module qec_clock_reset #(
  parameter int REGIONS = 4
) (
  input  logic       clk_dsp,
  input  logic       clk_adc,
  input  logic       clk_ramp,
  input  logic       clk_ring,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       soft_reset_dsp,
  input  logic       soft_reset_adc,
  input  logic       soft_reset_ramp,
  input  logic       dsp_clock_enable,
  output logic       clk_dsp_gated,
  output logic       rst_dsp_aon_n,
  output logic       rst_dsp_n,
  output logic [REGIONS-1:0] rst_dsp_region_n,
  output logic       rst_adc_n,
  output logic       rst_adc_por_n,
  output logic       rst_ramp_n,
  output logic       ramp_running,
  output logic       rst_ramp_por_n,
  output logic       rst_ring_n
);

  logic [REGIONS-1:0] region_q;
  logic               ring_q;

  // gate the clk_dsp root, open in scan mode
  qec_clock_gate u_dsp_gate (
    .clk         (clk_dsp),
    .enable      (dsp_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_dsp_gated)
  );

  // synchronize the clk_dsp resets
  qec_reset_sync u_dsp_reset (
    .clk          (clk_dsp),
    .rst_n        (rst_n),
    .soft_reset   (soft_reset_dsp),
    .scan_mode    (scan_mode),
    .domain_rst_n (rst_dsp_n),
    .domain_running (),
    .por_rst_n    (rst_dsp_aon_n)
  );

  // One register per floorplan region keeps each recovery path inside its region. Each has its own
  // scan bypass, because a shifted zero would otherwise clear the whole region. The registers are
  // equal, so every region leaves reset at the same edge.
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n)
      region_q <= '0;
    else
      region_q <= '1;
  end

  assign rst_dsp_region_n = scan_mode ? {REGIONS{rst_n}} : region_q;

  // synchronize the clk_adc resets
  qec_reset_sync u_adc_reset (
    .clk          (clk_adc),
    .rst_n        (rst_n),
    .soft_reset   (soft_reset_adc),
    .scan_mode    (scan_mode),
    .domain_rst_n (rst_adc_n),
    .domain_running (),
    .por_rst_n    (rst_adc_por_n)
  );

  // synchronize the clk_ramp resets
  qec_reset_sync u_ramp_reset (
    .clk          (clk_ramp),
    .rst_n        (rst_n),
    .soft_reset   (soft_reset_ramp),
    .scan_mode    (scan_mode),
    .domain_rst_n (rst_ramp_n),
    .domain_running (ramp_running),
    .por_rst_n    (rst_ramp_por_n)
  );

  // release clk_ring after rst_n only
  qec_sync u_ring_reset_sync (
    .clk   (clk_ring),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (ring_q)
  );

  assign rst_ring_n = scan_mode ? rst_n : ring_q;

endmodule
