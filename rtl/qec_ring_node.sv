// Register ring node

module qec_ring_node
  import qec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  output logic         header_write,
  output logic [15:0]  header_address,
  input  logic         header_error,
  input  logic         header_busy,
  output logic         access_valid,
  output logic         access_write,
  output logic         access_refused,
  output logic [15:0]  access_address,
  output logic [31:0]  access_data,
  input  logic [31:0]  access_value
);

  logic         low_seen_q;
  logic         payload_expected_q;
  logic         payload_ours_q;
  logic         payload_write_q;
  logic         payload_refused_q;
  logic [15:0]  payload_address_q;
  logic         out_valid_q;
  logic [31:0]  out_data_q;
  logic         header_valid;
  logic         header_ours;
  logic [31:0]  response_header;

  // classify the flit
  assign header_valid = ring_in_valid && low_seen_q;
  assign header_ours = ring_in_data[31:24] == RING_NODE_ID && !ring_in_data[23];
  assign header_write = ring_in_data[22];
  assign header_address = ring_in_data[15:0];
  assign response_header = {ring_in_data[31:24], 1'b1, ring_in_data[22], header_error, header_busy,
                            ring_in_data[19:0]};

  // A header is a valid flit after a sampled low cycle, and its payload is the flit of the next cycle.
  // The low flag clears with the reset, so a reset that ends inside a packet or a run of flits never
  // leaves the segment taking a payload for a header.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_seen_q <= 1'b0;
      payload_expected_q <= 1'b0;
    end else begin
      low_seen_q <= !ring_in_valid;
      payload_expected_q <= header_valid;
    end
  end

  // keep the header's decision for its payload
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_ours_q <= 1'b0;
      payload_write_q <= 1'b0;
      payload_refused_q <= 1'b0;
      payload_address_q <= '0;
    end else if (header_valid) begin
      payload_ours_q <= header_ours;
      payload_write_q <= header_write;
      payload_refused_q <= header_error;
      payload_address_q <= header_address;
    end
  end

  // access the registers at the payload
  assign access_valid = ring_in_valid && payload_expected_q && payload_ours_q;
  assign access_write = payload_write_q;
  assign access_refused = payload_refused_q;
  assign access_address = payload_address_q;
  assign access_data = ring_in_data;

  // pass every flit in one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      out_valid_q <= ring_in_valid;
      if (header_valid && header_ours) begin
        out_data_q <= response_header;
      end else if (access_valid) begin
        out_data_q <= access_value;
      end else if (ring_in_valid) begin
        out_data_q <= ring_in_data;
      end
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

endmodule
