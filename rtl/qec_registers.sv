// Ring segment registers

module qec_registers
  import qec_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               header_write,
  input  logic [15:0]        header_address,
  output logic               header_error,
  output logic               header_busy,
  input  logic               access_valid,
  input  logic               access_write,
  input  logic               access_refused,
  input  logic [15:0]        access_address,
  input  logic [31:0]        access_data,
  output logic [31:0]        access_value,
  output dsp_config_t        dsp_config,
  output adc_config_t        adc_config,
  output ramp_config_t       ramp_config,
  output logic [2:0]         soft_reset,
  output logic [2:0]         stop_request,
  input  logic [2:0]         stop_ack,
  input  logic [2:0]         domain_ready,
  input  logic [2:0]         config_pending,
  output logic               fetch_open_request,
  output logic               fetch_refused_request,
  output logic [1:0]         fetch_domain,
  output logic [11:0]        fetch_address,
  output logic [15:0]        fetch_timeout,
  input  logic               fetch_open,
  input  logic               fetch_ready,
  input  logic               fetch_error,
  input  logic [2:0]         fetch_outstanding,
  input  logic [31:0]        fetch_data,
  input  logic               scan_en
);

  localparam logic [15:0] ADDRESS_ID = 16'h000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h001;
  localparam logic [15:0] ADDRESS_TRIM_GAIN = 16'h002;
  localparam logic [15:0] ADDRESS_SOFT_RESET = 16'h003;
  localparam logic [15:0] ADDRESS_STOP_REQUEST = 16'h004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h005;
  localparam logic [15:0] ADDRESS_FETCH_ADDRESS = 16'h006;
  localparam logic [15:0] ADDRESS_FETCH_DATA = 16'h007;
  localparam logic [15:0] ADDRESS_FETCH_TIMEOUT = 16'h008;
  localparam logic [12:0] PROFILE_BLOCK = 13'h002;

  localparam logic [20:0] CONTROL_RESET = 21'h1018A;
  localparam logic [15:0] TRIM_GAIN_RESET = 16'd1146;
  localparam logic [15:0] FETCH_TIMEOUT_RESET = 16'd1000;
  localparam logic [11:0] ADC_DELAY_RESET = 12'h064;
  localparam logic [11:0] RAMP_LENGTH_RESET = 12'h320;
  localparam int TONE_BIN_MAX = FFT_POINTS / 2 - 1;

  logic [20:0]                control_q;
  logic [15:0]                trim_gain_q;
  logic [2:0]                 soft_reset_q;
  logic [2:0]                 stop_request_q;
  logic [13:0]                fetch_address_q;
  logic [15:0]                fetch_timeout_q;
  logic [PROFILES-1:0][11:0]  adc_delay_q;
  logic [PROFILES-1:0][11:0]  ramp_length_q;
  logic                       header_mapped;
  logic                       header_read_only;
  logic                       access_profile;
  logic [2:0]                 access_profile_index;
  logic [31:0]                current_value;
  logic [31:0]                written_value;
  logic                       control_fields_ok;
  logic [1:0]                 write_domain;
  logic [3:0]                 ready_by_domain;
  logic [3:0]                 outstanding_by_domain;
  logic                       fetch_allowed;
  logic                       write_allowed;
  logic                       write_accepted;
  logic [31:0]                status_value;
  logic [4:0]                 write_tone_bin;
  logic [4:0]                 write_average_chirps;
  logic                       control_write;
  logic                       trim_gain_write;
  logic                       fetch_address_write;
  logic                       fetch_timeout_write;
  logic [PROFILES-1:0]        profile_write;
  logic                       control_clock;
  logic                       trim_gain_clock;
  logic                       fetch_address_clock;
  logic                       fetch_timeout_clock;

  // check the header before its payload
  always_comb begin
    header_mapped = header_address <= ADDRESS_FETCH_TIMEOUT || header_address[15:3] == PROFILE_BLOCK;
    header_read_only = header_address == ADDRESS_ID || header_address == ADDRESS_STATUS ||
                       header_address == ADDRESS_FETCH_DATA;
    header_busy = header_write && header_address == ADDRESS_FETCH_ADDRESS && fetch_open;
    header_error = !header_mapped || (header_write && header_read_only) || header_busy;
  end

  // assemble the status word
  always_comb begin
    status_value = '0;
    status_value[2:0] = domain_ready;
    status_value[6:4] = stop_ack;
    status_value[8] = fetch_open;
    status_value[9] = fetch_ready;
    status_value[10] = fetch_error;
    status_value[14:12] = fetch_outstanding;
    status_value[18:16] = config_pending;
  end

  // read the register under the payload
  assign access_profile = access_address[15:3] == PROFILE_BLOCK;
  assign access_profile_index = access_address[2:0];

  always_comb begin
    current_value = '0;
    if (access_profile) begin
      current_value = {4'd0, ramp_length_q[access_profile_index], 4'd0, adc_delay_q[access_profile_index]};
    end else begin
      case (access_address)
        ADDRESS_ID:            current_value = RING_ID_VALUE;
        ADDRESS_CONTROL:       current_value = {11'd0, control_q};
        ADDRESS_TRIM_GAIN:     current_value = {16'd0, trim_gain_q};
        ADDRESS_SOFT_RESET:    current_value = {29'd0, soft_reset_q};
        ADDRESS_STOP_REQUEST:  current_value = {29'd0, stop_request_q};
        ADDRESS_STATUS:        current_value = status_value;
        ADDRESS_FETCH_ADDRESS: current_value = {18'd0, fetch_address_q};
        ADDRESS_FETCH_DATA:    current_value = fetch_data;
        ADDRESS_FETCH_TIMEOUT: current_value = {16'd0, fetch_timeout_q};
        default:               current_value = '0;
      endcase
    end
  end

  // form the value that a write leaves
  always_comb begin
    written_value = '0;
    if (access_profile) begin
      written_value = {4'd0, access_data[27:16], 4'd0, access_data[11:0]};
    end else begin
      case (access_address)
        ADDRESS_CONTROL:       written_value = {11'd0, access_data[20:0]};
        ADDRESS_TRIM_GAIN:     written_value = {16'd0, access_data[15:0]};
        ADDRESS_SOFT_RESET:    written_value = {29'd0, access_data[2:0]};
        ADDRESS_STOP_REQUEST:  written_value = {29'd0, access_data[2:0]};
        ADDRESS_FETCH_ADDRESS: written_value = {18'd0, access_data[13:0]};
        ADDRESS_FETCH_TIMEOUT: written_value = {16'd0, access_data[15:0]};
        default:               written_value = '0;
      endcase
    end
  end

  // check the payload
  assign write_tone_bin = access_data[12:8];
  assign write_average_chirps = access_data[17:13];
  assign control_fields_ok = write_tone_bin >= 5'd1 && write_tone_bin <= 5'(TONE_BIN_MAX) &&
                             write_average_chirps >= 5'd8 && write_average_chirps <= 5'd16;
  assign write_domain = access_data[13:12];
  assign ready_by_domain = {1'b0, domain_ready};
  assign outstanding_by_domain = {1'b0, fetch_outstanding};
  assign fetch_allowed = !fetch_open && write_domain != 2'd3 && ready_by_domain[write_domain] &&
                         !outstanding_by_domain[write_domain];

  always_comb begin
    case (access_address)
      ADDRESS_CONTROL:       write_allowed = control_fields_ok;
      ADDRESS_FETCH_ADDRESS: write_allowed = fetch_allowed;
      default:               write_allowed = 1'b1;
    endcase
  end

  assign write_accepted = access_valid && access_write && !access_refused && write_allowed;
  assign access_value = write_accepted ? written_value : current_value;

  // request fetches
  // A write refused by its payload sets the fetch error bit that the requester polls, because its
  // header has already left without an error bit.
  assign fetch_open_request = write_accepted && access_address == ADDRESS_FETCH_ADDRESS;
  assign fetch_refused_request = access_valid && access_write && !access_refused && !write_allowed &&
                                 access_address == ADDRESS_FETCH_ADDRESS;
  assign fetch_domain = write_domain;
  assign fetch_address = access_data[11:0];
  assign fetch_timeout = fetch_timeout_q;

  // write strobes of the wide registers
  assign control_write = write_accepted && access_address == ADDRESS_CONTROL;
  assign trim_gain_write = write_accepted && access_address == ADDRESS_TRIM_GAIN;
  assign fetch_address_write = write_accepted && access_address == ADDRESS_FETCH_ADDRESS;
  assign fetch_timeout_write = write_accepted && access_address == ADDRESS_FETCH_TIMEOUT;

  always_comb
    for (int profile = 0; profile < PROFILES; profile++)
      profile_write[profile] = write_accepted && access_profile && access_profile_index == 3'(profile);

  // write the control levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_q <= '0;
      stop_request_q <= '0;
    end else if (write_accepted) begin
      case (access_address)
        ADDRESS_SOFT_RESET:   soft_reset_q <= access_data[2:0];
        ADDRESS_STOP_REQUEST: stop_request_q <= access_data[2:0];
        default:              ;
      endcase
    end
  end

  // Each wide register takes the payload through a clock gate opened by its own write strobe. The
  // gates are also open through the reset, so that a simulation that starts in reset, with no falling
  // reset edge, still loads the reset values at a clock edge.
  qec_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n)
      control_q <= CONTROL_RESET;
    else
      control_q <= access_data[20:0];
  end

  qec_clock_gate u_trim_gain_gate (
    .clk         (clk),
    .enable      (trim_gain_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (trim_gain_clock)
  );

  always_ff @(posedge trim_gain_clock or negedge rst_n) begin
    if (!rst_n)
      trim_gain_q <= TRIM_GAIN_RESET;
    else
      trim_gain_q <= access_data[15:0];
  end

  qec_clock_gate u_fetch_address_gate (
    .clk         (clk),
    .enable      (fetch_address_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fetch_address_clock)
  );

  always_ff @(posedge fetch_address_clock or negedge rst_n) begin
    if (!rst_n)
      fetch_address_q <= '0;
    else
      fetch_address_q <= access_data[13:0];
  end

  qec_clock_gate u_fetch_timeout_gate (
    .clk         (clk),
    .enable      (fetch_timeout_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fetch_timeout_clock)
  );

  always_ff @(posedge fetch_timeout_clock or negedge rst_n) begin
    if (!rst_n)
      fetch_timeout_q <= FETCH_TIMEOUT_RESET;
    else
      fetch_timeout_q <= access_data[15:0];
  end

  // one gate per profile word
  for (genvar profile = 0; profile < PROFILES; profile++) begin : g_profile
    logic profile_clock;

    qec_clock_gate u_profile_gate (
      .clk         (clk),
      .enable      (profile_write[profile] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (profile_clock)
    );

    always_ff @(posedge profile_clock or negedge rst_n) begin
      if (!rst_n) begin
        adc_delay_q[profile] <= ADC_DELAY_RESET;
        ramp_length_q[profile] <= RAMP_LENGTH_RESET;
      end else begin
        adc_delay_q[profile] <= access_data[11:0];
        ramp_length_q[profile] <= access_data[27:16];
      end
    end
  end

  // drive the configuration
  assign dsp_config.measure_enable = control_q[0];
  assign dsp_config.gate_enable = control_q[1];
  assign dsp_config.tone_bin = control_q[12:8];
  assign dsp_config.average_chirps = control_q[17:13];
  assign dsp_config.loop_shift = control_q[19:18];
  assign dsp_config.sample_rate = control_q[20];
  assign dsp_config.trim_gain = trim_gain_q;
  assign dsp_config.adc_delay = adc_delay_q;
  assign adc_config.dc_enable = control_q[3];
  assign adc_config.dc_shift = control_q[7:4];
  assign ramp_config.ramp_enable = control_q[2];
  assign ramp_config.ramp_length = ramp_length_q;
  assign soft_reset = soft_reset_q;
  assign stop_request = stop_request_q;

endmodule
