// Guapore-QEC constants and crossing words

package qec_pkg;

  // sizing
  localparam int FFT_POINTS = 16;
  localparam int SEGMENTS = 256 / FFT_POINTS;
  localparam int SEGMENT_BITS = $clog2(SEGMENTS);
  localparam int RECEIVERS = 4;
  localparam int PROFILES = 8;
  localparam int CHIRP_SAMPLES = 256;
  localparam int FIFO_DEPTH = 32;
  localparam int FIFO_WORD_BITS = 1 + RECEIVERS * 24;
  localparam int SCAN_CHAINS = 10;

  // FFT tag: applied, bank, profile, receiver, segment, last segment of the chirp
  localparam int TAG_WIDTH = 1 + 1 + 3 + 2 + SEGMENT_BITS + 1;

  // ring
  localparam logic [7:0] RING_NODE_ID = 8'h51;
  localparam logic [31:0] RING_ID_VALUE = 32'h51EC_0100;

  // trim
  localparam logic [9:0] TRIM_NEUTRAL = 10'd512;

  // configuration held for clk_dsp
  typedef struct packed {
    logic              measure_enable;
    logic              gate_enable;
    logic [4:0]        tone_bin;
    logic [4:0]        average_chirps;
    logic [1:0]        loop_shift;
    logic              sample_rate;
    logic [15:0]       trim_gain;
    logic [7:0][11:0]  adc_delay;
  } dsp_config_t;

  // configuration held for clk_adc
  typedef struct packed {
    logic        dc_enable;
    logic [3:0]  dc_shift;
  } adc_config_t;

  // configuration held for clk_ramp
  typedef struct packed {
    logic              ramp_enable;
    logic [7:0][11:0]  ramp_length;
  } ramp_config_t;

  // bank commit, clk_dsp to clk_ramp
  typedef struct packed {
    logic [7:0]  valid;
    logic [7:0]  bank;
  } commit_t;

  // chirp-start event and applied state, clk_ramp to clk_dsp
  typedef struct packed {
    logic [3:0]  sequence_number;
    logic [2:0]  profile;
    logic        bank;
    logic        applied;
    commit_t     state;
  } chirp_event_t;

  // fetch window
  typedef struct packed {
    logic [3:0]   tag;
    logic [11:0]  address;
  } fetch_request_t;

  typedef struct packed {
    logic [3:0]   tag;
    logic         error;
    logic [31:0]  data;
  } fetch_response_t;

endpackage
