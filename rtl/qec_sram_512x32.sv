// 512x32 SRAM wrapper

module qec_sram_512x32 #(
  parameter bit USE_PORT1 = 1'b1
) (
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        clk0,
  input  logic        rst0_n,
  input  logic        en0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        clk1,
  input  logic        rst1_n,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  localparam int ADDRESS_BITS = 9;

  logic                    select0_n_q;
  logic                    write0_n_q;
  logic [ADDRESS_BITS-1:0] address0_n_q;
  logic [31:0]             data0_q;
  logic [ADDRESS_BITS-1:0] address0_pin;
  logic [3:0]              mask0_pin;
  logic [31:0]             dout0;
  logic                    read0_q;
  logic                    capture0_valid_q;
  logic [31:0]             capture0_q;
  logic [31:0]             hold0_q;
  logic                    hold0_clock;
  logic                    clock0;
  logic                    select1_n;
  logic                    clock1;
  logic [ADDRESS_BITS-1:0] address1_pin;
  logic [31:0]             dout1;

  // Clear the select at an edge while in reset, never asynchronously, so the macro always samples a whole
  // access. The address register holds the complement for the pin driver.
  always_ff @(posedge clk0) begin
    select0_n_q  <= ~(en0 & rst0_n);
    write0_n_q   <= ~we0;
    address0_n_q <= ~addr0;
    data0_q      <= wdata0;
  end

  // The pin drivers meet the macro's 40 ps slew limit on address and mask pins, which a register alone
  // cannot. Synthesis must keep them.
  for (genvar index = 0; index < ADDRESS_BITS; index++) begin : g_address0_driver
    sky130_fd_sc_hd__clkinv_16 u_driver (
      .A (address0_n_q[index]),
      .Y (address0_pin[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_mask0_driver
    sky130_fd_sc_hd__clkinv_16 u_driver (
      .A (1'b0),
      .Y (mask0_pin[index])
    );
  end

  // capture port 0 read data with no logic ahead
  always_ff @(posedge clk0 or negedge rst0_n) begin
    if (!rst0_n) begin
      read0_q          <= 1'b0;
      capture0_valid_q <= 1'b0;
    end else begin
      read0_q          <= ~select0_n_q & write0_n_q;
      capture0_valid_q <= read0_q;
    end
  end

  always_ff @(posedge clk0)
    capture0_q <= dout0;

  // keep the last read
  qec_clock_gate u_hold0_gate (
    .clk         (clk0),
    .enable      (capture0_valid_q),
    .test_enable (scan_en),
    .gated_clk   (hold0_clock)
  );

  always_ff @(posedge hold0_clock)
    hold0_q <= capture0_q;

  assign rdata0 = capture0_valid_q ? capture0_q : hold0_q;

  // The macro charges its clock pin on every edge, selected or not, so each port's clock passes only
  // the edges at which the macro samples its select low. Scan mode closes it.
  qec_clock_gate u_clock0_gate (
    .clk         (clk0),
    .enable      (~select0_n_q & ~scan_mode),
    .test_enable (1'b0),
    .gated_clk   (clock0)
  );

  // drive and capture port 1, or tie it off
  if (USE_PORT1) begin : g_port1
    logic                    select1_n_q;
    logic [ADDRESS_BITS-1:0] address1_n_q;
    logic                    read1_q;
    logic                    capture1_valid_q;
    logic [31:0]             capture1_q;
    logic [31:0]             hold1_q;
    logic                    hold1_clock;

    always_ff @(posedge clk1) begin
      select1_n_q  <= ~(en1 & rst1_n);
      address1_n_q <= ~addr1;
    end

    for (genvar index = 0; index < ADDRESS_BITS; index++) begin : g_address1_driver
      sky130_fd_sc_hd__clkinv_16 u_driver (
        .A (address1_n_q[index]),
        .Y (address1_pin[index])
      );
    end

    always_ff @(posedge clk1 or negedge rst1_n) begin
      if (!rst1_n) begin
        read1_q          <= 1'b0;
        capture1_valid_q <= 1'b0;
      end else begin
        read1_q          <= ~select1_n_q;
        capture1_valid_q <= read1_q;
      end
    end

    always_ff @(posedge clk1)
      capture1_q <= dout1;

    qec_clock_gate u_hold1_gate (
      .clk         (clk1),
      .enable      (capture1_valid_q),
      .test_enable (scan_en),
      .gated_clk   (hold1_clock)
    );

    always_ff @(posedge hold1_clock)
      hold1_q <= capture1_q;

    qec_clock_gate u_clock1_gate (
      .clk         (clk1),
      .enable      (~select1_n_q & ~scan_mode),
      .test_enable (1'b0),
      .gated_clk   (clock1)
    );

    assign select1_n = select1_n_q;
    assign rdata1    = capture1_valid_q ? capture1_q : hold1_q;
  end else begin : g_port1_off
    assign select1_n    = 1'b1;
    assign clock1       = 1'b0;
    assign address1_pin = '0;
    assign rdata1       = '0;
  end

  // The select registers shift in scan mode, so scan_mode holds the macro deselected there.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clock0),
    .csb0   (select0_n_q | scan_mode),
    .web0   (write0_n_q),
    .wmask0 (mask0_pin),
    .addr0  (address0_pin),
    .din0   (data0_q),
    .dout0  (dout0),
    .clk1   (clock1),
    .csb1   (select1_n | scan_mode),
    .addr1  (address1_pin),
    .dout1  (dout1)
  );

endmodule
