// Logical layer top

module brubru_ll
  import brubru_pkg::*;
(
  // PHY lane 0, west edge, north end
  input  logic                   rx_clk0,
  input  logic                   tx_clk0,
  input  logic                   rx_rst_n0,
  input  logic                   tx_rst_n0,
  input  logic [31:0]            phy_rx_data0,
  input  logic                   phy_rx_valid0,
  input  logic                   phy_rx_signal0,
  output logic [31:0]            phy_tx_data0,
  output logic                   phy_tx_idle0,
  output logic                   phy_rate0,

  // PHY lane 1
  input  logic                   rx_clk1,
  input  logic                   tx_clk1,
  input  logic                   rx_rst_n1,
  input  logic                   tx_rst_n1,
  input  logic [31:0]            phy_rx_data1,
  input  logic                   phy_rx_valid1,
  input  logic                   phy_rx_signal1,
  output logic [31:0]            phy_tx_data1,
  output logic                   phy_tx_idle1,
  output logic                   phy_rate1,

  // PHY lane 2
  input  logic                   rx_clk2,
  input  logic                   tx_clk2,
  input  logic                   rx_rst_n2,
  input  logic                   tx_rst_n2,
  input  logic [31:0]            phy_rx_data2,
  input  logic                   phy_rx_valid2,
  input  logic                   phy_rx_signal2,
  output logic [31:0]            phy_tx_data2,
  output logic                   phy_tx_idle2,
  output logic                   phy_rate2,

  // PHY lane 3, south end
  input  logic                   rx_clk3,
  input  logic                   tx_clk3,
  input  logic                   rx_rst_n3,
  input  logic                   tx_rst_n3,
  input  logic [31:0]            phy_rx_data3,
  input  logic                   phy_rx_valid3,
  input  logic                   phy_rx_signal3,
  output logic [31:0]            phy_tx_data3,
  output logic                   phy_tx_idle3,
  output logic                   phy_rate3,

  // Core clock, east edge
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Port 0, east edge, north
  output logic [63:0]            port0_rx_data,
  output logic                   port0_rx_valid,
  input  logic                   port0_rx_ready,
  input  logic [63:0]            port0_tx_data,
  input  logic                   port0_tx_valid,
  output logic                   port0_tx_ready,
  output logic                   port0_link_up,

  // Port 1, east edge, south
  output logic [63:0]            port1_rx_data,
  output logic                   port1_rx_valid,
  input  logic                   port1_rx_ready,
  input  logic [63:0]            port1_tx_data,
  input  logic                   port1_tx_valid,
  output logic                   port1_tx_ready,
  output logic                   port1_link_up,

  // Register port, north edge
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic                   reg_error,
  output logic [31:0]            reg_rdata,

  // Test, south edge
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LANES = 4;
  localparam int PORTS = 2;

  // Reset synchronizers, one for each domain that a reset reaches
  logic             core_reset_n;
  logic             cfg_reset_n;
  logic             core_running;
  logic [LANES-1:0] rx_running;
  logic [LANES-1:0] tx_running;
  logic [LANES-1:0] rx_rst_n;
  logic [LANES-1:0] tx_rst_n;

  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign tx_rst_n = {tx_rst_n3, tx_rst_n2, tx_rst_n1, tx_rst_n0};

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_reset_n)
  );

  reset_sync u_core_reset_cfg (
    .clk      (cfg_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_running)
  );

  // Lane resets as seen in the core domain, to close the ports behind them
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    reset_sync u_rx_reset_core (
      .clk      (core_clk),
      .rst_in_n (rx_rst_n[lane]),
      .test_mode(test_mode),
      .rst_out_n(rx_running[lane])
    );

    reset_sync u_tx_reset_core (
      .clk      (core_clk),
      .rst_in_n (tx_rst_n[lane]),
      .test_mode(test_mode),
      .rst_out_n(tx_running[lane])
    );
  end

  // Partition core-side signals
  logic [63:0]      core_rx_data [LANES];
  logic [1:0]       core_rx_tag [LANES];
  logic             core_rx_valid [LANES];
  logic             core_rx_block_start [LANES];
  logic             core_rx_after_skip [LANES];
  logic             core_rx_ready [LANES];
  logic [63:0]      core_tx_data [LANES];
  logic [1:0]       core_tx_tag [LANES];
  logic             core_tx_valid [LANES];
  logic             core_tx_block_start [LANES];
  logic             core_tx_ready [LANES];
  logic [LANES-1:0] ctl_enable;
  logic             ctl_rate;
  logic             ctl_short_timers;
  logic [LANES-1:0] ctl_retrain;
  logic [LANES-1:0] ctl_data_go;
  logic [LANES-1:0] ctl_start_go;
  logic [BLOCK_COUNT_BITS-1:0] ctl_start_count [LANES];
  logic [3:0][2:0]  sts_state;
  logic [LANES-1:0] sts_block_lock;
  logic [LANES-1:0] sts_polarity;
  logic [LANES-1:0] sts_partner_lane;
  logic [LANES-1:0] sts_train_done;
  logic [LANES-1:0] sts_start_ready;
  logic [BLOCK_COUNT_BITS-1:0] sts_block_count [LANES];
  logic [LANES-1:0] sts_tx_started;
  logic [LANES-1:0] sts_rx_overflow;
  logic [LANES-1:0] sts_tx_underrun;
  logic [LANES-1:0] sts_seed_mismatch;
  logic [LANES-1:0] sts_retrain;

  // Lane partitions, lane 0 north
  brubru_lane u_lane0 (
    .rx_clk                (rx_clk0),
    .rx_rst_n              (rx_rst_n0),
    .tx_clk                (tx_clk0),
    .tx_rst_n              (tx_rst_n0),
    .phy_rx_data           (phy_rx_data0),
    .phy_rx_valid          (phy_rx_valid0),
    .phy_rx_signal         (phy_rx_signal0),
    .phy_tx_data           (phy_tx_data0),
    .phy_tx_idle           (phy_tx_idle0),
    .phy_rate              (phy_rate0),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .core_rx_data          (core_rx_data[0]),
    .core_rx_tag           (core_rx_tag[0]),
    .core_rx_valid         (core_rx_valid[0]),
    .core_rx_block_start   (core_rx_block_start[0]),
    .core_rx_after_skip    (core_rx_after_skip[0]),
    .core_rx_ready         (core_rx_ready[0]),
    .core_tx_data          (core_tx_data[0]),
    .core_tx_tag           (core_tx_tag[0]),
    .core_tx_valid         (core_tx_valid[0]),
    .core_tx_block_start   (core_tx_block_start[0]),
    .core_tx_ready         (core_tx_ready[0]),
    .core_ctl_enable       (ctl_enable[0]),
    .core_ctl_rate         (ctl_rate),
    .core_ctl_short_timers (ctl_short_timers),
    .core_ctl_lane         (1'b0),
    .core_ctl_retrain      (ctl_retrain[0]),
    .core_ctl_data_go      (ctl_data_go[0]),
    .core_ctl_start_go     (ctl_start_go[0]),
    .core_ctl_start_count  (ctl_start_count[0]),
    .core_sts_state        (sts_state[0]),
    .core_sts_block_lock   (sts_block_lock[0]),
    .core_sts_polarity     (sts_polarity[0]),
    .core_sts_partner_lane (sts_partner_lane[0]),
    .core_sts_train_done   (sts_train_done[0]),
    .core_sts_start_ready  (sts_start_ready[0]),
    .core_sts_block_count  (sts_block_count[0]),
    .core_sts_tx_started   (sts_tx_started[0]),
    .core_sts_rx_overflow  (sts_rx_overflow[0]),
    .core_sts_tx_underrun  (sts_tx_underrun[0]),
    .core_sts_seed_mismatch(sts_seed_mismatch[0]),
    .core_sts_retrain      (sts_retrain[0]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[0 +: LANE_SCAN_CHAINS]),
    .scan_out              (scan_out[0 +: LANE_SCAN_CHAINS])
  );

  brubru_lane u_lane1 (
    .rx_clk                (rx_clk1),
    .rx_rst_n              (rx_rst_n1),
    .tx_clk                (tx_clk1),
    .tx_rst_n              (tx_rst_n1),
    .phy_rx_data           (phy_rx_data1),
    .phy_rx_valid          (phy_rx_valid1),
    .phy_rx_signal         (phy_rx_signal1),
    .phy_tx_data           (phy_tx_data1),
    .phy_tx_idle           (phy_tx_idle1),
    .phy_rate              (phy_rate1),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .core_rx_data          (core_rx_data[1]),
    .core_rx_tag           (core_rx_tag[1]),
    .core_rx_valid         (core_rx_valid[1]),
    .core_rx_block_start   (core_rx_block_start[1]),
    .core_rx_after_skip    (core_rx_after_skip[1]),
    .core_rx_ready         (core_rx_ready[1]),
    .core_tx_data          (core_tx_data[1]),
    .core_tx_tag           (core_tx_tag[1]),
    .core_tx_valid         (core_tx_valid[1]),
    .core_tx_block_start   (core_tx_block_start[1]),
    .core_tx_ready         (core_tx_ready[1]),
    .core_ctl_enable       (ctl_enable[1]),
    .core_ctl_rate         (ctl_rate),
    .core_ctl_short_timers (ctl_short_timers),
    .core_ctl_lane         (1'b1),
    .core_ctl_retrain      (ctl_retrain[1]),
    .core_ctl_data_go      (ctl_data_go[1]),
    .core_ctl_start_go     (ctl_start_go[1]),
    .core_ctl_start_count  (ctl_start_count[1]),
    .core_sts_state        (sts_state[1]),
    .core_sts_block_lock   (sts_block_lock[1]),
    .core_sts_polarity     (sts_polarity[1]),
    .core_sts_partner_lane (sts_partner_lane[1]),
    .core_sts_train_done   (sts_train_done[1]),
    .core_sts_start_ready  (sts_start_ready[1]),
    .core_sts_block_count  (sts_block_count[1]),
    .core_sts_tx_started   (sts_tx_started[1]),
    .core_sts_rx_overflow  (sts_rx_overflow[1]),
    .core_sts_tx_underrun  (sts_tx_underrun[1]),
    .core_sts_seed_mismatch(sts_seed_mismatch[1]),
    .core_sts_retrain      (sts_retrain[1]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out              (scan_out[LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  brubru_lane u_lane2 (
    .rx_clk                (rx_clk2),
    .rx_rst_n              (rx_rst_n2),
    .tx_clk                (tx_clk2),
    .tx_rst_n              (tx_rst_n2),
    .phy_rx_data           (phy_rx_data2),
    .phy_rx_valid          (phy_rx_valid2),
    .phy_rx_signal         (phy_rx_signal2),
    .phy_tx_data           (phy_tx_data2),
    .phy_tx_idle           (phy_tx_idle2),
    .phy_rate              (phy_rate2),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .core_rx_data          (core_rx_data[2]),
    .core_rx_tag           (core_rx_tag[2]),
    .core_rx_valid         (core_rx_valid[2]),
    .core_rx_block_start   (core_rx_block_start[2]),
    .core_rx_after_skip    (core_rx_after_skip[2]),
    .core_rx_ready         (core_rx_ready[2]),
    .core_tx_data          (core_tx_data[2]),
    .core_tx_tag           (core_tx_tag[2]),
    .core_tx_valid         (core_tx_valid[2]),
    .core_tx_block_start   (core_tx_block_start[2]),
    .core_tx_ready         (core_tx_ready[2]),
    .core_ctl_enable       (ctl_enable[2]),
    .core_ctl_rate         (ctl_rate),
    .core_ctl_short_timers (ctl_short_timers),
    .core_ctl_lane         (1'b0),
    .core_ctl_retrain      (ctl_retrain[2]),
    .core_ctl_data_go      (ctl_data_go[2]),
    .core_ctl_start_go     (ctl_start_go[2]),
    .core_ctl_start_count  (ctl_start_count[2]),
    .core_sts_state        (sts_state[2]),
    .core_sts_block_lock   (sts_block_lock[2]),
    .core_sts_polarity     (sts_polarity[2]),
    .core_sts_partner_lane (sts_partner_lane[2]),
    .core_sts_train_done   (sts_train_done[2]),
    .core_sts_start_ready  (sts_start_ready[2]),
    .core_sts_block_count  (sts_block_count[2]),
    .core_sts_tx_started   (sts_tx_started[2]),
    .core_sts_rx_overflow  (sts_rx_overflow[2]),
    .core_sts_tx_underrun  (sts_tx_underrun[2]),
    .core_sts_seed_mismatch(sts_seed_mismatch[2]),
    .core_sts_retrain      (sts_retrain[2]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out              (scan_out[2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  brubru_lane u_lane3 (
    .rx_clk                (rx_clk3),
    .rx_rst_n              (rx_rst_n3),
    .tx_clk                (tx_clk3),
    .tx_rst_n              (tx_rst_n3),
    .phy_rx_data           (phy_rx_data3),
    .phy_rx_valid          (phy_rx_valid3),
    .phy_rx_signal         (phy_rx_signal3),
    .phy_tx_data           (phy_tx_data3),
    .phy_tx_idle           (phy_tx_idle3),
    .phy_rate              (phy_rate3),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .core_rx_data          (core_rx_data[3]),
    .core_rx_tag           (core_rx_tag[3]),
    .core_rx_valid         (core_rx_valid[3]),
    .core_rx_block_start   (core_rx_block_start[3]),
    .core_rx_after_skip    (core_rx_after_skip[3]),
    .core_rx_ready         (core_rx_ready[3]),
    .core_tx_data          (core_tx_data[3]),
    .core_tx_tag           (core_tx_tag[3]),
    .core_tx_valid         (core_tx_valid[3]),
    .core_tx_block_start   (core_tx_block_start[3]),
    .core_tx_ready         (core_tx_ready[3]),
    .core_ctl_enable       (ctl_enable[3]),
    .core_ctl_rate         (ctl_rate),
    .core_ctl_short_timers (ctl_short_timers),
    .core_ctl_lane         (1'b1),
    .core_ctl_retrain      (ctl_retrain[3]),
    .core_ctl_data_go      (ctl_data_go[3]),
    .core_ctl_start_go     (ctl_start_go[3]),
    .core_ctl_start_count  (ctl_start_count[3]),
    .core_sts_state        (sts_state[3]),
    .core_sts_block_lock   (sts_block_lock[3]),
    .core_sts_polarity     (sts_polarity[3]),
    .core_sts_partner_lane (sts_partner_lane[3]),
    .core_sts_train_done   (sts_train_done[3]),
    .core_sts_start_ready  (sts_start_ready[3]),
    .core_sts_block_count  (sts_block_count[3]),
    .core_sts_tx_started   (sts_tx_started[3]),
    .core_sts_rx_overflow  (sts_rx_overflow[3]),
    .core_sts_tx_underrun  (sts_tx_underrun[3]),
    .core_sts_seed_mismatch(sts_seed_mismatch[3]),
    .core_sts_retrain      (sts_retrain[3]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out              (scan_out[3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // Register file outputs
  logic [LANES-1:0] lane_enable;
  logic             lane_rate;
  logic             short_timers;
  logic [LANES-1:0] lane_retrain;
  logic [PORTS-1:0] port_single_lane;
  logic [PORTS-1:0] port_upper_lane;

  // Port signals
  logic [63:0]      port_rx_data [PORTS];
  logic             port_rx_valid [PORTS];
  logic             port_rx_ready [PORTS];
  logic [63:0]      port_tx_data [PORTS];
  logic             port_tx_valid [PORTS];
  logic             port_tx_ready [PORTS];
  logic [PORTS-1:0] port_link_up;
  logic [LANES-1:0] lane_link_up;
  logic [LANES-1:0] lane_underrun;
  logic [PORTS-1:0] port_reversed;
  logic [PORTS-1:0] port_dropped;
  logic [PORTS-1:0] port_restart;
  logic [LANES-1:0] port_retrain;
  logic [LANES-1:0] data_go;
  logic [LANES-1:0] start_go;
  logic [BLOCK_COUNT_BITS-1:0] start_count [LANES];
  logic [3:0][1:0]  codewords_corrected;

  assign port0_rx_data    = port_rx_data[0];
  assign port0_rx_valid   = port_rx_valid[0];
  assign port_rx_ready[0] = port0_rx_ready;
  assign port_tx_data[0]  = port0_tx_data;
  assign port_tx_valid[0] = port0_tx_valid;
  assign port0_tx_ready   = port_tx_ready[0];
  assign port0_link_up    = port_link_up[0];

  assign port1_rx_data    = port_rx_data[1];
  assign port1_rx_valid   = port_rx_valid[1];
  assign port_rx_ready[1] = port1_rx_ready;
  assign port_tx_data[1]  = port1_tx_data;
  assign port_tx_valid[1] = port1_tx_valid;
  assign port1_tx_ready   = port_tx_ready[1];
  assign port1_link_up    = port_link_up[1];

  // Ports: lanes 2p and 2p + 1
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    localparam int LOWER = 2 * port;
    localparam int UPPER = 2 * port + 1;

    // Lanes in use and the link state
    logic lower_used;
    logic upper_used;
    logic lower_ready;
    logic upper_ready;
    logic all_trained;
    logic link_next;
    logic link_up;

    assign lower_used  = !port_single_lane[port] || !port_upper_lane[port];
    assign upper_used  = !port_single_lane[port] || port_upper_lane[port];
    assign lower_ready = sts_state[LOWER] == LANE_DATA && rx_running[LOWER] && tx_running[LOWER];
    assign upper_ready = sts_state[UPPER] == LANE_DATA && rx_running[UPPER] && tx_running[UPPER];
    assign link_next   = (lower_ready || !lower_used) && (upper_ready || !upper_used);
    assign all_trained = (sts_train_done[LOWER] || !lower_used) && (sts_train_done[UPPER] || !upper_used);

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        link_up              <= 1'b0;
        port_reversed[port]  <= 1'b0;
        data_go[LOWER]       <= 1'b0;
        data_go[UPPER]       <= 1'b0;
        start_go[LOWER]      <= 1'b0;
        start_go[UPPER]      <= 1'b0;
        start_count[LOWER]   <= '0;
        start_count[UPPER]   <= '0;
        port_retrain[LOWER]  <= 1'b0;
        port_retrain[UPPER]  <= 1'b0;
      end else begin
        link_up              <= link_next;
        port_reversed[port]  <= !port_single_lane[port] && sts_partner_lane[LOWER];
        data_go[LOWER]       <= lower_used && all_trained;
        data_go[UPPER]       <= upper_used && all_trained;
        // Start both lanes of a bonded port in one cycle, from the lower lane's block count
        if (port_single_lane[port]) begin
          start_go[LOWER]    <= sts_start_ready[LOWER];
          start_go[UPPER]    <= sts_start_ready[UPPER];
          start_count[LOWER] <= sts_block_count[LOWER];
          start_count[UPPER] <= sts_block_count[UPPER];
        end else begin
          start_go[LOWER]    <= sts_start_ready[LOWER] && sts_start_ready[UPPER];
          start_go[UPPER]    <= sts_start_ready[LOWER] && sts_start_ready[UPPER];
          start_count[LOWER] <= sts_block_count[LOWER];
          start_count[UPPER] <= sts_block_count[LOWER];
        end
        // Retrain the partner of a bonded lane that retrains or left the data state
        port_retrain[LOWER]  <= lower_used && (link_up && !link_next ||
                                               !port_single_lane[port] && sts_retrain[UPPER]);
        port_retrain[UPPER]  <= upper_used && (link_up && !link_next ||
                                               !port_single_lane[port] && sts_retrain[LOWER]);
      end
    end

    // Open the port bus once each lane in use has made its first read, so that no port word waits
    // for the common start in a FIFO. The striping fills the FIFOs with idle entries until then.
    logic tx_open;
    logic stripe_ready;

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        tx_open <= 1'b0;
      end else begin
        tx_open <= link_next && (sts_tx_started[LOWER] || !lower_used) && (sts_tx_started[UPPER] || !upper_used);
      end
    end

    assign port_link_up[port]  = link_up && tx_open;

    // Take a lane's transmit underrun only while its port's link is up. The striping stops at link
    // down and drops the credits that the lanes granted and it had not filled, so a FIFO may run dry
    // in its last data-state cycles. Such a read comes after link_up has fallen, and its event
    // reaches the register file through the lane's synchronizer and status register at least three
    // core cycles later, while link_up stays low until both lanes have retrained.
    assign lane_link_up[LOWER] = link_up;
    assign lane_link_up[UPPER] = link_up;
    assign port_tx_ready[port] = stripe_ready && tx_open;

    // Transmit striping
    port_stripe u_stripe (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .link_up          (link_up),
      .link_next        (link_next),
      .single_lane      (port_single_lane[port]),
      .upper_lane       (port_upper_lane[port]),
      .tx_data          (port_tx_data[port]),
      .tx_valid         (port_tx_valid[port] && tx_open),
      .tx_ready         (stripe_ready),
      .lower_in_data    (sts_state[LOWER] == LANE_DATA),
      .lower_credit     (core_tx_ready[LOWER]),
      .lower_data       (core_tx_data[LOWER]),
      .lower_tag        (core_tx_tag[LOWER]),
      .lower_valid      (core_tx_valid[LOWER]),
      .lower_block_start(core_tx_block_start[LOWER]),
      .upper_in_data    (sts_state[UPPER] == LANE_DATA),
      .upper_credit     (core_tx_ready[UPPER]),
      .upper_data       (core_tx_data[UPPER]),
      .upper_tag        (core_tx_tag[UPPER]),
      .upper_valid      (core_tx_valid[UPPER]),
      .upper_block_start(core_tx_block_start[UPPER])
    );

    // Receive: deskew and decode each lane, then merge
    logic        discard;
    logic        resync_request [2];
    logic [4:0]  release_count [2];
    logic [4:0]  unread_count [2];
    logic [5:0]  block_end [2];
    logic        entry_valid [2];
    logic        entry_first [2];
    logic        entry_last [2];
    logic [63:0] entry_data [2];
    logic [1:0]  entry_tag [2];
    logic [5:0]  entry_address [2];
    logic        read_enable [2];
    logic [5:0]  read_address [2];
    logic [63:0] read_data [2];
    logic [1:0]  read_tag [2];
    logic [4:0]  read_entry;
    logic        head_valid [2];
    logic        head_correctable [2];
    logic [5:0]  head_address [2];
    logic [23:0] head_payload [2];
    logic        head_pop [2];
    logic [63:0] corrected_data [2];
    logic [1:0]  corrected_tag [2];
    logic        block_dropped;

    assign discard = link_up
                     && ((lower_used && (resync_request[0] || sts_rx_overflow[LOWER]))
                         || (upper_used && (resync_request[1] || sts_rx_overflow[UPPER])));

    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int LANE = 2 * port + side;

      deskew_buffer u_deskew (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .link_up        (link_up),
        .rx_data        (core_rx_data[LANE]),
        .rx_tag         (core_rx_tag[LANE]),
        .rx_valid       (core_rx_valid[LANE]),
        .rx_block_start (core_rx_block_start[LANE]),
        .rx_after_skip  (core_rx_after_skip[LANE]),
        .rx_ready       (core_rx_ready[LANE]),
        .resync_request (resync_request[side]),
        .discard        (discard),
        .discard_keep   (unread_count[side]),
        .discard_address(block_end[side]),
        .entry_valid    (entry_valid[side]),
        .entry_first    (entry_first[side]),
        .entry_last     (entry_last[side]),
        .entry_data     (entry_data[side]),
        .entry_tag      (entry_tag[side]),
        .entry_address  (entry_address[side]),
        .read_enable    (read_enable[side]),
        .read_address   (read_address[side]),
        .read_data      (read_data[side]),
        .read_tag       (read_tag[side]),
        .release_count  (release_count[side])
      );

      fec_decoder u_decoder (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .flush           (discard || !link_up),
        .entry_valid     (entry_valid[side]),
        .entry_first     (entry_first[side]),
        .entry_last      (entry_last[side]),
        .entry_data      (entry_data[side]),
        .entry_tag       (entry_tag[side]),
        .entry_address   (entry_address[side]),
        .decode_corrected(codewords_corrected[LANE]),
        .head_valid      (head_valid[side]),
        .head_correctable(head_correctable[side]),
        .head_address    (head_address[side]),
        .head_payload    (head_payload[side]),
        .head_pop        (head_pop[side]),
        .read_enable     (read_enable[side]),
        .read_entry      (read_entry),
        .read_data       (read_data[side]),
        .read_tag        (read_tag[side]),
        .corrected_data  (corrected_data[side]),
        .corrected_tag   (corrected_tag[side])
      );
    end

    port_merge u_merge (
      .clk                   (core_clk),
      .rst_n                 (core_reset_n),
      .link_up               (link_up),
      .link_next             (link_next),
      .single_lane           (port_single_lane[port]),
      .upper_lane            (port_upper_lane[port]),
      .reversed              (port_reversed[port]),
      .discard               (discard),
      .rx_data               (port_rx_data[port]),
      .rx_valid              (port_rx_valid[port]),
      .rx_ready              (port_rx_ready[port]),
      .lower_head_valid      (head_valid[0]),
      .lower_head_correctable(head_correctable[0]),
      .lower_head_address    (head_address[0]),
      .lower_head_payload    (head_payload[0]),
      .lower_head_pop        (head_pop[0]),
      .lower_read_enable     (read_enable[0]),
      .lower_read_address    (read_address[0]),
      .lower_read_data       (corrected_data[0]),
      .lower_read_tag        (corrected_tag[0]),
      .upper_head_valid      (head_valid[1]),
      .upper_head_correctable(head_correctable[1]),
      .upper_head_address    (head_address[1]),
      .upper_head_payload    (head_payload[1]),
      .upper_head_pop        (head_pop[1]),
      .upper_read_enable     (read_enable[1]),
      .upper_read_address    (read_address[1]),
      .upper_read_data       (corrected_data[1]),
      .upper_read_tag        (corrected_tag[1]),
      .read_entry            (read_entry),
      .lower_release         (release_count[0]),
      .upper_release         (release_count[1]),
      .lower_unread          (unread_count[0]),
      .upper_unread          (unread_count[1]),
      .lower_block_end       (block_end[0]),
      .upper_block_end       (block_end[1]),
      .block_dropped         (block_dropped)
    );

    // A restart loses the block in hand, so it counts as a dropped block as well
    assign port_dropped[port] = block_dropped || discard;
    assign port_restart[port] = discard;
  end

  // Lane control levels, registered toward the partitions
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ctl_enable       <= '0;
      ctl_rate         <= 1'b1;
      ctl_short_timers <= 1'b0;
      ctl_retrain      <= '0;
      ctl_data_go      <= '0;
      ctl_start_go     <= '0;
      ctl_start_count  <= '{default: '0};
    end else begin
      ctl_enable       <= lane_enable;
      ctl_rate         <= lane_rate;
      ctl_short_timers <= short_timers;
      ctl_retrain      <= lane_retrain | port_retrain;
      ctl_data_go      <= data_go;
      ctl_start_go     <= start_go;
      ctl_start_count  <= start_count;
    end
  end

  // Register port and register file
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [19:0] request_wdata;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;

  reg_port u_reg_port (
    .clk            (cfg_clk),
    .rst_n          (cfg_reset_n),
    .core_running   (core_running),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  assign lane_underrun = sts_tx_underrun & lane_link_up;

  reg_file u_reg_file (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .lane_enable        (lane_enable),
    .rate               (lane_rate),
    .short_timers       (short_timers),
    .lane_retrain       (lane_retrain),
    .port_single_lane   (port_single_lane),
    .port_upper_lane    (port_upper_lane),
    .lane_state         (sts_state),
    .lane_block_lock    (sts_block_lock),
    .lane_polarity      (sts_polarity),
    .lane_partner       (sts_partner_lane),
    .lane_train_done    (sts_train_done),
    .port_link_up       (port_link_up),
    .port_reversed      (port_reversed),
    .rx_overflow        (sts_rx_overflow),
    .tx_underrun        (lane_underrun),
    .seed_mismatch      (sts_seed_mismatch),
    .retrain_started    (sts_retrain),
    .codewords_corrected(codewords_corrected),
    .block_dropped      (port_dropped),
    .numbering_restart  (port_restart)
  );

  // The top's own chains are stitched after placement; their inputs have no load until then
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[4 * LANE_SCAN_CHAINS +: TOP_SCAN_CHAINS];
  assign scan_out[4 * LANE_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

endmodule
