// Scan reset pin watch

module scan_reset_watch (
  input logic level
);

  // register with the testbench
  initial
    scan_shift_tb.count_reset_pin();

  // A reset or set pin that leaves 1 while the chains shift clears or sets its flop, so the chain
  // through it loses data.
  always @(level or scan_shift_tb.watching) begin
    if (scan_shift_tb.watching && level !== 1'b1)
      scan_shift_tb.reset_pin_fault($sformatf("%m"), level);
  end

endmodule
