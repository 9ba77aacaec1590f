// Two-stage synchronizer

module qec_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage0_q;
  logic [WIDTH-1:0] stage1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_q <= RESET_VALUE;
      stage1_q <= RESET_VALUE;
    end else begin
      stage0_q <= d;
      stage1_q <= stage0_q;
    end
  end

  assign q = stage1_q;

endmodule
