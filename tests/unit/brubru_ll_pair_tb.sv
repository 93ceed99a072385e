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
  logic [63:0] port_rx_data [2];
  logic        port_rx_valid [2];
  logic        port_rx_ready [2];
  logic [63:0] port_tx_data [2];
  logic        port_tx_valid [2];
  logic        port_tx_ready [2];
  logic        port_link_up [2];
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

  for (genvar chip = 0; chip < 2; chip++) begin : g_chip
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [32:0] history [HISTORY];
      int          newest = 0;

      initial begin
        tx_clk[chip][lane] = 1'b0;
        #(1000 + chip * 541 + lane * 377);
        forever #(lane_period_ps / 2) tx_clk[chip][lane] = ~tx_clk[chip][lane];
      end

      initial begin
        rx_clk_free[1 - chip][lane] = 1'b0;
        rx_clk_run[1 - chip][lane] = 1'b1;
        line_phase[1 - chip][lane] = 0;
        held_phase[1 - chip][lane] = 0;
        pattern_starts[1 - chip][lane] = 0;
        starts_at_stop[1 - chip][lane] = 0;
        line_idle_last[1 - chip][lane] = 1'b1;
        #(1000 + chip * 541 + lane * 377 + line_fraction_ps(chip, lane));
        forever #(lane_period_ps / 2) rx_clk_free[1 - chip][lane] = ~rx_clk_free[1 - chip][lane];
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
      .rx_rst_n0     (1'b1),
      .tx_rst_n0     (1'b1),
      .phy_rx_data0  (phy_rx_data[chip][0]),
      .phy_rx_valid0 (1'b1),
      .phy_rx_signal0(phy_rx_signal[chip][0]),
      .phy_tx_data0  (phy_tx_data[chip][0]),
      .phy_tx_idle0  (phy_tx_idle[chip][0]),
      .phy_rate0     (),
      .rx_clk1       (rx_clk[chip][1]),
      .tx_clk1       (tx_clk[chip][1]),
      .rx_rst_n1     (1'b1),
      .tx_rst_n1     (1'b1),
      .phy_rx_data1  (phy_rx_data[chip][1]),
      .phy_rx_valid1 (1'b1),
      .phy_rx_signal1(phy_rx_signal[chip][1]),
      .phy_tx_data1  (phy_tx_data[chip][1]),
      .phy_tx_idle1  (phy_tx_idle[chip][1]),
      .phy_rate1     (),
      .rx_clk2       (rx_clk[chip][2]),
      .tx_clk2       (tx_clk[chip][2]),
      .rx_rst_n2     (1'b1),
      .tx_rst_n2     (1'b1),
      .phy_rx_data2  (phy_rx_data[chip][2]),
      .phy_rx_valid2 (1'b1),
      .phy_rx_signal2(phy_rx_signal[chip][2]),
      .phy_tx_data2  (phy_tx_data[chip][2]),
      .phy_tx_idle2  (phy_tx_idle[chip][2]),
      .phy_rate2     (),
      .rx_clk3       (rx_clk[chip][3]),
      .tx_clk3       (tx_clk[chip][3]),
      .rx_rst_n3     (1'b1),
      .tx_rst_n3     (1'b1),
      .phy_rx_data3  (phy_rx_data[chip][3]),
      .phy_rx_valid3 (1'b1),
      .phy_rx_signal3(phy_rx_signal[chip][3]),
      .phy_tx_data3  (phy_tx_data[chip][3]),
      .phy_tx_idle3  (phy_tx_idle[chip][3]),
      .phy_rate3     (),
      .core_clk      (core_clk[chip]),
      .core_rst_n    (core_rst_n),
      .port0_rx_data (port_rx_data[chip]),
      .port0_rx_valid(port_rx_valid[chip]),
      .port0_rx_ready(port_rx_ready[chip]),
      .port0_tx_data (port_tx_data[chip]),
      .port0_tx_valid(port_tx_valid[chip]),
      .port0_tx_ready(port_tx_ready[chip]),
      .port0_link_up (port_link_up[chip]),
      .port1_rx_data (),
      .port1_rx_valid(),
      .port1_rx_ready(1'b1),
      .port1_tx_data ('0),
      .port1_tx_valid(1'b0),
      .port1_tx_ready(),
      .port1_link_up (),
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

  assign port_tx_valid[SENDER]   = offering && port_link_up[SENDER];
  assign port_tx_data[SENDER]    = word_of(sent);
  assign port_tx_valid[RECEIVER] = 1'b0;
  assign port_tx_data[RECEIVER]  = '0;
  assign port_rx_ready[SENDER]   = 1'b1;
  assign port_rx_ready[RECEIVER] = 1'b1;

  always @(posedge core_clk[SENDER]) begin
    if (port_tx_valid[SENDER] && port_tx_ready[SENDER]) sent <= sent + 32'd1;
  end

  always @(posedge core_clk[RECEIVER]) begin
    if (port_rx_valid[RECEIVER] && port_rx_ready[RECEIVER]) begin
      if (port_rx_data[RECEIVER] === word_of(expected)) begin
        expected <= expected + 32'd1;
      end else if (port_rx_data[RECEIVER][31:0] === ~port_rx_data[RECEIVER][63:32] ^ 32'h5A5A_0000 &&
                   port_rx_data[RECEIVER][63:32] > expected) begin
        if (lost == 0) begin
          $display("ERROR: word %0d received at %0t ps, words %0d to %0d lost",
                   port_rx_data[RECEIVER][63:32], $time, expected, port_rx_data[RECEIVER][63:32] - 1);
        end
        lost <= lost + int'(port_rx_data[RECEIVER][63:32] - expected);
        expected <= port_rx_data[RECEIVER][63:32] + 32'd1;
      end else begin
        if (wrong < 5) begin
          $display("ERROR: %h received at %0t ps, expected word %0d", port_rx_data[RECEIVER], $time,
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
    if (timing_armed && sender_link_ps < 0 && port_link_up[SENDER]) sender_link_ps = $time;
  end

  always @(posedge core_clk[RECEIVER]) begin
    if (timing_armed && receiver_link_ps < 0 && port_link_up[RECEIVER]) receiver_link_ps = $time;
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
    if (receiver_link_last && !port_link_up[RECEIVER] && timing_armed) receiver_link_drops++;
    receiver_link_last <= port_link_up[RECEIVER];
  end

  task automatic wait_link_up(int chip, string label);
    int waited;
    waited = 0;
    while (port_link_up[chip] !== 1'b1 && waited < 40000) begin
      #1000;
      waited++;
    end
    if (port_link_up[chip] !== 1'b1) begin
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
      while (port_link_up[SENDER] !== 1'b0) #1000;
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
    while (port_link_up[NEAR] !== 1'b0) @(posedge core_clk[NEAR]);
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
    #(64'd2_000_000_000);
    $display("FAIL brubru_ll_pair_tb: watchdog");
    $finish;
  end

endmodule
