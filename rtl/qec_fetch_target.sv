// Fetch window, domain side

module qec_fetch_target (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     por_n,
  input  qec_pkg::fetch_request_t  request_value,
  input  logic                     request_update,
  output logic                     read_request,
  output logic [11:0]              read_address,
  input  logic                     read_done,
  input  logic [31:0]              read_data,
  output qec_pkg::fetch_response_t response_value,
  output logic                     busy,
  input  logic                     scan_en
);

  qec_pkg::fetch_request_t waiting_q;
  logic                    waiting_valid_q;
  logic                    open_q;
  logic [3:0]              tag_q;
  logic                    issue;
  logic                    response_clock;

  // Tag 0 is the ring's value from before its first fetch, sent again after every reset; it asks for nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q       <= '0;
      waiting_valid_q <= 1'b0;
    end else if (request_update & (request_value.tag != 4'd0)) begin
      waiting_q       <= request_value;
      waiting_valid_q <= 1'b1;
    end else if (issue) begin
      waiting_valid_q <= 1'b0;
    end
  end

  assign issue = waiting_valid_q & ~open_q;

  // issue one read at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_address <= '0;
      tag_q        <= '0;
      open_q       <= 1'b0;
    end else begin
      read_request <= issue;
      if (issue) begin
        read_address <= waiting_q.address;
        tag_q        <= waiting_q.tag;
        open_q       <= 1'b1;
      end else if (read_done) begin
        open_q <= 1'b0;
      end
    end
  end

  // Answer with the tag of the read. The gate is also open through the power-on reset, so that a
  // simulation that starts in reset, with no falling reset edge, still clears the answer.
  qec_clock_gate u_response_value_gate (
    .clk         (clk),
    .enable      ((open_q & read_done) | ~por_n),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock or negedge rst_n) begin
    if (!rst_n)
      response_value <= '0;
    else
      response_value <= {tag_q, 1'b0, read_data};
  end

  assign busy = waiting_valid_q | open_q;

endmodule
