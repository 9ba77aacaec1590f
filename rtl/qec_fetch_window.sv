// Fetch window, ring side

module qec_fetch_window
  import qec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    open_request,
  input  logic                    refused_request,
  input  logic [1:0]              open_domain,
  input  logic [11:0]             open_address,
  input  logic [15:0]             timeout,
  input  logic [2:0]              domain_ready,
  output fetch_request_t [2:0]    fetch_request,
  input  fetch_response_t [2:0]   fetch_response,
  input  logic [2:0]              fetch_response_update,
  output logic                    fetch_open,
  output logic                    fetch_ready,
  output logic                    fetch_error,
  output logic [2:0]              fetch_outstanding,
  output logic [31:0]             fetch_data
);

  fetch_request_t [2:0]  request_q;
  logic                  open_q;
  logic [1:0]            domain_q;
  logic                  ready_q;
  logic                  error_q;
  logic [15:0]           elapsed_q;
  logic [2:0]            outstanding_q;
  logic [31:0]           data_q;
  logic [3:0]            tag_match;
  logic [3:0]            ready_by_domain;
  fetch_response_t [3:0] response_by_domain;
  logic                  answer_taken;
  fetch_response_t       answer;
  logic [16:0]           elapsed_next;
  logic                  timed_out;

  // match answers to the last request of each domain
  always_comb begin
    tag_match = '0;
    for (int domain = 0; domain < 3; domain++) begin
      tag_match[domain] = fetch_response_update[domain] &&
                          fetch_response[domain].tag == request_q[domain].tag;
    end
  end

  // Domain 3 is never opened. It reads as a domain in reset.
  assign ready_by_domain = {1'b0, domain_ready};
  assign response_by_domain = {fetch_response_t'('0), fetch_response};
  assign answer = response_by_domain[domain_q];
  assign answer_taken = open_q && tag_match[domain_q];
  assign elapsed_next = {1'b0, elapsed_q} + 17'd1;
  assign timed_out = elapsed_next >= {1'b0, timeout};

  // open and close the window
  // An answer in the same cycle as a domain reset or a time-out is still taken, because the domain
  // read it before either.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      domain_q <= '0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      elapsed_q <= '0;
      data_q <= '0;
    end else if (open_request) begin
      open_q <= 1'b1;
      domain_q <= open_domain;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      elapsed_q <= '0;
    end else if (refused_request) begin
      ready_q <= 1'b0;
      error_q <= 1'b1;
    end else if (open_q) begin
      if (answer_taken) begin
        open_q <= 1'b0;
        ready_q <= !answer.error;
        error_q <= answer.error;
        data_q <= answer.data;
      end else if (!ready_by_domain[domain_q] || timed_out) begin
        open_q <= 1'b0;
        error_q <= 1'b1;
      end else begin
        elapsed_q <= elapsed_next[15:0];
      end
    end
  end

  // mark late answers after a time-out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else begin
      for (int domain = 0; domain < 3; domain++) begin
        if (outstanding_q[domain] && tag_match[domain]) begin
          outstanding_q[domain] <= 1'b0;
        end
      end
      if (open_q && !answer_taken && ready_by_domain[domain_q] && timed_out) begin
        outstanding_q[domain_q] <= 1'b1;
      end
    end
  end

  // send requests as held values
  // Tags run 1 to 15 per domain. Tag 0 is what a domain sends after its own reset, so it never matches.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= '0;
    end else if (open_request) begin
      for (int domain = 0; domain < 3; domain++) begin
        if (open_domain == 2'(domain)) begin
          request_q[domain].tag <= (request_q[domain].tag == 4'd15) ? 4'd1 : request_q[domain].tag + 4'd1;
          request_q[domain].address <= open_address;
        end
      end
    end
  end

  assign fetch_request = request_q;
  assign fetch_open = open_q;
  assign fetch_ready = ready_q;
  assign fetch_error = error_q;
  assign fetch_outstanding = outstanding_q;
  assign fetch_data = data_q;

endmodule
