// Guapore-QEC top level

module guapore_qec (
  // south edge, west to east
  input  logic [11:0] adc_i0,
  input  logic [11:0] adc_q0,
  output logic [9:0]  trim0,
  input  logic [11:0] adc_i1,
  input  logic [11:0] adc_q1,
  output logic [9:0]  trim1,
  input  logic        clk_adc,
  input  logic        adc_valid,
  input  logic [11:0] adc_i2,
  input  logic [11:0] adc_q2,
  output logic [9:0]  trim2,
  input  logic [11:0] adc_i3,
  input  logic [11:0] adc_q3,
  output logic [9:0]  trim3,

  // west edge
  input  logic        clk_dsp,
  input  logic        clk_ramp,
  input  logic        ramp_profile_strobe,
  input  logic [2:0]  ramp_profile,
  input  logic        ramp_chirp_start,

  // north edge
  input  logic        clk_ring,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // east edge
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [qec_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [qec_pkg::SCAN_CHAINS-1:0] scan_out
);

  import qec_pkg::*;

  // clk_dsp reset regions: 0 framer and frame buffers, 1 FFT, 2 fit, fetch target and configuration
  // crossing, 3 table port 0, 4 estimator and its sums, 5 event and commit crossings
  localparam int RESET_REGIONS = 6;

  // clocks and resets
  logic       clk_dsp_gated;
  logic       rst_dsp_aon_n;
  logic       rst_dsp_n;
  logic [RESET_REGIONS-1:0] rst_dsp_region_n;
  logic       rst_adc_n;
  logic       rst_adc_por_n;
  logic       rst_ramp_n;
  logic       ramp_running;
  logic       rst_ramp_por_n;
  logic       rst_ring_n;
  logic       dsp_clock_enable;
  logic [2:0] soft_reset;
  logic [2:0] stop_request;
  logic [2:0] stop_ack;

  qec_clock_reset #(.REGIONS(RESET_REGIONS)) u_clock_reset (
    .clk_dsp          (clk_dsp),
    .clk_adc          (clk_adc),
    .clk_ramp         (clk_ramp),
    .clk_ring         (clk_ring),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .soft_reset_dsp   (soft_reset[0]),
    .soft_reset_adc   (soft_reset[1]),
    .soft_reset_ramp  (soft_reset[2]),
    .dsp_clock_enable (dsp_clock_enable),
    .clk_dsp_gated    (clk_dsp_gated),
    .rst_dsp_aon_n    (rst_dsp_aon_n),
    .rst_dsp_n        (rst_dsp_n),
    .rst_dsp_region_n (rst_dsp_region_n),
    .rst_adc_n        (rst_adc_n),
    .rst_adc_por_n    (rst_adc_por_n),
    .rst_ramp_n       (rst_ramp_n),
    .ramp_running     (ramp_running),
    .rst_ramp_por_n   (rst_ramp_por_n),
    .rst_ring_n       (rst_ring_n)
  );

  // ring segment
  dsp_config_t             dsp_config_ring;
  adc_config_t             adc_config_ring;
  ramp_config_t            ramp_config_ring;
  fetch_request_t [2:0]    fetch_request_ring;
  fetch_response_t [2:0]   fetch_response_ring;
  logic [2:0]              config_pending;
  logic [2:0]              fetch_response_update;

  qec_ring u_ring (
    .clk                   (clk_ring),
    .rst_n                 (rst_ring_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .dsp_config            (dsp_config_ring),
    .adc_config            (adc_config_ring),
    .ramp_config           (ramp_config_ring),
    .soft_reset            (soft_reset),
    .stop_request          (stop_request),
    .stop_ack              (stop_ack),
    .domain_ready          ({rst_ramp_n, rst_adc_n, rst_dsp_n}),
    .config_pending        (config_pending),
    .fetch_request         (fetch_request_ring),
    .fetch_response        (fetch_response_ring),
    .fetch_response_update (fetch_response_update),
    .scan_en               (scan_en)
  );

  // configuration crossings
  dsp_config_t   dsp_config;
  adc_config_t   adc_config;
  ramp_config_t  ramp_config;
  logic          dsp_config_pending;

  qec_xfer #(.WIDTH($bits(dsp_config_t))) u_xfer_dsp_config (
    .src_clk      (clk_ring),
    .src_rst_n    (rst_ring_n),
    .src_por_n    (rst_ring_n),
    .src_value    (dsp_config_ring),
    .src_busy     (),
    .src_pending  (config_pending[0]),
    .dst_clk_free (clk_dsp),
    .dst_clk      (clk_dsp_gated),
    .dst_rst_n    (rst_dsp_region_n[2]),
    .dst_por_n    (rst_dsp_aon_n),
    .dst_value    (dsp_config),
    .dst_update   (),
    .dst_pending  (dsp_config_pending),
    .scan_en      (scan_en)
  );

  qec_xfer #(.WIDTH($bits(adc_config_t))) u_xfer_adc_config (
    .src_clk      (clk_ring),
    .src_rst_n    (rst_ring_n),
    .src_por_n    (rst_ring_n),
    .src_value    (adc_config_ring),
    .src_busy     (),
    .src_pending  (config_pending[1]),
    .dst_clk_free (clk_adc),
    .dst_clk      (clk_adc),
    .dst_rst_n    (rst_adc_n),
    .dst_por_n    (rst_adc_por_n),
    .dst_value    (adc_config),
    .dst_update   (),
    .dst_pending  (),
    .scan_en      (scan_en)
  );

  qec_xfer #(.WIDTH($bits(ramp_config_t))) u_xfer_ramp_config (
    .src_clk      (clk_ring),
    .src_rst_n    (rst_ring_n),
    .src_por_n    (rst_ring_n),
    .src_value    (ramp_config_ring),
    .src_busy     (),
    .src_pending  (config_pending[2]),
    .dst_clk_free (clk_ramp),
    .dst_clk      (clk_ramp),
    .dst_rst_n    (rst_ramp_n),
    .dst_por_n    (rst_ramp_por_n),
    .dst_value    (ramp_config),
    .dst_update   (),
    .dst_pending  (),
    .scan_en      (scan_en)
  );

  // bank commit and chirp-start events
  commit_t                 commit_dsp;
  commit_t                 commit_ramp;
  logic                    commit_update;
  logic                    event_write;
  chirp_event_t            event_word;
  chirp_event_t [7:0]      event_slots;
  chirp_event_t            event_dsp;
  logic                    event_update;
  logic                    event_pending;

  // The ramp's copy of the commits is kept through a clk_ramp soft reset, so the first strobe after it
  // never loads an older set than the fit committed. The source end runs on the free clk_dsp, so a
  // commit waiting for a stopped clk_ramp neither holds the root gate open nor needs it to finish.
  qec_xfer #(.WIDTH($bits(commit_t)), .KEEP_COPY(1'b1)) u_xfer_commit (
    .src_clk      (clk_dsp),
    .src_rst_n    (rst_dsp_region_n[5]),
    .src_por_n    (rst_dsp_aon_n),
    .src_value    (commit_dsp),
    .src_busy     (),
    .src_pending  (),
    .dst_clk_free (clk_ramp),
    .dst_clk      (clk_ramp),
    .dst_rst_n    (rst_ramp_n),
    .dst_por_n    (rst_ramp_por_n),
    .dst_value    (commit_ramp),
    .dst_update   (commit_update),
    .dst_pending  (),
    .scan_en      (scan_en)
  );

  // The chirp start and the ramp's committed state cross together as one word. The copy is cleared by
  // rst_n alone, as the framer's record of it is, so a clk_dsp soft reset never loses a chirp start or
  // shows an old one as new.
  qec_mailbox #(.WIDTH($bits(chirp_event_t))) u_event_mailbox (
    .src_clk      (clk_ramp),
    .src_por_n    (rst_ramp_por_n),
    .src_write    (event_write),
    .src_word     (event_word),
    .src_slots    (event_slots),
    .dst_clk_free (clk_dsp),
    .dst_clk      (clk_dsp_gated),
    .dst_por_n    (rst_dsp_aon_n),
    .dst_value    (event_dsp),
    .dst_update   (event_update),
    .dst_pending  (event_pending),
    .scan_en      (scan_en)
  );

  // fetch windows: requests from clk_ring, answers back
  fetch_request_t [2:0]   fetch_request_domain;
  logic [2:0]             fetch_request_update;
  logic [2:0]             fetch_request_pending;
  fetch_response_t [2:0]  fetch_response_domain;
  logic [2:0]             fetch_target_busy;
  logic [2:0]             fetch_read_request;
  logic [2:0][11:0]       fetch_read_address;
  logic [2:0]             fetch_read_done;
  logic [2:0][31:0]       fetch_read_data;
  logic [2:0]             domain_clk;
  logic [2:0]             domain_clk_free;
  logic [2:0]             domain_rst_n;
  logic [2:0]             domain_por_n;

  assign domain_clk      = {clk_ramp, clk_adc, clk_dsp_gated};
  assign domain_clk_free = {clk_ramp, clk_adc, clk_dsp};
  assign domain_rst_n    = {rst_ramp_n, rst_adc_n, rst_dsp_region_n[2]};
  assign domain_por_n    = {rst_ramp_por_n, rst_adc_por_n, rst_dsp_aon_n};

  for (genvar domain = 0; domain < 3; domain++) begin : g_fetch
    qec_xfer #(.WIDTH($bits(fetch_request_t))) u_xfer_request (
      .src_clk      (clk_ring),
      .src_rst_n    (rst_ring_n),
      .src_por_n    (rst_ring_n),
      .src_value    (fetch_request_ring[domain]),
      .src_busy     (),
      .src_pending  (),
      .dst_clk_free (domain_clk_free[domain]),
      .dst_clk      (domain_clk[domain]),
      .dst_rst_n    (domain_rst_n[domain]),
      .dst_por_n    (domain_por_n[domain]),
      .dst_value    (fetch_request_domain[domain]),
      .dst_update   (fetch_request_update[domain]),
      .dst_pending  (fetch_request_pending[domain]),
      .scan_en      (scan_en)
    );

    qec_fetch_target u_target (
      .clk            (domain_clk[domain]),
      .rst_n          (domain_rst_n[domain]),
      .por_n          (domain_por_n[domain]),
      .request_value  (fetch_request_domain[domain]),
      .request_update (fetch_request_update[domain]),
      .read_request   (fetch_read_request[domain]),
      .read_address   (fetch_read_address[domain]),
      .read_done      (fetch_read_done[domain]),
      .read_data      (fetch_read_data[domain]),
      .response_value (fetch_response_domain[domain]),
      .busy           (fetch_target_busy[domain]),
      .scan_en        (scan_en)
    );

    // The answer's source end runs on the free clock, like the commit's.
    qec_xfer #(.WIDTH($bits(fetch_response_t))) u_xfer_response (
      .src_clk      (domain_clk_free[domain]),
      .src_rst_n    (domain_rst_n[domain]),
      .src_por_n    (domain_por_n[domain]),
      .src_value    (fetch_response_domain[domain]),
      .src_busy     (),
      .src_pending  (),
      .dst_clk_free (clk_ring),
      .dst_clk      (clk_ring),
      .dst_rst_n    (rst_ring_n),
      .dst_por_n    (rst_ring_n),
      .dst_value    (fetch_response_ring[domain]),
      .dst_update   (fetch_response_update[domain]),
      .dst_pending  (),
      .scan_en      (scan_en)
    );
  end

  // ingress and FIFO write side
  logic [5:0]                                 write_pointer_gray;
  logic                                       discard_request;
  logic [5:0]                                 read_pointer_gray;
  logic                                       discard_done;
  logic [FIFO_DEPTH-1:0][FIFO_WORD_BITS-1:0]  fifo_words;

  qec_ingress u_ingress (
    .clk                (clk_adc),
    .rst_n              (rst_adc_n),
    .por_n              (rst_adc_por_n),
    .scan_en            (scan_en),
    .adc_i              ({adc_i3, adc_i2, adc_i1, adc_i0}),
    .adc_q              ({adc_q3, adc_q2, adc_q1, adc_q0}),
    .adc_valid          (adc_valid),
    .config_value       (adc_config),
    .read_pointer_gray  (read_pointer_gray),
    .discard_done       (discard_done),
    .write_pointer_gray (write_pointer_gray),
    .discard_request    (discard_request),
    .fifo_words         (fifo_words),
    .stop_request       (stop_request[1]),
    .stop_ack           (stop_ack[1]),
    .fetch_request      (fetch_read_request[1]),
    .fetch_address      (fetch_read_address[1]),
    .fetch_done         (fetch_read_done[1]),
    .fetch_data         (fetch_read_data[1])
  );

  // FIFO read side, frame buffers and binning feed
  logic                               fifo_pending;
  logic                               discard_pending;
  logic                               sums_hold;
  logic                               fb_write_enable;
  logic [8:0]                         fb_write_address;
  logic [RECEIVERS-1:0][31:0]         fb_write_data;
  logic [RECEIVERS-1:0]               fb_read_enable;
  logic [8:0]                         fb_read_address;
  logic [RECEIVERS-1:0][31:0]         fb_read_data;
  logic                               fft_phase_zero;
  logic                               bin_start;
  logic                               bin_cut;
  logic                               fft_in_valid;
  logic signed [11:0]                 fft_in_re;
  logic signed [11:0]                 fft_in_im;
  logic [TAG_WIDTH-1:0]               fft_in_tag;
  logic                               framer_busy;
  logic [15:0]                        chirps_binned;
  logic [15:0]                        chirps_dropped;
  logic [15:0]                        chirp_cycles;

  qec_framer u_framer (
    .clk                (clk_dsp_gated),
    .clk_free           (clk_dsp),
    .rst_n              (rst_dsp_region_n[0]),
    .rst_aon_n          (rst_dsp_aon_n),
    .write_pointer_gray (write_pointer_gray),
    .discard_request    (discard_request),
    .fifo_words         (fifo_words),
    .read_pointer_gray  (read_pointer_gray),
    .discard_done       (discard_done),
    .fifo_pending       (fifo_pending),
    .discard_pending    (discard_pending),
    .event_value        (event_dsp),
    .event_update       (event_update),
    .event_pending      (event_pending),
    .measure_enable     (dsp_config.measure_enable),
    .sums_hold          (sums_hold),
    .fb_write_enable    (fb_write_enable),
    .fb_write_address   (fb_write_address),
    .fb_write_data      (fb_write_data),
    .fb_read_enable     (fb_read_enable),
    .fb_read_address    (fb_read_address),
    .fb_read_data       (fb_read_data),
    .fft_phase_zero     (fft_phase_zero),
    .bin_start          (bin_start),
    .bin_cut            (bin_cut),
    .fft_valid          (fft_in_valid),
    .fft_re             (fft_in_re),
    .fft_im             (fft_in_im),
    .fft_tag            (fft_in_tag),
    .busy               (framer_busy),
    .chirps_binned      (chirps_binned),
    .chirps_dropped     (chirps_dropped),
    .chirp_cycles       (chirp_cycles)
  );

  qec_sram_512x32 u_fb0 (
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk0   (clk_dsp_gated),
    .rst0_n (rst_dsp_region_n[0]),
    .en0    (fb_write_enable),
    .we0    (1'b1),
    .addr0  (fb_write_address),
    .wdata0 (fb_write_data[0]),
    .rdata0 (),
    .clk1   (clk_dsp_gated),
    .rst1_n (rst_dsp_region_n[0]),
    .en1    (fb_read_enable[0]),
    .addr1  (fb_read_address),
    .rdata1 (fb_read_data[0])
  );

  qec_sram_512x32 u_fb1 (
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk0   (clk_dsp_gated),
    .rst0_n (rst_dsp_region_n[0]),
    .en0    (fb_write_enable),
    .we0    (1'b1),
    .addr0  (fb_write_address),
    .wdata0 (fb_write_data[1]),
    .rdata0 (),
    .clk1   (clk_dsp_gated),
    .rst1_n (rst_dsp_region_n[0]),
    .en1    (fb_read_enable[1]),
    .addr1  (fb_read_address),
    .rdata1 (fb_read_data[1])
  );

  qec_sram_512x32 u_fb2 (
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk0   (clk_dsp_gated),
    .rst0_n (rst_dsp_region_n[0]),
    .en0    (fb_write_enable),
    .we0    (1'b1),
    .addr0  (fb_write_address),
    .wdata0 (fb_write_data[2]),
    .rdata0 (),
    .clk1   (clk_dsp_gated),
    .rst1_n (rst_dsp_region_n[0]),
    .en1    (fb_read_enable[2]),
    .addr1  (fb_read_address),
    .rdata1 (fb_read_data[2])
  );

  qec_sram_512x32 u_fb3 (
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk0   (clk_dsp_gated),
    .rst0_n (rst_dsp_region_n[0]),
    .en0    (fb_write_enable),
    .we0    (1'b1),
    .addr0  (fb_write_address),
    .wdata0 (fb_write_data[3]),
    .rdata0 (),
    .clk1   (clk_dsp_gated),
    .rst1_n (rst_dsp_region_n[0]),
    .en1    (fb_read_enable[3]),
    .addr1  (fb_read_address),
    .rdata1 (fb_read_data[3])
  );

  // segment FFT
  logic                   fft_out_valid;
  logic [TAG_WIDTH-1:0]   fft_out_tag;
  logic signed [16:0]     tone_re;
  logic signed [16:0]     tone_im;
  logic signed [16:0]     image_re;
  logic signed [16:0]     image_im;
  logic                   fft_busy;

  qec_fft #(.POINTS(FFT_POINTS), .TAG_WIDTH(TAG_WIDTH)) u_fft (
    .clk        (clk_dsp_gated),
    .rst_n      (rst_dsp_region_n[1]),
    .phase_zero (fft_phase_zero),
    .in_valid   (fft_in_valid),
    .in_re      (fft_in_re),
    .in_im      (fft_in_im),
    .in_tag     (fft_in_tag),
    .tone_bin   (dsp_config.tone_bin),
    .out_valid  (fft_out_valid),
    .out_tag    (fft_out_tag),
    .tone_re    (tone_re),
    .tone_im    (tone_im),
    .image_re   (image_re),
    .image_im   (image_im),
    .busy       (fft_busy),
    .scan_en    (scan_en)
  );

  // estimator and its sums
  logic          phase_en;
  logic          phase_we;
  logic [8:0]    phase_addr;
  logic [31:0]   phase_wdata;
  logic [31:0]   phase_rdata;
  logic          gain_en;
  logic          gain_we;
  logic [8:0]    gain_addr;
  logic [31:0]   gain_wdata;
  logic [31:0]   gain_rdata;
  logic          sum_read_request;
  logic [8:0]    sum_read_address;
  logic          sum_read_accept;
  logic          sum_read_valid;
  logic [31:0]   sum_read_phase;
  logic [31:0]   sum_read_gain;
  logic          round_done;
  logic [2:0]    round_profile;
  logic          round_bank;
  logic          round_applied;
  logic [4:0]    round_chirps;
  logic          estimator_busy;

  qec_estimator u_estimator (
    .clk              (clk_dsp_gated),
    .rst_n            (rst_dsp_region_n[4]),
    .measure_enable   (dsp_config.measure_enable),
    .bin_start        (bin_start),
    .bin_cut          (bin_cut),
    .fft_valid        (fft_out_valid),
    .fft_tag          (fft_out_tag),
    .tone_re          (tone_re),
    .tone_im          (tone_im),
    .image_re         (image_re),
    .image_im         (image_im),
    .average_chirps   (dsp_config.average_chirps),
    .phase_en         (phase_en),
    .phase_we         (phase_we),
    .phase_addr       (phase_addr),
    .phase_wdata      (phase_wdata),
    .phase_rdata      (phase_rdata),
    .gain_en          (gain_en),
    .gain_we          (gain_we),
    .gain_addr        (gain_addr),
    .gain_wdata       (gain_wdata),
    .gain_rdata       (gain_rdata),
    .sum_read_request (sum_read_request),
    .sum_read_address (sum_read_address),
    .sum_read_accept  (sum_read_accept),
    .sum_read_valid   (sum_read_valid),
    .sum_read_phase   (sum_read_phase),
    .sum_read_gain    (sum_read_gain),
    .round_done       (round_done),
    .round_profile    (round_profile),
    .round_bank       (round_bank),
    .round_applied    (round_applied),
    .round_chirps     (round_chirps),
    .sums_hold        (sums_hold),
    .busy             (estimator_busy),
    .scan_en          (scan_en)
  );

  qec_sram_512x32 #(.USE_PORT1(1'b0)) u_sum_phase (
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk0   (clk_dsp_gated),
    .rst0_n (rst_dsp_region_n[4]),
    .en0    (phase_en),
    .we0    (phase_we),
    .addr0  (phase_addr),
    .wdata0 (phase_wdata),
    .rdata0 (phase_rdata),
    .clk1   (1'b0),
    .rst1_n (1'b0),
    .en1    (1'b0),
    .addr1  (9'd0),
    .rdata1 ()
  );

  qec_sram_512x32 #(.USE_PORT1(1'b0)) u_sum_gain (
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk0   (clk_dsp_gated),
    .rst0_n (rst_dsp_region_n[4]),
    .en0    (gain_en),
    .we0    (gain_we),
    .addr0  (gain_addr),
    .wdata0 (gain_wdata),
    .rdata0 (gain_rdata),
    .clk1   (1'b0),
    .rst1_n (1'b0),
    .en1    (1'b0),
    .addr1  (9'd0),
    .rdata1 ()
  );

  // fit and coefficient table
  logic          table_en_dsp;
  logic          table_we_dsp;
  logic [7:0]    table_addr_dsp;
  logic [31:0]   table_wdata_dsp;
  logic [31:0]   table_rdata_dsp;
  logic          table_en_ramp;
  logic [7:0]    table_addr_ramp;
  logic [31:0]   table_rdata_ramp;
  logic          fit_busy;

  qec_fit u_fit (
    .clk              (clk_dsp_gated),
    .rst_n            (rst_dsp_region_n[2]),
    .config_value     (dsp_config),
    .round_done       (round_done),
    .round_profile    (round_profile),
    .round_bank       (round_bank),
    .round_applied    (round_applied),
    .round_chirps     (round_chirps),
    .sum_read_request (sum_read_request),
    .sum_read_address (sum_read_address),
    .sum_read_accept  (sum_read_accept),
    .sum_read_valid   (sum_read_valid),
    .sum_read_phase   (sum_read_phase),
    .sum_read_gain    (sum_read_gain),
    .table_en         (table_en_dsp),
    .table_we         (table_we_dsp),
    .table_addr       (table_addr_dsp),
    .table_wdata      (table_wdata_dsp),
    .table_rdata      (table_rdata_dsp),
    .commit_value     (commit_dsp),
    .ramp_event       (event_dsp),
    .fetch_request    (fetch_read_request[0]),
    .fetch_address    (fetch_read_address[0]),
    .fetch_done       (fetch_read_done[0]),
    .fetch_data       (fetch_read_data[0]),
    .chirps_binned    (chirps_binned),
    .chirps_dropped   (chirps_dropped),
    .chirp_cycles     (chirp_cycles),
    .busy             (fit_busy),
    .scan_en          (scan_en)
  );

  qec_sram_256x32 u_table (
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk0   (clk_dsp_gated),
    .rst0_n (rst_dsp_region_n[3]),
    .en0    (table_en_dsp),
    .we0    (table_we_dsp),
    .addr0  (table_addr_dsp),
    .wdata0 (table_wdata_dsp),
    .rdata0 (table_rdata_dsp),
    .clk1   (clk_ramp),
    .rst1_n (rst_ramp_n),
    .en1    (table_en_ramp),
    .addr1  (table_addr_ramp),
    .rdata1 (table_rdata_ramp)
  );

  // ramp and trim outputs
  logic [RECEIVERS-1:0][9:0] trim;

  qec_ramp u_ramp (
    .clk                 (clk_ramp),
    .rst_n               (rst_ramp_n),
    .domain_running      (ramp_running),
    .por_n               (rst_ramp_por_n),
    .ramp_profile_strobe (ramp_profile_strobe),
    .ramp_profile        (ramp_profile),
    .ramp_chirp_start    (ramp_chirp_start),
    .config_value        (ramp_config),
    .commit_value        (commit_ramp),
    .commit_update       (commit_update),
    .event_write         (event_write),
    .event_word          (event_word),
    .event_slots         (event_slots),
    .table_en            (table_en_ramp),
    .table_addr          (table_addr_ramp),
    .table_rdata         (table_rdata_ramp),
    .trim                (trim),
    .stop_request        (stop_request[2]),
    .stop_ack            (stop_ack[2]),
    .fetch_request       (fetch_read_request[2]),
    .fetch_address       (fetch_read_address[2]),
    .fetch_done          (fetch_read_done[2]),
    .fetch_data          (fetch_read_data[2]),
    .scan_en             (scan_en)
  );

  assign trim0 = trim[0];
  assign trim1 = trim[1];
  assign trim2 = trim[2];
  assign trim3 = trim[3];

  // clk_dsp wake and idle
  logic dsp_work_busy;

  assign dsp_work_busy = framer_busy | fft_busy | estimator_busy | fit_busy | fetch_target_busy[0];

  qec_dsp_wake u_dsp_wake (
    .clk             (clk_dsp),
    .rst_n           (rst_dsp_aon_n),
    .gate_enable     (dsp_config.gate_enable),
    .fifo_pending    (fifo_pending),
    .discard_pending (discard_pending),
    .config_pending  (dsp_config_pending),
    .event_pending   (event_pending),
    .fetch_pending   (fetch_request_pending[0]),
    .work_busy       (dsp_work_busy),
    .stop_request    (stop_request[0]),
    .stop_ack        (stop_ack[0]),
    .clock_enable    (dsp_clock_enable)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
