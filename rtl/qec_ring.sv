// Register-ring segment and registers

module qec_ring
  import qec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_in_valid,
  input  logic [31:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic [31:0]             ring_out_data,
  output dsp_config_t             dsp_config,
  output adc_config_t             adc_config,
  output ramp_config_t            ramp_config,
  output logic [2:0]              soft_reset,
  output logic [2:0]              stop_request,
  input  logic [2:0]              stop_ack,
  input  logic [2:0]              domain_ready,
  input  logic [2:0]              config_pending,
  output fetch_request_t [2:0]    fetch_request,
  input  fetch_response_t [2:0]   fetch_response,
  input  logic [2:0]              fetch_response_update,
  input  logic                    scan_en
);

  logic          header_write;
  logic [15:0]   header_address;
  logic          header_error;
  logic          header_busy;
  logic          access_valid;
  logic          access_write;
  logic          access_refused;
  logic [15:0]   access_address;
  logic [31:0]   access_data;
  logic [31:0]   access_value;
  logic [2:0]    stop_ack_sync;
  logic [2:0]    domain_ready_sync;
  logic          fetch_open_request;
  logic          fetch_refused_request;
  logic [1:0]    fetch_domain;
  logic [11:0]   fetch_address;
  logic [15:0]   fetch_timeout;
  logic          fetch_open;
  logic          fetch_ready;
  logic          fetch_error;
  logic [2:0]    fetch_outstanding;
  logic [31:0]   fetch_data;

  // synchronize the status levels
  qec_sync #(.WIDTH(3)) u_stop_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop_ack),
    .q     (stop_ack_sync)
  );

  qec_sync #(.WIDTH(3)) u_domain_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (domain_ready),
    .q     (domain_ready_sync)
  );

  qec_ring_node u_node (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .header_write   (header_write),
    .header_address (header_address),
    .header_error   (header_error),
    .header_busy    (header_busy),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_refused (access_refused),
    .access_address (access_address),
    .access_data    (access_data),
    .access_value   (access_value)
  );

  qec_registers u_registers (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .header_write          (header_write),
    .header_address        (header_address),
    .header_error          (header_error),
    .header_busy           (header_busy),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_refused        (access_refused),
    .access_address        (access_address),
    .access_data           (access_data),
    .access_value          (access_value),
    .dsp_config            (dsp_config),
    .adc_config            (adc_config),
    .ramp_config           (ramp_config),
    .soft_reset            (soft_reset),
    .stop_request          (stop_request),
    .stop_ack              (stop_ack_sync),
    .domain_ready          (domain_ready_sync),
    .config_pending        (config_pending),
    .fetch_open_request    (fetch_open_request),
    .fetch_refused_request (fetch_refused_request),
    .fetch_domain          (fetch_domain),
    .fetch_address         (fetch_address),
    .fetch_timeout         (fetch_timeout),
    .fetch_open            (fetch_open),
    .fetch_ready           (fetch_ready),
    .fetch_error           (fetch_error),
    .fetch_outstanding     (fetch_outstanding),
    .fetch_data            (fetch_data),
    .scan_en               (scan_en)
  );

  qec_fetch_window u_fetch_window (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .open_request          (fetch_open_request),
    .refused_request       (fetch_refused_request),
    .open_domain           (fetch_domain),
    .open_address          (fetch_address),
    .timeout               (fetch_timeout),
    .domain_ready          (domain_ready_sync),
    .fetch_request         (fetch_request),
    .fetch_response        (fetch_response),
    .fetch_response_update (fetch_response_update),
    .fetch_open            (fetch_open),
    .fetch_ready           (fetch_ready),
    .fetch_error           (fetch_error),
    .fetch_outstanding     (fetch_outstanding),
    .fetch_data            (fetch_data)
  );

endmodule
