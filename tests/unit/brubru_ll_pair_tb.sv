// Two tops facing each other

`timescale 1ps / 1ps

module brubru_ll_pair_tb;
  import brubru_pkg::*;

  localparam int CFG_PERIOD_PS = 10000;
  localparam int SENDER        = 0;
  localparam int RECEIVER      = 1;
  localparam int HISTORY       = 256;

  // Register addresses
  localparam logic [11:0] LANE_CONTROL   = 12'h004;
  localparam logic [11:0] LANE0_STATUS   = 12'h010;
  localparam logic [11:0] ERROR_STATUS   = 12'h030;
  localparam logic [11:0] UNCORRECTABLE0 = 12'h050;
  localparam logic [11:0] RETRAINS0      = 12'h060;

  int core_period_ps = bench_clock_pkg::core_period_ps();

  // Gen 3 by default, Gen 2 with +gen2
  bit gen2 = $test$plusargs("gen2");
  int lane_period_ps = gen2 ? 3200 : 1600;

  logic        core_clk [2];
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [3:0]  tx_clk [2];
  logic [3:0]  rx_clk_free [2];
  logic [3:0]  rx_clk [2];
  logic [3:0]  rx_clk_run [2];
  logic [31:0] phy_tx_data [2][4];
  logic [3:0]  phy_tx_idle [2];
  logic [31:0] phy_rx_data [2][4];
  logic [3:0]  phy_rx_signal [2];
  logic [63:0] port_rx_data [2][2];
  logic        port_rx_valid [2][2];
  logic        port_rx_ready [2][2];
  logic [63:0] port_tx_data [2][2];
  logic        port_tx_valid [2][2];
  logic        port_tx_ready [2][2];
  logic        port_link_up [2][2];
  logic [3:0]  rx_rst_n [2] = '{4'hF, 4'hF};
  logic [3:0]  tx_rst_n [2] = '{4'hF, 4'hF};
  logic        reg_req [2];
  logic        reg_write [2];
  logic [11:0] reg_addr [2];
  logic [31:0] reg_wdata [2];
  logic        reg_ack [2];
  logic        reg_error [2];
  logic [31:0] reg_rdata [2];

  always #(CFG_PERIOD_PS / 2) cfg_clk = ~cfg_clk;

  // Each chip has its own core clock at its own phase
  for (genvar chip = 0; chip < 2; chip++) begin : g_core_clock
    initial begin
      core_clk[chip] = 1'b0;
      #(chip * 313);
      forever #(core_period_ps / 2) core_clk[chip] = ~core_clk[chip];
    end
  end

  // Line of each lane in each direction. The receiving end's clock is the sending end's
  // transmit clock, late by a fraction of a word that is fixed per line, and the words are late
  // by a whole number that the bench sets. A cut line shows electrical idle. Signal detect
  // follows the line on the free-running clock, so it still sees the far end go quiet and
  // return while the receive clock is stopped.
  int line_words [2][4];
  bit line_cut [2][4];
  bit stop_rx_clock [2][4];

  // Phase of each received word in the sender's 33-word gearbox pattern, which restarts at
  // the first word after electrical idle. A block boundary falls at the same place only
  // where the phase repeats.
  int line_phase [2][4];
  int held_phase [2][4];
  int pattern_starts [2][4];
  int starts_at_stop [2][4];
  bit line_idle_last [2][4];
  bit return_aligned = 1'b0;

  function automatic int line_fraction_ps(int chip, int lane);
    return 200 + (chip * 4 + lane) * 173 % (lane_period_ps - 400);
  endfunction

  // Start of each transmit clock. The upper lane's edges follow the lower lane's by 377 ps in
  // port 0, and the lower lane's follow the upper lane's in port 1.
  function automatic int lane_offset_ps(int chip, int lane);
    return 1000 + chip * 541 + (lane < 2 ? lane : 5 - lane) * 377;
  endfunction

  // Offset of each port's transmit clocks from the nominal lane period, which the far end's
  // receive clocks follow. The edges come from a running sum in fs, so that the mean period
  // holds at 1 ps resolution, and a port with no offset toggles every half period exactly.
  int port_ppm [2][2] = '{'{0, 0}, '{0, 0}};

  function automatic longint half_period_fs(int chip, int lane);
    return longint'(lane_period_ps) * 500 + longint'(lane_period_ps) * port_ppm[chip][lane / 2] / 2000;
  endfunction

  for (genvar chip = 0; chip < 2; chip++) begin : g_chip
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [32:0] history [HISTORY];
      int          newest = 0;

      initial begin
        longint edge_fs;
        tx_clk[chip][lane] = 1'b0;
        #(lane_offset_ps(chip, lane));
        edge_fs = longint'($time) * 1000;
        forever begin
          edge_fs += half_period_fs(chip, lane);
          #(edge_fs / 1000 - longint'($time));
          tx_clk[chip][lane] = ~tx_clk[chip][lane];
        end
      end

      initial begin
        longint edge_fs;
        rx_clk_free[1 - chip][lane] = 1'b0;
        rx_clk_run[1 - chip][lane] = 1'b1;
        line_phase[1 - chip][lane] = 0;
        held_phase[1 - chip][lane] = 0;
        pattern_starts[1 - chip][lane] = 0;
        starts_at_stop[1 - chip][lane] = 0;
        line_idle_last[1 - chip][lane] = 1'b1;
        #(lane_offset_ps(chip, lane) + line_fraction_ps(chip, lane));
        edge_fs = longint'($time) * 1000;
        forever begin
          edge_fs += half_period_fs(chip, lane);
          #(edge_fs / 1000 - longint'($time));
          rx_clk_free[1 - chip][lane] = ~rx_clk_free[1 - chip][lane];
        end
      end

      // Stop a receive clock only while it is low. With return_aligned, hold a stopped clock
      // until the sender has restarted its pattern and the next word has the phase that the
      // aligner expects, so that the aligner finds the blocks where it held them.
      always @(negedge rx_clk_free[1 - chip][lane]) begin
        if (stop_rx_clock[1 - chip][lane]) begin
          if (rx_clk_run[1 - chip][lane]) begin
            held_phase[1 - chip][lane] = line_phase[1 - chip][lane];
            starts_at_stop[1 - chip][lane] = pattern_starts[1 - chip][lane];
          end
          rx_clk_run[1 - chip][lane] = 1'b0;
        end else if (!return_aligned || rx_clk_run[1 - chip][lane] ||
                     (pattern_starts[1 - chip][lane] != starts_at_stop[1 - chip][lane] &&
                      line_phase[1 - chip][lane] == held_phase[1 - chip][lane])) begin
          rx_clk_run[1 - chip][lane] = 1'b1;
        end
      end

      assign rx_clk[1 - chip][lane] = rx_clk_free[1 - chip][lane] & rx_clk_run[1 - chip][lane];

      always @(posedge tx_clk[chip][lane]) begin
        newest = (newest + 1) % HISTORY;
        history[newest] = {phy_tx_idle[chip][lane], phy_tx_data[chip][lane]};
      end

      always @(posedge rx_clk_free[1 - chip][lane]) begin
        logic [32:0] word;
        word = history[(newest - line_words[chip][lane] + HISTORY) % HISTORY];
        if (line_cut[chip][lane]) word = {1'b1, 32'h0};
        if (rx_clk_run[1 - chip][lane]) phy_rx_data[1 - chip][lane] <= word[31:0];
        phy_rx_signal[1 - chip][lane] <= !word[32];

        // Track the pattern phase on the line
        if (line_idle_last[1 - chip][lane] && word[32] === 1'b0) begin
          line_phase[1 - chip][lane] = 0;
          pattern_starts[1 - chip][lane]++;
        end else begin
          line_phase[1 - chip][lane] = (line_phase[1 - chip][lane] + 1) % 33;
        end
        line_idle_last[1 - chip][lane] = word[32] !== 1'b0;
      end
    end

    brubru_ll u_ll (
      .rx_clk0       (rx_clk[chip][0]),
      .tx_clk0       (tx_clk[chip][0]),
      .rx_rst_n0     (rx_rst_n[chip][0]),
      .tx_rst_n0     (tx_rst_n[chip][0]),
      .phy_rx_data0  (phy_rx_data[chip][0]),
      .phy_rx_valid0 (1'b1),
      .phy_rx_signal0(phy_rx_signal[chip][0]),
      .phy_tx_data0  (phy_tx_data[chip][0]),
      .phy_tx_idle0  (phy_tx_idle[chip][0]),
      .phy_rate0     (),
      .rx_clk1       (rx_clk[chip][1]),
      .tx_clk1       (tx_clk[chip][1]),
      .rx_rst_n1     (rx_rst_n[chip][1]),
      .tx_rst_n1     (tx_rst_n[chip][1]),
      .phy_rx_data1  (phy_rx_data[chip][1]),
      .phy_rx_valid1 (1'b1),
      .phy_rx_signal1(phy_rx_signal[chip][1]),
      .phy_tx_data1  (phy_tx_data[chip][1]),
      .phy_tx_idle1  (phy_tx_idle[chip][1]),
      .phy_rate1     (),
      .rx_clk2       (rx_clk[chip][2]),
      .tx_clk2       (tx_clk[chip][2]),
      .rx_rst_n2     (rx_rst_n[chip][2]),
      .tx_rst_n2     (tx_rst_n[chip][2]),
      .phy_rx_data2  (phy_rx_data[chip][2]),
      .phy_rx_valid2 (1'b1),
      .phy_rx_signal2(phy_rx_signal[chip][2]),
      .phy_tx_data2  (phy_tx_data[chip][2]),
      .phy_tx_idle2  (phy_tx_idle[chip][2]),
      .phy_rate2     (),
      .rx_clk3       (rx_clk[chip][3]),
      .tx_clk3       (tx_clk[chip][3]),
      .rx_rst_n3     (rx_rst_n[chip][3]),
      .tx_rst_n3     (tx_rst_n[chip][3]),
      .phy_rx_data3  (phy_rx_data[chip][3]),
      .phy_rx_valid3 (1'b1),
      .phy_rx_signal3(phy_rx_signal[chip][3]),
      .phy_tx_data3  (phy_tx_data[chip][3]),
      .phy_tx_idle3  (phy_tx_idle[chip][3]),
      .phy_rate3     (),
      .core_clk      (core_clk[chip]),
      .core_rst_n    (core_rst_n),
      .port0_rx_data (port_rx_data[chip][0]),
      .port0_rx_valid(port_rx_valid[chip][0]),
      .port0_rx_ready(port_rx_ready[chip][0]),
      .port0_tx_data (port_tx_data[chip][0]),
      .port0_tx_valid(port_tx_valid[chip][0]),
      .port0_tx_ready(port_tx_ready[chip][0]),
      .port0_link_up (port_link_up[chip][0]),
      .port1_rx_data (port_rx_data[chip][1]),
      .port1_rx_valid(port_rx_valid[chip][1]),
      .port1_rx_ready(port_rx_ready[chip][1]),
      .port1_tx_data (port_tx_data[chip][1]),
      .port1_tx_valid(port_tx_valid[chip][1]),
      .port1_tx_ready(port_tx_ready[chip][1]),
      .port1_link_up (port_link_up[chip][1]),
      .cfg_clk       (cfg_clk),
      .cfg_rst_n     (cfg_rst_n),
      .reg_req       (reg_req[chip]),
      .reg_write     (reg_write[chip]),
      .reg_addr      (reg_addr[chip]),
      .reg_wdata     (reg_wdata[chip]),
      .reg_ack       (reg_ack[chip]),
      .reg_error     (reg_error[chip]),
      .reg_rdata     (reg_rdata[chip]),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       ('0),
      .scan_out      ()
    );
  end

  int errors = 0;

  // Register access on one chip
  task automatic register_access(input int chip, input bit write, input logic [11:0] address,
                                 input logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge cfg_clk);
    reg_write[chip] = write;
    reg_addr[chip]  = address;
    reg_wdata[chip] = wdata;
    reg_req[chip]   = 1'b1;
    while (!reg_ack[chip]) @(negedge cfg_clk);
    rdata = reg_rdata[chip];
    if (reg_error[chip]) begin
      $display("ERROR: register access to %h on chip %0d failed", address, chip);
      errors++;
    end
    reg_req[chip] = 1'b0;
    while (reg_ack[chip]) @(negedge cfg_clk);
  endtask

  // Numbered words from the sender's port 0, offered from the first cycle of its link up, and
  // checked in order on the receiver's port 0
  bit          offering = 1'b0;
  logic [31:0] sent;
  logic [31:0] expected;
  int          received;
  int          lost;
  int          wrong;

  function automatic logic [63:0] word_of(logic [31:0] number);
    return {number, ~number ^ 32'h5A5A_0000};
  endfunction

  // Drive every port bus: the numbered words on the sender's port 0, or random words on all
  // four ports in the lane reset test
  bit          random_traffic = 1'b0;
  logic [63:0] in_flight [2][2][$];

  for (genvar chip = 0; chip < 2; chip++) begin : g_port_bus
    for (genvar port = 0; port < 2; port++) begin : g_port
      logic [63:0] source_data;
      logic        source_valid = 1'b0;

      // Offer a new random word in about three of four cycles once the last one is taken, and
      // queue each word taken for the other chip
      always @(posedge core_clk[chip]) begin
        if (!random_traffic) begin
          source_valid <= 1'b0;
        end else if (!source_valid || port_tx_ready[chip][port]) begin
          if (source_valid) in_flight[chip][port].push_back(source_data);
          source_valid <= $urandom_range(3) != 0;
          source_data  <= {$urandom, $urandom};
        end
      end

      if (chip == SENDER && port == 0) begin : g_numbered
        assign port_tx_valid[chip][port] = random_traffic ? source_valid : offering && port_link_up[chip][port];
        assign port_tx_data[chip][port]  = random_traffic ? source_data : word_of(sent);
      end else begin : g_random
        assign port_tx_valid[chip][port] = random_traffic && source_valid;
        assign port_tx_data[chip][port]  = source_data;
      end
      assign port_rx_ready[chip][port] = 1'b1;
    end
  end

  always @(posedge core_clk[SENDER]) begin
    if (!random_traffic && port_tx_valid[SENDER][0] && port_tx_ready[SENDER][0]) sent <= sent + 32'd1;
  end

  always @(posedge core_clk[RECEIVER]) begin
    if (!random_traffic && port_rx_valid[RECEIVER][0] && port_rx_ready[RECEIVER][0]) begin
      if (port_rx_data[RECEIVER][0] === word_of(expected)) begin
        expected <= expected + 32'd1;
      end else if (port_rx_data[RECEIVER][0][31:0] === ~port_rx_data[RECEIVER][0][63:32] ^ 32'h5A5A_0000 &&
                   port_rx_data[RECEIVER][0][63:32] > expected) begin
        if (lost == 0) begin
          $display("ERROR: word %0d received at %0t ps, words %0d to %0d lost",
                   port_rx_data[RECEIVER][0][63:32], $time, expected, port_rx_data[RECEIVER][0][63:32] - 1);
        end
        lost <= lost + int'(port_rx_data[RECEIVER][0][63:32] - expected);
        expected <= port_rx_data[RECEIVER][0][63:32] + 32'd1;
      end else begin
        if (wrong < 5) begin
          $display("ERROR: %h received at %0t ps, expected word %0d", port_rx_data[RECEIVER][0], $time,
                   expected);
        end
        wrong <= wrong + 1;
      end
      received <= received + 1;
    end
  end

  // Times of one trial: the sender's entry into DATA and link up, the receiver's data state at
  // each lane's elastic buffer write side, and each receiving lane's first SKIP_END at its pins
  longint sender_data_ps;
  longint sender_link_ps;
  longint receiver_link_ps;
  longint write_data_ps [2];
  longint skip_end_ps [2];
  bit     timing_armed = 1'b0;

  always @(posedge core_clk[SENDER]) begin
    if (timing_armed && sender_data_ps < 0 && g_chip[SENDER].u_ll.u_lane0.core_sts_state == LANE_DATA) begin
      sender_data_ps = $time;
    end
    if (timing_armed && sender_link_ps < 0 && port_link_up[SENDER][0]) sender_link_ps = $time;
  end

  always @(posedge core_clk[RECEIVER]) begin
    if (timing_armed && receiver_link_ps < 0 && port_link_up[RECEIVER][0]) receiver_link_ps = $time;
  end

  always @(posedge rx_clk[RECEIVER][0]) begin
    if (timing_armed && write_data_ps[0] < 0 && g_chip[RECEIVER].u_ll.u_lane0.u_rx_buffer.data_state_rx) begin
      write_data_ps[0] = $time;
    end
  end

  always @(posedge rx_clk[RECEIVER][1]) begin
    if (timing_armed && write_data_ps[1] < 0 && g_chip[RECEIVER].u_ll.u_lane1.u_rx_buffer.data_state_rx) begin
      write_data_ps[1] = $time;
    end
  end

  // Find a SKIP_END entry at any bit offset of the receiving lanes' words: its control tag, and
  // the code in bytes 0, 1, 5, 6 and 7 with the seed's top bit zero
  for (genvar lane = 0; lane < 2; lane++) begin : g_skip_end
    logic [127:0] window = '0;

    always @(posedge rx_clk[RECEIVER][lane]) begin
      logic [127:0] next;
      next = {phy_rx_data[RECEIVER][lane], window[127:32]};
      if (timing_armed && skip_end_ps[lane] < 0 && phy_rx_signal[RECEIVER][lane]) begin
        for (int position = 32; position < 64; position++) begin
          logic [63:0] entry;
          entry = next[position +: 64];
          if ((gen2 ? next[position - 2 +: 2] == TAG_CONTROL :
                      next[position - 4 +: 4] == {TAG_CONTROL, TAG_CONTROL}) &&
              entry[7:0] == OS_SKIP_END && entry[15:8] == OS_SKIP_END && entry[39] == 1'b0 &&
              entry[47:40] == OS_SKIP_END && entry[55:48] == OS_SKIP_END &&
              entry[63:56] == OS_SKIP_END) begin
            skip_end_ps[lane] = $time;
          end
        end
      end
      window = next;
    end
  end

  // Count restarts of the receiving port as its link falls
  int receiver_link_drops = 0;
  bit receiver_link_last = 1'b0;

  always @(posedge core_clk[RECEIVER]) begin
    if (receiver_link_last && !port_link_up[RECEIVER][0] && timing_armed) receiver_link_drops++;
    receiver_link_last <= port_link_up[RECEIVER][0];
  end

  task automatic wait_link_up(int chip, string label);
    int waited;
    waited = 0;
    while (port_link_up[chip][0] !== 1'b1 && waited < 40000) begin
      #1000;
      waited++;
    end
    if (port_link_up[chip][0] !== 1'b1) begin
      $display("ERROR: %s: chip %0d link not up", label, chip);
      errors++;
    end
  endtask

  function automatic string relative(longint at_ps);
    if (at_ps < 0 || sender_data_ps < 0) return "none";
    return $sformatf("%0.1f ns", real'(at_ps - sender_data_ps) / 1000.0);
  endfunction

  // Run one trial from the moment the sender's link is about to come up: offer words for two
  // SKIP intervals, let them drain, and check the receiver's bus and status
  int trials = 0;
  int failed_trials = 0;

  task automatic run_trial(string label, int skew_ps);
    int          errors_before;
    longint      interval_ps;
    logic [31:0] value;
    logic [31:0] uncorrectable;
    logic [31:0] uncorrectable_before;
    errors_before = errors;
    trials++;
    register_access(RECEIVER, 1'b0, UNCORRECTABLE0, 32'h0, uncorrectable_before);
    wait_link_up(SENDER, label);
    interval_ps = longint'(lane_period_ps) * (BLOCK_ENTRIES * SKIP_INTERVAL + (gen2 ? 3 : 6)) * 66 / 32;
    #(2 * interval_ps);
    offering = 1'b0;
    #(64'd2_000_000);
    register_access(RECEIVER, 1'b0, ERROR_STATUS, 32'h0, value);
    register_access(RECEIVER, 1'b0, UNCORRECTABLE0, 32'h0, uncorrectable);
    uncorrectable -= uncorrectable_before;
    $display("%s: sender DATA at %0t ps; receiver data state at the write side lane 0 %s, lane 1 %s; first SKIP_END at the receiver's pins lane 0 %s, lane 1 %s; margins %s and %s; sender link up %s",
             label, sender_data_ps, relative(write_data_ps[0]), relative(write_data_ps[1]),
             relative(skip_end_ps[0]), relative(skip_end_ps[1]),
             (skip_end_ps[0] < 0 || write_data_ps[0] < 0) ? "none" : $sformatf("%0.1f ns", real'(skip_end_ps[0] - write_data_ps[0]) / 1000.0),
             (skip_end_ps[1] < 0 || write_data_ps[1] < 0) ? "none" : $sformatf("%0.1f ns", real'(skip_end_ps[1] - write_data_ps[1]) / 1000.0),
             relative(sender_link_ps));
    $display("%s: %0d words taken after link up, %0d received, %0d lost, %0d wrong, receiver link drops %0d, ERROR_STATUS %h, %0d blocks dropped",
             label, sent, received, lost, wrong, receiver_link_drops, value, uncorrectable);
    if (sent < 1000) begin
      $display("ERROR: %s: only %0d words taken", label, sent);
      errors++;
    end
    if (received != int'(sent) || lost != 0 || wrong != 0) begin
      $display("ERROR: %s: %0d of %0d words delivered", label, received - wrong, sent);
      errors++;
    end
    if (receiver_link_drops != 0 || value !== 32'h0 || uncorrectable !== 32'h0) begin
      $display("ERROR: %s: receiver restarted or set an error bit", label);
      errors++;
    end
    register_access(RECEIVER, 1'b1, ERROR_STATUS, 32'hFFFF_FFFF, value);
    if (errors != errors_before) begin
      failed_trials++;
      $display("%s: FAILED", label);
    end else begin
      $display("%s: ok", label);
    end
  endtask

  // Clear the trial's words and times, and offer words again
  task automatic arm_trial();
    sent = '0;
    expected = '0;
    received = 0;
    lost = 0;
    wrong = 0;
    receiver_link_drops = 0;
    sender_data_ps = -1;
    sender_link_ps = -1;
    receiver_link_ps = -1;
    write_data_ps = '{-1, -1};
    skip_end_ps = '{-1, -1};
    timing_armed = 1'b1;
    offering = 1'b1;
  endtask

  // Set the lines of one trial. The receiving direction gets the skew on lane 0 or lane 1,
  // and the return direction is short and even.
  localparam int BASE_LINE_PS = 6000;

  task automatic set_lines(int skew_ps, int late_lane);
    for (int lane = 0; lane < 4; lane++) begin
      int delay_ps;
      delay_ps = BASE_LINE_PS + (lane == late_lane ? skew_ps : 0);
      line_words[SENDER][lane] = (delay_ps - line_fraction_ps(SENDER, lane)) / lane_period_ps;
      line_words[RECEIVER][lane] = (BASE_LINE_PS - line_fraction_ps(RECEIVER, lane)) / lane_period_ps;
    end
  endtask

  function automatic string line_text();
    return $sformatf("lines to the receiver %0.1f and %0.1f ns",
                     real'(line_words[SENDER][0] * lane_period_ps + line_fraction_ps(SENDER, 0)) / 1000.0,
                     real'(line_words[SENDER][1] * lane_period_ps + line_fraction_ps(SENDER, 1)) / 1000.0);
  endfunction

  // Start of data: from reset and after a retrain, over a sweep of lane skews
  task automatic start_test();
    int          skews_ps[$];
    logic [31:0] control;
    logic [31:0] value;
    control = gen2 ? 32'h0000_0203 : 32'h0000_0303;
    skews_ps = '{0, 20000, 40000, 60000, 80000, 90000, 96000, 100000, 104000, 108000, 112000,
                 116000, 118000, 120000};
    foreach (skews_ps[index]) begin
      string label;
      int    late_lane;
      late_lane = index % 2;

      // From reset
      offering = 1'b0;
      timing_armed = 1'b0;
      core_rst_n = 1'b0;
      set_lines(skews_ps[index], late_lane);
      #(64'd200_000);
      core_rst_n = 1'b1;
      label = $sformatf("Gen %0d from reset, lane %0d late by %0d ns, %s", gen2 ? 2 : 3, late_lane,
                        skews_ps[index] / 1000, line_text());
      $display("%s: training", label);
      arm_trial();
      register_access(SENDER, 1'b1, LANE_CONTROL, control, value);
      register_access(RECEIVER, 1'b1, LANE_CONTROL, control, value);
      run_trial(label, skews_ps[index]);

      // After a retrain that the receiving port asks for on its lower lane
      label = $sformatf("Gen %0d after a retrain, lane %0d late by %0d ns, %s", gen2 ? 2 : 3,
                        late_lane, skews_ps[index] / 1000, line_text());
      $display("%s: retraining", label);
      timing_armed = 1'b0;
      register_access(RECEIVER, 1'b1, LANE_CONTROL, control | 32'h0001_0000, value);
      while (port_link_up[SENDER][0] !== 1'b0) #1000;
      arm_trial();
      run_trial(label, skews_ps[index]);
    end
    $display("start of data: %0d of %0d trials failed", failed_trials, trials);
  endtask

  // Receive clocks that stop as the link falls: the far end goes to electrical idle, and both
  // receive clocks of the near port stop right after its link up falls. Each near lane must
  // retrain once and then wait in SLOS1, sending training sets, until the training time-out.
  localparam int NEAR = RECEIVER;
  localparam int FAR  = SENDER;

  int slos2_entries [2];
  int slos1_entries [2];
  bit watching_states = 1'b0;
  logic [2:0] last_state [2];

  always @(posedge core_clk[NEAR]) begin
    logic [2:0] state [2];
    state[0] = g_chip[NEAR].u_ll.u_lane0.core_sts_state;
    state[1] = g_chip[NEAR].u_ll.u_lane1.core_sts_state;
    for (int lane = 0; lane < 2; lane++) begin
      if (watching_states && state[lane] != last_state[lane]) begin
        if (state[lane] == LANE_SLOS1 && last_state[lane] == LANE_IDLE) slos1_entries[lane]++;
        if (state[lane] == LANE_SLOS2) slos2_entries[lane]++;
        if (slos1_entries[lane] + slos2_entries[lane] <= 6) begin
          $display("near lane %0d: state %b to %b at %0t ps", lane, last_state[lane], state[lane], $time);
        end
      end
      last_state[lane] = state[lane];
    end
  end

  task automatic clock_stop_test();
    logic [31:0] control;
    logic [31:0] value;
    logic [31:0] retrains_before [2];
    longint      stop_ps;
    control = gen2 ? 32'h0000_0203 : 32'h0000_0303;
    set_lines(0, 0);
    #(64'd200_000);
    core_rst_n = 1'b1;
    register_access(FAR, 1'b1, LANE_CONTROL, control, value);
    register_access(NEAR, 1'b1, LANE_CONTROL, control, value);
    wait_link_up(NEAR, "clock stop");
    wait_link_up(FAR, "clock stop");
    #(64'd1_000_000);
    for (int lane = 0; lane < 2; lane++) begin
      register_access(NEAR, 1'b0, RETRAINS0 + 12'(4 * lane), 32'h0, retrains_before[lane]);
    end
    $display("clock stop: links up, near RETRAINS0 %0d, RETRAINS1 %0d", retrains_before[0],
             retrains_before[1]);

    // Far end to electrical idle, then stop the near port's receive clocks with its link
    slos1_entries = '{0, 0};
    slos2_entries = '{0, 0};
    watching_states = 1'b1;
    @(posedge core_clk[FAR]);
    line_cut[FAR][0] = 1'b1;
    line_cut[FAR][1] = 1'b1;
    $display("clock stop: far end in electrical idle at %0t ps", $time);
    while (port_link_up[NEAR][0] !== 1'b0) @(posedge core_clk[NEAR]);
    stop_rx_clock[NEAR][0] = 1'b1;
    stop_rx_clock[NEAR][1] = 1'b1;
    stop_ps = $time;
    $display("clock stop: near link down and receive clocks stopped at %0t ps, receive enable at rx_clk %b %b, block lock at rx_clk %b %b",
             stop_ps, g_chip[NEAR].u_ll.u_lane0.receive_enable_rx, g_chip[NEAR].u_ll.u_lane1.receive_enable_rx,
             g_chip[NEAR].u_ll.u_lane0.block_lock, g_chip[NEAR].u_ll.u_lane1.block_lock);

    // Four microseconds on, well inside the training time-out
    #(64'd4_000_000);
    for (int lane = 0; lane < 2; lane++) begin
      logic [31:0] retrains;
      logic [31:0] status;
      register_access(NEAR, 1'b0, RETRAINS0 + 12'(4 * lane), 32'h0, retrains);
      register_access(NEAR, 1'b0, LANE0_STATUS + 12'(4 * lane), 32'h0, status);
      $display("clock stop: near lane %0d: %0d retrains since the cut, %0d entries into SLOS1, %0d into SLOS2, state %b, transmitter idle %b",
               lane, retrains - retrains_before[lane], slos1_entries[lane], slos2_entries[lane],
               status[2:0], phy_tx_idle[NEAR][lane]);
      if (retrains - retrains_before[lane] != 1) begin
        $display("ERROR: near lane %0d retrained %0d times, once expected", lane,
                 retrains - retrains_before[lane]);
        errors++;
      end
      if (slos2_entries[lane] != 0 || slos1_entries[lane] != 1) begin
        $display("ERROR: near lane %0d entered SLOS1 %0d times and SLOS2 %0d times, once and never expected",
                 lane, slos1_entries[lane], slos2_entries[lane]);
        errors++;
      end
      if (status[2:0] !== LANE_SLOS1 || phy_tx_idle[NEAR][lane] !== 1'b0) begin
        $display("ERROR: near lane %0d not waiting in SLOS1 with its transmitter on", lane);
        errors++;
      end
    end
  endtask

  // Receive clocks that return after SLOS1 entry. The near port's receive clocks, both or one
  // alone, stop in DATA with traffic while the far end keeps sending. The near port retrains,
  // the far end follows it through IDLE, and the clocks run again once the near lanes wait in
  // SLOS1. The line keeps its delay, so an aligner that missed the receive reset still finds
  // the far end's blocks at its old offset.
  //
  // Bound on link up after the clocks return, in blocks of 6.6 ns at either rate. The header
  // search walks the offsets, and against training sets a wrong offset shows an invalid header
  // within 4 blocks, except where every set's header reads as valid (1 offset at Gen 3, 16 at
  // Gen 2 against SLOS2), which costs 8 headers and 16 blocks without SYNC. Walked from every
  // start, with the far end's sets changing from SLOS1 to SLOS2 at any time, lock takes at most
  // 263 blocks at Gen 3 and 520 at Gen 2. The far end has searched since its own SLOS1 entry,
  // so it locks no later. Training then needs three hops between the ends, each 8 sets (11
  // blocks with the SYNCs) and 5 blocks for a state to reach the line and its status to come
  // back, so 48 blocks. The TS2 hold adds 1,024 core cycles, the first transmit read comes at
  // most 32 blocks after DATA, and 16 blocks cover the receive reset, the code holds and the
  // start and data events. That is 359 blocks and the hold (3.33 us) at Gen 3 and 616 blocks
  // and the hold (5.03 us) at Gen 2, under the short training time-out of 8,192 cycles (7.7 us).
  function automatic longint return_bound_ps();
    return longint'(gen2 ? 520 + 96 : 263 + 96) * 6600 + longint'(1024) * core_period_ps;
  endfunction

  int return_points = 0;
  int failed_points = 0;

  task automatic clock_return_point(string label, bit [1:0] stopped, bit after_far, int offset_ns);
    logic [31:0] retrains_before [2];
    logic [31:0] value;
    longint      stop_ps;
    longint      near_slos1_ps;
    longint      far_slos1_ps;
    longint      reference_ps;
    longint      return_ps;
    bit          far_idle_seen;
    string       clocks;
    int          errors_before;
    errors_before = errors;
    return_points++;

    // Run traffic into the near port
    arm_trial();
    #(64'd1_000_000);
    if (received == 0 || lost != 0 || wrong != 0) begin
      $display("ERROR: %s: %0d words received, %0d lost, %0d wrong before the stop", label,
               received, lost, wrong);
      errors++;
    end
    for (int lane = 0; lane < 2; lane++) begin
      register_access(NEAR, 1'b0, RETRAINS0 + 12'(4 * lane), 32'h0, retrains_before[lane]);
    end

    // Stop the receive clocks in DATA
    slos1_entries = '{0, 0};
    slos2_entries = '{0, 0};
    watching_states = 1'b1;
    @(posedge core_clk[NEAR]);
    if (g_chip[NEAR].u_ll.u_lane0.core_sts_state != LANE_DATA ||
        g_chip[NEAR].u_ll.u_lane1.core_sts_state != LANE_DATA) begin
      $display("ERROR: %s: near lanes not in DATA at the stop", label);
      errors++;
    end
    offering = 1'b0;
    timing_armed = 1'b0;
    for (int lane = 0; lane < 2; lane++) stop_rx_clock[NEAR][lane] = stopped[lane];
    stop_ps = $time;
    clocks = stopped == 2'b11 ? "0 and 1" : $sformatf("%0d", stopped[1]);
    $display("%s: receive clocks %s stopped at %0t ps with %0d words received", label, clocks,
             stop_ps, received);

    // Wait for the near lanes in SLOS1, and the far end's SLOS1 entry after IDLE
    near_slos1_ps = -1;
    far_slos1_ps = -1;
    far_idle_seen = 1'b0;
    reference_ps = -1;
    while (reference_ps < 0 || $time < reference_ps + longint'(offset_ns) * 1000) begin
      @(posedge core_clk[NEAR]);
      if (g_chip[FAR].u_ll.u_lane0.core_sts_state == LANE_IDLE) far_idle_seen = 1'b1;
      if (far_idle_seen && far_slos1_ps < 0 && g_chip[FAR].u_ll.u_lane0.core_sts_state == LANE_SLOS1) begin
        far_slos1_ps = $time;
      end
      if (near_slos1_ps < 0 && slos1_entries[0] > 0 && slos1_entries[1] > 0) near_slos1_ps = $time;
      reference_ps = after_far ? far_slos1_ps : near_slos1_ps;
      if ($time - stop_ps > 64'd10_000_000) break;
    end
    if (reference_ps < 0) begin
      $display("ERROR: %s: no SLOS1 entry within 10 us of the stop (near %0t ps, far %0t ps)",
               label, near_slos1_ps, far_slos1_ps);
      errors++;
    end

    // Let the clocks run again while the near lanes wait in SLOS1, each at its first word in
    // the phase that its aligner holds
    for (int lane = 0; lane < 2; lane++) stop_rx_clock[NEAR][lane] = 1'b0;
    while (!(rx_clk_run[NEAR][0] && rx_clk_run[NEAR][1]) && $time - stop_ps < 64'd11_000_000) begin
      @(posedge core_clk[NEAR]);
    end
    return_ps = $time;
    arm_trial();
    $display("%s: near lanes enter SLOS1 %0.1f ns and the far end %0.1f ns after the stop, clocks run %0.1f ns after the near entry; at the return near states %b %b, far states %b %b, near SLOS2 entries %0d %0d",
             label, real'(near_slos1_ps - stop_ps) / 1000.0, real'(far_slos1_ps - stop_ps) / 1000.0,
             real'(return_ps - near_slos1_ps) / 1000.0,
             g_chip[NEAR].u_ll.u_lane0.core_sts_state, g_chip[NEAR].u_ll.u_lane1.core_sts_state,
             g_chip[FAR].u_ll.u_lane0.core_sts_state, g_chip[FAR].u_ll.u_lane1.core_sts_state,
             slos2_entries[0], slos2_entries[1]);
    if (!(rx_clk_run[NEAR][0] && rx_clk_run[NEAR][1])) begin
      $display("ERROR: %s: receive clocks still stopped", label);
      errors++;
    end
    if (far_slos1_ps < 0) begin
      $display("ERROR: %s: far end not through IDLE and back in SLOS1 when the clocks return", label);
      errors++;
    end
    for (int lane = 0; lane < 2; lane++) begin
      logic [2:0] state;
      state = lane == 0 ? g_chip[NEAR].u_ll.u_lane0.core_sts_state : g_chip[NEAR].u_ll.u_lane1.core_sts_state;
      if (stopped[lane] && state != LANE_SLOS1) begin
        $display("ERROR: %s: near lane %0d in state %b, not waiting in SLOS1, when its clock returns",
                 label, lane, state);
        errors++;
      end
      if (stopped[lane] && slos2_entries[lane] != 0) begin
        $display("ERROR: %s: near lane %0d entered SLOS2 %0d times before its clock returned",
                 label, lane, slos2_entries[lane]);
        errors++;
      end
    end

    // Clear what the stop left in the error status
    register_access(NEAR, 1'b0, ERROR_STATUS, 32'h0, value);
    $display("%s: ERROR_STATUS %h after the stop, cleared", label, value);
    register_access(NEAR, 1'b1, ERROR_STATUS, 32'hFFFF_FFFF, value);

    // Wait for both links, well past the bound
    while ((receiver_link_ps < 0 || sender_link_ps < 0) && $time - return_ps < 64'd20_000_000) begin
      @(posedge core_clk[NEAR]);
    end
    $display("%s: near link up %s and far link up %s after the clocks returned, bound %0.1f ns",
             label,
             receiver_link_ps < 0 ? "never" : $sformatf("%0.1f ns", real'(receiver_link_ps - return_ps) / 1000.0),
             sender_link_ps < 0 ? "never" : $sformatf("%0.1f ns", real'(sender_link_ps - return_ps) / 1000.0),
             real'(return_bound_ps()) / 1000.0);
    if (receiver_link_ps < 0 || sender_link_ps < 0 || receiver_link_ps - return_ps > return_bound_ps() ||
        sender_link_ps - return_ps > return_bound_ps()) begin
      $display("ERROR: %s: links not up within %0.1f ns of the return", label,
               real'(return_bound_ps()) / 1000.0);
      errors++;
    end

    // One retrain of each near lane for the one stop
    for (int lane = 0; lane < 2; lane++) begin
      logic [31:0] retrains;
      register_access(NEAR, 1'b0, RETRAINS0 + 12'(4 * lane), 32'h0, retrains);
      $display("%s: near lane %0d: %0d retrains since the stop, %0d entries into SLOS1", label, lane,
               retrains - retrains_before[lane], slos1_entries[lane]);
      if (retrains - retrains_before[lane] != 1) begin
        $display("ERROR: %s: near lane %0d retrained %0d times since the stop, once expected",
                 label, lane, retrains - retrains_before[lane]);
        errors++;
      end
    end
    watching_states = 1'b0;

    // Check the words sent after the far end's link up
    run_trial(label, 0);
    if (errors != errors_before) failed_points++;
  endtask

  task automatic clock_return_test(bit single_lane);
    logic [31:0] control;
    logic [31:0] value;
    int          offsets_ns[$];
    control = gen2 ? 32'h0000_0203 : 32'h0000_0303;
    return_aligned = 1'b1;
    offsets_ns = single_lane ? '{20, 60, 150, 400} : '{100, 600, 1200, 2000};
    set_lines(0, 0);
    #(64'd200_000);
    core_rst_n = 1'b1;
    register_access(FAR, 1'b1, LANE_CONTROL, control, value);
    register_access(NEAR, 1'b1, LANE_CONTROL, control, value);
    wait_link_up(NEAR, "clock return");
    wait_link_up(FAR, "clock return");
    foreach (offsets_ns[index]) begin
      string label;
      bit [1:0] stopped;
      stopped = single_lane ? 2'(1 << (index % 2)) : 2'b11;
      label = single_lane ?
              $sformatf("Gen %0d, receive clock %0d, return %0d ns after the far end's SLOS1 entry",
                        gen2 ? 2 : 3, index % 2, offsets_ns[index]) :
              $sformatf("Gen %0d, both receive clocks, return %0d ns after the near SLOS1 entry",
                        gen2 ? 2 : 3, offsets_ns[index]);
      clock_return_point(label, stopped, single_lane, offsets_ns[index]);
    end
    $display("clock return: %0d of %0d points failed", failed_points, return_points);
  endtask

  // Lane resets in traffic. Every word taken on a port bus is queued for the other chip's port,
  // which must deliver the queue in order. Words in flight when a port's link goes down may be
  // lost, so a gap is accepted only across a fall of that port's link on either chip.
  localparam int PATTERN_WORDS = 33;

  int          delivered [2][2];
  int          words_lost [2][2];
  int          words_wrong [2][2];
  int          link_falls [2];
  int          falls_at_word [2][2];
  int          link_drops [2][2];
  bit          link_last [2][2];
  bit          bus_checks = 1'b0;
  longint      pattern_start_ps [2][4];
  longint      pattern_first_ps [2][4];
  longint      tx_edge_ps [2][4];
  longint      leave_idle_ps [2][4];

  for (genvar chip = 0; chip < 2; chip++) begin : g_traffic
    for (genvar port = 0; port < 2; port++) begin : g_port
      // Match each word delivered by the other chip against the queue
      always @(posedge core_clk[1 - chip]) begin
        if (random_traffic && port_rx_valid[1 - chip][port] && port_rx_ready[1 - chip][port]) begin
          int position;
          position = -1;
          for (int index = 0; index < in_flight[chip][port].size() && position < 0; index++) begin
            if (in_flight[chip][port][index] === port_rx_data[1 - chip][port]) position = index;
          end
          if (position < 0) begin
            if (words_wrong[chip][port] < 5) begin
              $display("ERROR: chip %0d port %0d delivered %h at %0t ps, which chip %0d never sent",
                       1 - chip, port, port_rx_data[1 - chip][port], $time, chip);
            end
            words_wrong[chip][port]++;
            errors++;
          end else begin
            if (position > 0 && falls_at_word[chip][port] == link_falls[port]) begin
              $display("ERROR: chip %0d port %0d lost %0d words at %0t ps with its link up",
                       1 - chip, port, position, $time);
              errors++;
            end
            words_lost[chip][port] += position;
            repeat (position + 1) void'(in_flight[chip][port].pop_front());
            delivered[chip][port]++;
          end
          falls_at_word[chip][port] = link_falls[port];
        end
      end

      // Count the falls of each link, and hold both buses quiet while it is down
      always @(posedge core_clk[chip]) begin
        if (bus_checks) begin
          if (link_last[chip][port] && !port_link_up[chip][port]) begin
            link_falls[port]++;
            link_drops[chip][port]++;
          end
          if (port_link_up[chip][port] !== 1'b1 &&
              (port_tx_ready[chip][port] !== 1'b0 || port_rx_valid[chip][port] !== 1'b0)) begin
            $display("ERROR: chip %0d port %0d ready %b and valid %b at %0t ps with its link down",
                     chip, port, port_tx_ready[chip][port], port_rx_valid[chip][port], $time);
            errors++;
          end
        end
        link_last[chip][port] = port_link_up[chip][port] === 1'b1;
      end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic       idle_last = 1'b1;
      int         pattern_cycle = 0;
      logic [2:0] state;
      logic [2:0] state_last = LANE_IDLE;
      logic       dry;
      logic [2:0] read_state;

      if (lane == 0) begin : g_probe
        assign state      = g_chip[chip].u_ll.u_lane0.lane_state;
        assign dry        = g_chip[chip].u_ll.u_lane0.u_tx_fifo.underrun;
        assign read_state = g_chip[chip].u_ll.u_lane0.u_tx_fifo.tx_lane_state;
      end else if (lane == 1) begin : g_probe
        assign state      = g_chip[chip].u_ll.u_lane1.lane_state;
        assign dry        = g_chip[chip].u_ll.u_lane1.u_tx_fifo.underrun;
        assign read_state = g_chip[chip].u_ll.u_lane1.u_tx_fifo.tx_lane_state;
      end else if (lane == 2) begin : g_probe
        assign state      = g_chip[chip].u_ll.u_lane2.lane_state;
        assign dry        = g_chip[chip].u_ll.u_lane2.u_tx_fifo.underrun;
        assign read_state = g_chip[chip].u_ll.u_lane2.u_tx_fifo.tx_lane_state;
      end else begin : g_probe
        assign state      = g_chip[chip].u_ll.u_lane3.lane_state;
        assign dry        = g_chip[chip].u_ll.u_lane3.u_tx_fifo.underrun;
        assign read_state = g_chip[chip].u_ll.u_lane3.u_tx_fifo.tx_lane_state;
      end

      // Mark each transmit clock edge and the start of each 33-cycle pattern, which restarts
      // at the first word after electrical idle
      always @(posedge tx_clk[chip][lane]) begin
        if (idle_last && phy_tx_idle[chip][lane] === 1'b0) begin
          pattern_cycle = 0;
          pattern_first_ps[chip][lane] = $time;
        end else begin
          pattern_cycle = (pattern_cycle + 1) % PATTERN_WORDS;
        end
        if (pattern_cycle == 0) pattern_start_ps[chip][lane] = $time;
        idle_last = phy_tx_idle[chip][lane] !== 1'b0;
        tx_edge_ps[chip][lane] = $time;
      end

      // Mark the core edge at which the lane leaves IDLE
      always @(posedge core_clk[chip]) begin
        if (state_last == LANE_IDLE && state != LANE_IDLE) leave_idle_ps[chip][lane] = $time - core_period_ps;
        state_last = state;
      end

      // Show each read of a dry transmit FIFO, with the state code at the read side
      always @(posedge tx_clk[chip][lane]) begin
        if (random_traffic && dry === 1'b1) begin
          $display("chip %0d lane %0d: read of a dry transmit FIFO at %0t ps, state code %b, port link up %b",
                   chip, lane, $time, read_state, port_link_up[chip][lane / 2]);
        end
      end
    end
  end

  // Skew the lanes of each port in both directions by up to the 120 ns that a port must take
  task automatic set_skewed_lines();
    int skew_ps [2][4];
    skew_ps = '{'{0, 120000, 60000, 0}, '{120000, 0, 0, 90000}};
    for (int chip = 0; chip < 2; chip++) begin
      for (int lane = 0; lane < 4; lane++) begin
        line_words[chip][lane] = (BASE_LINE_PS + skew_ps[chip][lane] - line_fraction_ps(chip, lane)) /
                                 lane_period_ps;
      end
    end
  endtask

  task automatic wait_port_links(int port, longint limit_ps, output bit up);
    longint start_ps;
    start_ps = $time;
    while (!(port_link_up[NEAR][port] === 1'b1 && port_link_up[FAR][port] === 1'b1) &&
           $time - start_ps < limit_ps) begin
      @(posedge core_clk[NEAR]);
    end
    up = port_link_up[NEAR][port] === 1'b1 && port_link_up[FAR][port] === 1'b1;
  endtask

  // Wait until every bus has delivered some words more
  task automatic wait_traffic(int words, longint limit_ps, output bit flowing);
    int     counted [2][2];
    longint start_ps;
    counted = delivered;
    start_ps = $time;
    flowing = 1'b0;
    while (!flowing && $time - start_ps < limit_ps) begin
      @(posedge core_clk[NEAR]);
      flowing = 1'b1;
      for (int chip = 0; chip < 2; chip++) begin
        for (int port = 0; port < 2; port++) begin
          if (delivered[chip][port] - counted[chip][port] < words) flowing = 1'b0;
        end
      end
    end
  endtask

  function automatic int circular_distance(int a, int b, int period);
    int difference;
    difference = a > b ? a - b : b - a;
    return difference < period - difference ? difference : period - difference;
  endfunction

  // Core cycles from the edge that takes a reset's release to the lanes' exit from IDLE, taken
  // from each relink
  int    start_cycles = 6;
  int    reset_steps = 0;
  int    failed_steps = 0;
  string failed_labels [$];

  // Reset one near lane in traffic, with the core edge that first samples the reset at a set
  // phase in the partner lane's transmit pattern, and check the port after the relink
  task automatic lane_reset_step(int step, int lane, bit transmit, int phase_ps, int tolerance_ps,
                                 int hold_ns);
    int          partner;
    int          port;
    int          leader;
    int          follower;
    int          pattern_ps;
    int          offset_ps;
    int          errors_before;
    int          drops_before [2][2];
    logic [31:0] retrains_before [2];
    logic [31:0] retrains [2];
    logic [31:0] status [2];
    logic [31:0] value;
    longint      search_ps;
    longint      assert_ps;
    longint      release_ps;
    longint      link_ps;
    bit          up;
    bit          flowing;
    string       label;
    partner = lane ^ 1;
    port = lane / 2;
    leader = port == 0 ? 1 : 2;
    follower = leader ^ 1;
    pattern_ps = PATTERN_WORDS * lane_period_ps;
    errors_before = errors;
    reset_steps++;
    label = $sformatf("step %0d, %s%0d low for %0d ns", step, transmit ? "tx_rst_n" : "rx_rst_n",
                      lane, hold_ns);

    // Count the near port's retrains and both ports' restarts from here
    for (int side = 0; side < 2; side++) begin
      register_access(NEAR, 1'b0, RETRAINS0 + 12'(4 * (2 * port + side)), 32'h0, retrains_before[side]);
    end
    drops_before = link_drops;

    // Assert the reset a quarter cycle ahead of the core edge at the phase
    search_ps = $time;
    forever begin
      @(posedge core_clk[NEAR]);
      offset_ps = int'(($time + core_period_ps - pattern_start_ps[NEAR][partner]) % pattern_ps);
      if (circular_distance(offset_ps, phase_ps, pattern_ps) <= tolerance_ps) break;
      if ($time - search_ps > 64'd10_000_000) begin
        $display("ERROR: %s: no core edge within %0d ps of the phase in 10 us", label, tolerance_ps);
        errors++;
        break;
      end
    end
    #(core_period_ps / 4);
    if (transmit) tx_rst_n[NEAR][lane] = 1'b0;
    else rx_rst_n[NEAR][lane] = 1'b0;
    assert_ps = $time;

    // Take no word and deliver none while the lane is in reset, once the reset has crossed
    repeat (4) @(posedge core_clk[NEAR]);
    while ($time < assert_ps + longint'(hold_ns) * 1000) begin
      if (port_tx_ready[NEAR][port] !== 1'b0 || port_rx_valid[NEAR][port] !== 1'b0 ||
          port_link_up[NEAR][port] !== 1'b0) begin
        $display("ERROR: %s: port %0d link up %b, ready %b, valid %b at %0t ps in the reset", label,
                 port, port_link_up[NEAR][port], port_tx_ready[NEAR][port], port_rx_valid[NEAR][port],
                 $time);
        errors++;
      end
      @(posedge core_clk[NEAR]);
    end

    // The reset is held past the warm-reset time, so its release starts the port again. Release
    // it at the core edge that puts that start between the follower's and the leader's
    // transmit clock edges, 377 ps apart, so that the leader samples the state code first and
    // leads by nearly one tx_clk period, the largest lead that the common start allows. Its
    // credits then wait longest for the follower's, and the most are in flight when a later
    // reset takes the link down.
    forever begin
      longint start_fs;
      longint period_fs;
      @(posedge core_clk[NEAR]);
      period_fs = 2 * half_period_fs(NEAR, follower);
      start_fs = (longint'($time) + longint'(start_cycles + 1) * core_period_ps - tx_edge_ps[NEAR][follower]) * 1000;
      if (start_fs % period_fs >= 80_000 && start_fs % period_fs <= 300_000) break;
    end
    #(core_period_ps / 4);
    if (transmit) tx_rst_n[NEAR][lane] = 1'b1;
    else rx_rst_n[NEAR][lane] = 1'b1;
    release_ps = $time;

    // Read the lane's status in the first register cycle after the reset ends
    register_access(NEAR, 1'b0, LANE0_STATUS + 12'(4 * lane), 32'h0, value);

    // Wait for both chips' links and for words on all four buses
    wait_port_links(port, 64'd30_000_000, up);
    link_ps = $time;
    if (!up) begin
      $display("ERROR: %s: port %0d links not up within 30 us of the release", label, port);
      errors++;
    end
    start_cycles = int'((leave_idle_ps[NEAR][lane] - release_ps - core_period_ps / 4) / core_period_ps);
    wait_traffic(64, 64'd5_000_000, flowing);
    if (!flowing) begin
      $display("ERROR: %s: fewer than 64 words on some bus within 5 us of link up", label);
      errors++;
    end

    // No error bit on either chip, then clear the register for the next step
    for (int chip = 0; chip < 2; chip++) begin
      register_access(chip, 1'b0, ERROR_STATUS, 32'h0, status[chip]);
      if (status[chip][7:4] !== 4'h0) begin
        $display("ERROR: %s: chip %0d ERROR_STATUS %h, transmit underrun on lanes %b", label, chip,
                 status[chip], status[chip][7:4]);
        errors++;
      end else if (status[chip] !== 32'h0) begin
        $display("ERROR: %s: chip %0d ERROR_STATUS %h", label, chip, status[chip]);
        errors++;
      end
      register_access(chip, 1'b1, ERROR_STATUS, 32'h0000_FFFF, value);
    end

    // One retrain of each near lane of the port, and one restart of that port on each chip
    for (int side = 0; side < 2; side++) begin
      register_access(NEAR, 1'b0, RETRAINS0 + 12'(4 * (2 * port + side)), 32'h0, retrains[side]);
      if (retrains[side] - retrains_before[side] != 1) begin
        $display("ERROR: %s: lane %0d retrained %0d times, once expected", label, 2 * port + side,
                 retrains[side] - retrains_before[side]);
        errors++;
      end
    end
    for (int chip = 0; chip < 2; chip++) begin
      for (int other = 0; other < 2; other++) begin
        if (link_drops[chip][other] - drops_before[chip][other] != (other == port ? 1 : 0)) begin
          $display("ERROR: %s: chip %0d port %0d link fell %0d times", label, chip, other,
                   link_drops[chip][other] - drops_before[chip][other]);
          errors++;
        end
      end
    end

    $display("%s: phase %0.2f ns in lane %0d's pattern, links up %0.1f ns after the release with lane %0d %0.2f ns ahead, ERROR_STATUS %h near and %h far, %0d %0d %0d %0d words delivered, %0d lost: %s",
             label, real'(offset_ps) / 1000.0, partner, real'(link_ps - release_ps) / 1000.0, leader,
             real'(pattern_first_ps[NEAR][follower] - pattern_first_ps[NEAR][leader]) / 1000.0,
             status[NEAR], status[FAR], delivered[0][0], delivered[0][1], delivered[1][0],
             delivered[1][1], words_lost[0][0] + words_lost[0][1] + words_lost[1][0] + words_lost[1][1],
             errors == errors_before ? "ok" : "FAILED");
    if (errors != errors_before) begin
      failed_steps++;
      failed_labels.push_back(label);
    end
  endtask

  task automatic lane_reset_test();
    logic [31:0] control;
    logic [31:0] value;
    bit          up;
    bit          flowing;
    control = gen2 ? 32'h0000_020F : 32'h0000_030F;

    // Bring up both bonded ports with random words on every bus, each port's transmit clocks
    // off nominal within the 300 ppm that a lane clock may run
    port_ppm = '{'{-200, 120}, '{250, -150}};
    set_skewed_lines();
    #(64'd200_000);
    core_rst_n = 1'b1;
    random_traffic = 1'b1;
    register_access(FAR, 1'b1, LANE_CONTROL, control, value);
    register_access(NEAR, 1'b1, LANE_CONTROL, control, value);
    for (int port = 0; port < 2; port++) begin
      wait_port_links(port, 64'd40_000_000, up);
      if (!up) begin
        $display("ERROR: lane reset: port %0d links not up", port);
        errors++;
      end
    end
    bus_checks = 1'b1;
    wait_traffic(64, 64'd5_000_000, flowing);
    for (int chip = 0; chip < 2; chip++) begin
      register_access(chip, 1'b0, ERROR_STATUS, 32'h0, value);
      $display("lane reset: chip %0d links up, ERROR_STATUS %h, cleared", chip, value);
      register_access(chip, 1'b1, ERROR_STATUS, 32'h0000_FFFF, value);
    end

    // Walk the phase of the core edge that takes each reset across a whole read interval of the
    // partner lane. The partner leaves DATA a fixed number of core cycles after that edge, so
    // whether its FIFO is dry at its last reads depends on the edge's phase against its read
    // requests and on the credits in flight. The requests come every 2 tx_clk cycles at Gen 2
    // (6.4 ns, and 9.6 ns once near the end of each pattern) and every 4 or 5 at Gen 3 (6.4 or
    // 8 ns). 32 steps of 250 ps, each edge within 100 ps of its step, cover 0 to 7.85 ns after
    // the start of the partner's 33-cycle pattern, which holds a whole read interval at both
    // rates. The ppm offsets move the core edges against the tx_clk edges from one relink to the
    // next. On the RTL of version 2.4 the underrun shows at Gen 2 in one window, 4.9 to 5.6 ns
    // into the pattern, that three of the steps fall in.
    for (int step = 0; step < 32; step++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int kind = 0; kind < 2; kind++) begin
          lane_reset_step(step, lane, kind == 1, 250 * step, 100, 300 + (7 * step + 3 * lane + kind) * 37 % 151);
        end
      end
    end
    $display("lane reset: %0d of %0d resets failed", failed_steps, reset_steps);
    foreach (failed_labels[index]) $display("lane reset: failed %s", failed_labels[index]);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "start";
    for (int chip = 0; chip < 2; chip++) begin
      reg_req[chip] = 1'b0;
      reg_write[chip] = 1'b0;
      reg_addr[chip] = '0;
      reg_wdata[chip] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        line_cut[chip][lane] = 1'b0;
        stop_rx_clock[chip][lane] = 1'b0;
      end
    end
    set_lines(0, 0);
    $display("brubru_ll_pair_tb: two tops facing each other, test %s, Gen %0d, core period %0d ps",
             test, gen2 ? 2 : 3, core_period_ps);
    repeat (20) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    case (test)
      "start":      start_test();
      "clock_stop": clock_stop_test();
      "clock_return": clock_return_test(1'b0);
      "clock_return_lane": clock_return_test(1'b1);
      "lane_reset": lane_reset_test();
      default: begin
        $display("ERROR: unknown test %s", test);
        errors++;
      end
    endcase

    if (errors == 0) begin
      $display("PASS brubru_ll_pair_tb");
    end else begin
      $display("FAIL brubru_ll_pair_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd4_000_000_000);
    $display("FAIL brubru_ll_pair_tb: watchdog");
    $finish;
  end

endmodule
