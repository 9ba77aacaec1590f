// Domain reset synchronizer

module qec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic soft_reset,
  input  logic scan_mode,
  output logic domain_rst_n,
  output logic domain_running,
  output logic por_rst_n
);

  logic por_q;
  logic soft_q;
  logic domain_q;

  // release after rst_n
  qec_sync u_por_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (por_q)
  );

  // synchronize the soft reset request
  qec_sync u_soft_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (soft_reset),
    .q     (soft_q)
  );

  // The soft reset enters this chain as data, so the domain reset asserts right after a clock edge and
  // never between edges. rst_n still clears it asynchronously.
  qec_sync u_domain_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~soft_q),
    .q     (domain_q)
  );

  // Bypass in scan mode. Logic that reads the reset as data takes it ahead of the bypass, so that
  // synthesis keeps the bypass multiplexer whole at the root of the reset tree.
  assign por_rst_n      = scan_mode ? rst_n : por_q;
  assign domain_rst_n   = scan_mode ? rst_n : domain_q;
  assign domain_running = domain_q;

endmodule
