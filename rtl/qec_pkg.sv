// Guapore-QEC constants and crossing words

package qec_pkg;

  // sizing
  localparam int FFT_POINTS = 16;
  localparam int SEGMENTS = 256 / FFT_POINTS;
  localparam int SEGMENT_BITS = $clog2(SEGMENTS);
  localparam int RECEIVERS = 4;
  localparam int PROFILES = 8;
  localparam int CHIRP_SAMPLES = 256;
  localparam int FIFO_DEPTH = 20;
  localparam int FIFO_WORD_BITS = 1 + RECEIVERS * 24;
  localparam int SCAN_CHAINS = 10;

  // FIFO pointers
  // A pointer counts 0 to 39, two laps of the 20 slots. The code that crosses is the Gray code of the
  // pointer plus 12, XORed with the code of 12. Codes 12 to 51 are the middle 40 of the 6-bit Gray
  // codes, so the wrap from 51 back to 12 also changes a single bit, and the XOR makes pointer 0 code 0
  // to match the synchronizers' reset value.
  localparam int FIFO_STEPS = 2 * FIFO_DEPTH;
  localparam logic [5:0] FIFO_CODE_START = 6'(32 - FIFO_DEPTH);

  function automatic logic [5:0] gray_code(input logic [5:0] value);
    gray_code = value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] fifo_code(input logic [5:0] pointer);
    fifo_code = gray_code(pointer + FIFO_CODE_START) ^ gray_code(FIFO_CODE_START);
  endfunction

  function automatic logic [5:0] fifo_pointer(input logic [5:0] code);
    logic [5:0] value;
    value = code ^ gray_code(FIFO_CODE_START);
    for (int bit_index = 4; bit_index >= 0; bit_index--)
      value[bit_index] = value[bit_index+1] ^ value[bit_index];
    fifo_pointer = value - FIFO_CODE_START;
  endfunction

  function automatic logic [5:0] fifo_step(input logic [5:0] pointer);
    fifo_step = (pointer == 6'(FIFO_STEPS - 1)) ? 6'd0 : pointer + 6'd1;
  endfunction

  function automatic logic [4:0] fifo_slot(input logic [5:0] pointer);
    fifo_slot = (pointer < 6'(FIFO_DEPTH)) ? pointer[4:0] : 5'(pointer - 6'(FIFO_DEPTH));
  endfunction

  // FFT tag: applied, bank, profile, receiver, segment, last segment of the chirp
  localparam int TAG_WIDTH = 1 + 1 + 3 + 2 + SEGMENT_BITS + 1;

  // ring
  localparam logic [7:0] RING_NODE_ID = 8'h51;
  localparam logic [31:0] RING_ID_VALUE = 32'h51EC_0103;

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

  // chirp start and the ramp's committed state, as clk_dsp sees them
  typedef struct packed {
    logic [3:0]  sequence_number;
    logic [2:0]  profile;
    logic        bank;
    logic        applied;
    logic [3:0]  cut_sequence;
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
