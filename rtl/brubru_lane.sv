// Lane partition

module brubru_lane
  import brubru_pkg::*;
(
  // PHY side, west edge
  input  logic                        rx_clk,
  input  logic                        rx_rst_n,
  input  logic                        tx_clk,
  input  logic                        tx_rst_n,
  input  logic [31:0]                 phy_rx_data,
  input  logic                        phy_rx_valid,
  input  logic                        phy_rx_signal,
  output logic [31:0]                 phy_tx_data,
  output logic                        phy_tx_idle,
  output logic                        phy_rate,

  // Core side, east edge
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  output logic [63:0]                 core_rx_data,
  output logic [1:0]                  core_rx_tag,
  output logic                        core_rx_valid,
  output logic                        core_rx_block_start,
  output logic                        core_rx_after_skip,
  input  logic                        core_rx_ready,
  input  logic [63:0]                 core_tx_data,
  input  logic [1:0]                  core_tx_tag,
  input  logic                        core_tx_valid,
  input  logic                        core_tx_block_start,
  output logic                        core_tx_ready,

  // Configuration levels
  input  logic                        core_ctl_enable,
  input  logic                        core_ctl_rate,
  input  logic                        core_ctl_short_timers,
  input  logic                        core_ctl_lane,
  input  logic                        core_ctl_retrain,
  input  logic                        core_ctl_data_go,
  input  logic                        core_ctl_start_go,
  input  logic [BLOCK_COUNT_BITS-1:0] core_ctl_start_count,

  // Status
  output logic [2:0]                  core_sts_state,
  output logic                        core_sts_block_lock,
  output logic                        core_sts_polarity,
  output logic                        core_sts_partner_lane,
  output logic                        core_sts_train_done,
  output logic                        core_sts_start_ready,
  output logic [BLOCK_COUNT_BITS-1:0] core_sts_block_count,
  output logic                        core_sts_tx_started,
  output logic                        core_sts_rx_overflow,
  output logic                        core_sts_tx_underrun,
  output logic                        core_sts_seed_mismatch,
  output logic                        core_sts_retrain,

  // Test
  input  logic                        scan_en,
  input  logic                        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  // Resets, each synchronized into every domain that it resets
  logic core_reset_n;
  logic rx_reset_core_n;
  logic tx_reset_core_n;
  logic rx_own_reset_n;
  logic rx_core_reset_n;
  logic tx_own_reset_n;
  logic tx_core_reset_n;
  logic rx_reset_n;
  logic tx_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_rx_reset_core (
    .clk       (core_clk),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_reset_core_n)
  );

  reset_sync u_tx_reset_core (
    .clk       (core_clk),
    .rst_in_n  (tx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (tx_reset_core_n)
  );

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_own_reset_n)
  );

  reset_sync u_rx_core_reset (
    .clk       (rx_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_core_reset_n)
  );

  reset_sync u_tx_reset (
    .clk       (tx_clk),
    .rst_in_n  (tx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (tx_own_reset_n)
  );

  reset_sync u_tx_core_reset (
    .clk       (tx_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (tx_core_reset_n)
  );

  // Reset the lane sides with the core. The elastic buffer's read side takes only the core reset:
  // a receive reset retrains the lane, and the read side clears once the write side is seen out of
  // the data state.
  assign rx_reset_n = rx_own_reset_n && rx_core_reset_n;
  assign tx_reset_n = tx_own_reset_n && tx_core_reset_n;

  // Lane initialization
  logic [2:0] lane_state;
  logic       lane_rate;
  logic       lane_number;
  logic       framing_enable;
  logic       receive_enable;
  logic       data_state;
  logic       tx_write_run;
  logic       tx_write_flush;
  logic [BLOCK_COUNT_BITS-1:0] start_count;
  logic       block_lock;
  logic       polarity;
  logic       activity;
  logic       slos2_seen;
  logic       ts1_seen;
  logic       ts2_seen;
  logic       partner_lane;
  logic       seed_mismatch_toggle;
  logic       rx_overflow;
  logic       rx_search_held;
  logic       underrun_toggle;

  lane_init_fsm u_init_fsm (
    .core_clk                (core_clk),
    .core_rst_n              (core_reset_n),
    .rx_reset_n              (rx_reset_core_n),
    .tx_reset_n              (tx_reset_core_n),
    .core_ctl_enable         (core_ctl_enable),
    .core_ctl_rate           (core_ctl_rate),
    .core_ctl_short_timers   (core_ctl_short_timers),
    .core_ctl_lane           (core_ctl_lane),
    .core_ctl_retrain        (core_ctl_retrain),
    .core_ctl_data_go        (core_ctl_data_go),
    .core_ctl_start_go       (core_ctl_start_go),
    .core_ctl_start_count    (core_ctl_start_count),
    .phy_rx_signal           (phy_rx_signal),
    .rx_block_lock           (block_lock),
    .rx_polarity             (polarity),
    .rx_activity             (activity),
    .rx_slos2_seen           (slos2_seen),
    .rx_ts1_seen             (ts1_seen),
    .rx_ts2_seen             (ts2_seen),
    .rx_partner_lane         (partner_lane),
    .rx_seed_mismatch_toggle (seed_mismatch_toggle),
    .rx_overflow             (rx_overflow),
    .rx_search_held          (rx_search_held),
    .tx_underrun_toggle      (underrun_toggle),
    .lane_state              (lane_state),
    .lane_rate               (lane_rate),
    .lane_number             (lane_number),
    .framing_enable          (framing_enable),
    .receive_enable          (receive_enable),
    .data_state              (data_state),
    .tx_write_run            (tx_write_run),
    .tx_write_flush          (tx_write_flush),
    .start_count             (start_count),
    .core_sts_state          (core_sts_state),
    .core_sts_block_lock     (core_sts_block_lock),
    .core_sts_polarity       (core_sts_polarity),
    .core_sts_partner_lane   (core_sts_partner_lane),
    .core_sts_train_done     (core_sts_train_done),
    .core_sts_start_ready    (core_sts_start_ready),
    .core_sts_rx_overflow    (core_sts_rx_overflow),
    .core_sts_tx_underrun    (core_sts_tx_underrun),
    .core_sts_seed_mismatch  (core_sts_seed_mismatch),
    .core_sts_retrain        (core_sts_retrain)
  );

  // Receive side
  logic        rate_rx;
  logic        framing_enable_rx;
  logic        receive_enable_rx;
  logic        rx_search_reset_n;
  logic [63:0] align_data;
  logic [1:0]  align_tag;
  logic        align_valid;
  logic        align_second;
  logic [63:0] desc_data;
  logic [1:0]  desc_tag;
  logic        desc_valid;
  logic        desc_marker;

  sync_level #(.WIDTH(3)) u_rx_control_sync (
    .clk       (rx_clk),
    .level_in  ({lane_rate, framing_enable, receive_enable}),
    .level_out ({rate_rx, framing_enable_rx, receive_enable_rx})
  );

  // Restart the block search on every pass through IDLE
  assign rx_search_reset_n = rx_reset_n && receive_enable_rx;

  // Report each edge at which the search was held in reset
  always_ff @(posedge rx_clk) begin
    rx_search_held <= !rx_search_reset_n;
  end

  lane_rx_aligner u_rx_aligner (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_search_reset_n),
    .rate         (rate_rx),
    .phy_rx_data  (phy_rx_data),
    .phy_rx_valid (phy_rx_valid),
    .align_data   (align_data),
    .align_tag    (align_tag),
    .align_valid  (align_valid),
    .align_second (align_second),
    .block_lock   (block_lock),
    .polarity     (polarity),
    .activity     (activity)
  );

  lane_descrambler u_descrambler (
    .rx_clk               (rx_clk),
    .rx_rst_n             (rx_search_reset_n),
    .rx_core_rst_n        (rx_core_reset_n),
    .framing_enable       (framing_enable_rx),
    .align_data           (align_data),
    .align_tag            (align_tag),
    .align_valid          (align_valid),
    .align_second         (align_second),
    .desc_data            (desc_data),
    .desc_tag             (desc_tag),
    .desc_valid           (desc_valid),
    .desc_marker          (desc_marker),
    .seed_mismatch_toggle (seed_mismatch_toggle)
  );

  lane_rx_monitor u_rx_monitor (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_search_reset_n),
    .align_data   (align_data),
    .align_valid  (align_valid),
    .align_second (align_second),
    .block_lock   (block_lock),
    .slos2_seen   (slos2_seen),
    .ts1_seen     (ts1_seen),
    .ts2_seen     (ts2_seen),
    .partner_lane (partner_lane)
  );

  lane_rx_elastic_buffer #(.DEPTH(FIFO_DEPTH)) u_rx_buffer (
    .rx_clk              (rx_clk),
    .rx_rst_n            (rx_reset_n),
    .rx_core_rst_n       (rx_core_reset_n),
    .desc_data           (desc_data),
    .desc_tag            (desc_tag),
    .desc_valid          (desc_valid),
    .desc_marker         (desc_marker),
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .core_event_rst_n    (core_reset_n),
    .core_data_state     (data_state),
    .core_rx_ready       (core_rx_ready),
    .core_rx_data        (core_rx_data),
    .core_rx_tag         (core_rx_tag),
    .core_rx_valid       (core_rx_valid),
    .core_rx_block_start (core_rx_block_start),
    .core_rx_after_skip  (core_rx_after_skip),
    .core_rx_overflow    (rx_overflow),
    .scan_en             (scan_en)
  );

  // Transmit side
  logic [2:0]  tx_lane_state;
  logic        tx_data_state;
  logic        rate_tx;
  logic        lane_tx;
  logic [63:0] encoded_data;
  logic [1:0]  encoded_tag;
  logic        encoded_valid;
  logic        block_request;
  logic [BLOCK_COUNT_BITS-1:0] block_count;
  logic [BLOCK_COUNT_BITS-1:0] block_code;
  logic [BLOCK_COUNT_BITS-1:0] block_code_core;
  logic [BLOCK_COUNT_BITS-1:0] start_count_tx;
  logic        read_started;
  logic        tx_started;
  logic        read_take;
  logic [63:0] read_data0;
  logic [1:0]  read_tag0;
  logic [63:0] read_data1;
  logic [1:0]  read_tag1;
  logic        read_scramble;
  logic [22:0] lfsr_state;
  logic [63:0] scrambled_data0;
  logic [63:0] scrambled_data1;

  sync_gray #(.WIDTH(3)) u_state_tx_sync (
    .clk      (tx_clk),
    .gray_in  (lane_state),
    .gray_out (tx_lane_state)
  );

  sync_level #(.WIDTH(2)) u_tx_control_sync (
    .clk       (tx_clk),
    .level_in  ({lane_rate, lane_number}),
    .level_out ({rate_tx, lane_tx})
  );

  assign tx_data_state = tx_lane_state == LANE_DATA;

  // Bring the start count to the transmit side; it holds from before the data state
  sync_level #(.WIDTH(BLOCK_COUNT_BITS)) u_start_count_sync (
    .clk       (tx_clk),
    .level_in  (start_count),
    .level_out (start_count_tx)
  );

  // Report the block count and the first read to the top
  sync_gray #(.WIDTH(BLOCK_COUNT_BITS)) u_block_count_sync (
    .clk      (core_clk),
    .gray_in  (block_code),
    .gray_out (block_code_core)
  );

  logic [BLOCK_COUNT_BITS-1:0] block_count_core;

  for (genvar i = 0; i < BLOCK_COUNT_BITS; i++) begin : g_block_count
    assign block_count_core[i] = ^(block_code_core >> i);
  end

  always_ff @(posedge core_clk) begin
    core_sts_block_count <= block_count_core;
  end

  sync_level u_tx_started_sync (
    .clk       (core_clk),
    .level_in  (tx_started),
    .level_out (core_sts_tx_started)
  );

  lane_fec_encoder u_fec_encoder (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .core_tx_data        (core_tx_data),
    .core_tx_tag         (core_tx_tag),
    .core_tx_valid       (core_tx_valid),
    .core_tx_block_start (core_tx_block_start),
    .encoded_data        (encoded_data),
    .encoded_tag         (encoded_tag),
    .encoded_valid       (encoded_valid)
  );

  lane_tx_fifo #(.DEPTH(FIFO_DEPTH)) u_tx_fifo (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_rate       (lane_rate),
    .core_run        (tx_write_run),
    .core_flush      (tx_write_flush),
    .write_data      (encoded_data),
    .write_tag       (encoded_tag),
    .write_valid     (encoded_valid),
    .core_tx_ready   (core_tx_ready),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_reset_n),
    .tx_core_rst_n   (tx_core_reset_n),
    .tx_rate         (rate_tx),
    .tx_lane_state   (tx_lane_state),
    .read_request    (block_request),
    .block_count     (block_count),
    .start_count     (start_count_tx),
    .lfsr_state      (lfsr_state),
    .read_started    (read_started),
    .tx_started      (tx_started),
    .read_take       (read_take),
    .read_data0      (read_data0),
    .read_tag0       (read_tag0),
    .read_data1      (read_data1),
    .read_tag1       (read_tag1),
    .read_scramble   (read_scramble),
    .underrun_toggle (underrun_toggle),
    .scan_en         (scan_en)
  );

  lane_scrambler u_scrambler (
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_reset_n),
    .data_state      (tx_data_state),
    .rate            (rate_tx),
    .plain_data0     (read_data0),
    .plain_data1     (read_data1),
    .scramble        (read_scramble),
    .advance         (read_take && read_scramble),
    .scrambled_data0 (scrambled_data0),
    .scrambled_data1 (scrambled_data1),
    .lfsr_state      (lfsr_state)
  );

  lane_tx_gearbox u_tx_gearbox (
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_reset_n),
    .tx_lane_state (tx_lane_state),
    .rate          (rate_tx),
    .lane          (lane_tx),
    .fifo_started  (read_started),
    .fifo_data0    (scrambled_data0),
    .fifo_tag0     (read_tag0),
    .fifo_data1    (scrambled_data1),
    .fifo_tag1     (read_tag1),
    .block_request (block_request),
    .block_count   (block_count),
    .block_code    (block_code),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_idle   (phy_tx_idle),
    .phy_rate      (phy_rate)
  );

  // Scan chains are stitched after placement, and scan_in has no load until then
  assign scan_out = '0;

endmodule
