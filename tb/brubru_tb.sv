// Brubru-LL top-level testbench

module brubru_tb;
  import line_format::*;
  import channel_model::*;
  import link_partner_model::*;

  // Register map
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_LANE_CONTROL  = 12'h004;
  localparam bit [11:0] REG_PORT_CONTROL  = 12'h008;
  localparam bit [11:0] REG_LANE_STATUS   = 12'h010;
  localparam bit [11:0] REG_PORT_STATUS   = 12'h020;
  localparam bit [11:0] REG_ERROR_STATUS  = 12'h030;
  localparam bit [11:0] REG_CORRECTED     = 12'h040;
  localparam bit [11:0] REG_UNCORRECTABLE = 12'h050;
  localparam bit [11:0] REG_RETRAINS      = 12'h060;
  localparam bit [31:0] ID_VALUE          = 32'h4242_4C4C;
  localparam bit [31:0] SHORT_TIMERS      = 32'h0000_0200;
  localparam bit [31:0] RATE_GEN3         = 32'h0000_0100;

  // Lane states as LANE_STATUS reports them
  localparam bit [2:0] CODE_DATA = 3'b111;

  // Training timers in core cycles
  localparam int WARM_RESET_CYCLES     = 16384;
  localparam int TIME_OUT_CYCLES       = 262144;
  localparam int TIME_OUT_SHORT_CYCLES = 8192;

  // Run settings
  string   test = "workload";
  int      seed = 1;
  real     core_period = 0.941;
  realtime time_limit = 100000;
  bit      gen3 = 1;

  // DUT ports
  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        cfg_clk = 0;
  logic        cfg_rst_n = 0;
  logic [3:0]  rx_clk = 0;
  logic [3:0]  tx_clk = 0;
  logic [3:0]  rx_rst_n = 0;
  logic [3:0]  tx_rst_n = 0;
  logic [31:0] phy_rx_data [4];
  logic [3:0]  phy_rx_valid = 0;
  logic [3:0]  phy_rx_signal = 0;
  wire  [31:0] phy_tx_data [4];
  wire  [3:0]  phy_tx_idle;
  wire  [3:0]  phy_rate;
  logic [63:0] port_tx_data [2];
  logic [1:0]  port_tx_valid = 0;
  logic [1:0]  port_rx_ready = 0;
  wire  [63:0] port_rx_data [2];
  wire  [1:0]  port_rx_valid;
  wire  [1:0]  port_tx_ready;
  wire  [1:0]  port_link_up;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire         reg_ack;
  wire         reg_error;
  wire  [31:0] reg_rdata;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [brubru_pkg::SCAN_CHAINS-1:0] scan_in = 0;
  wire  [brubru_pkg::SCAN_CHAINS-1:0] scan_out;

  brubru_ll dut (
    .rx_clk0(rx_clk[0]), .tx_clk0(tx_clk[0]), .rx_rst_n0(rx_rst_n[0]), .tx_rst_n0(tx_rst_n[0]),
    .phy_rx_data0(phy_rx_data[0]), .phy_rx_valid0(phy_rx_valid[0]), .phy_rx_signal0(phy_rx_signal[0]),
    .phy_tx_data0(phy_tx_data[0]), .phy_tx_idle0(phy_tx_idle[0]), .phy_rate0(phy_rate[0]),
    .rx_clk1(rx_clk[1]), .tx_clk1(tx_clk[1]), .rx_rst_n1(rx_rst_n[1]), .tx_rst_n1(tx_rst_n[1]),
    .phy_rx_data1(phy_rx_data[1]), .phy_rx_valid1(phy_rx_valid[1]), .phy_rx_signal1(phy_rx_signal[1]),
    .phy_tx_data1(phy_tx_data[1]), .phy_tx_idle1(phy_tx_idle[1]), .phy_rate1(phy_rate[1]),
    .rx_clk2(rx_clk[2]), .tx_clk2(tx_clk[2]), .rx_rst_n2(rx_rst_n[2]), .tx_rst_n2(tx_rst_n[2]),
    .phy_rx_data2(phy_rx_data[2]), .phy_rx_valid2(phy_rx_valid[2]), .phy_rx_signal2(phy_rx_signal[2]),
    .phy_tx_data2(phy_tx_data[2]), .phy_tx_idle2(phy_tx_idle[2]), .phy_rate2(phy_rate[2]),
    .rx_clk3(rx_clk[3]), .tx_clk3(tx_clk[3]), .rx_rst_n3(rx_rst_n[3]), .tx_rst_n3(tx_rst_n[3]),
    .phy_rx_data3(phy_rx_data[3]), .phy_rx_valid3(phy_rx_valid[3]), .phy_rx_signal3(phy_rx_signal[3]),
    .phy_tx_data3(phy_tx_data[3]), .phy_tx_idle3(phy_tx_idle[3]), .phy_rate3(phy_rate[3]),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .port0_rx_data(port_rx_data[0]), .port0_rx_valid(port_rx_valid[0]), .port0_rx_ready(port_rx_ready[0]),
    .port0_tx_data(port_tx_data[0]), .port0_tx_valid(port_tx_valid[0]), .port0_tx_ready(port_tx_ready[0]),
    .port0_link_up(port_link_up[0]),
    .port1_rx_data(port_rx_data[1]), .port1_rx_valid(port_rx_valid[1]), .port1_rx_ready(port_rx_ready[1]),
    .port1_tx_data(port_tx_data[1]), .port1_tx_valid(port_tx_valid[1]), .port1_tx_ready(port_tx_ready[1]),
    .port1_link_up(port_link_up[1]),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_error(reg_error), .reg_rdata(reg_rdata),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Far end and channel of every lane
  link_partner partner [2];
  channel      line [4];

  // Bench state shared by the processes
  int      errors;
  string   first_error;
  bit      judge;
  longint  random_state = 1;

  // Reporting
  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 20) $display("ERROR %s (at %0.1f ns)", text, $realtime);
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  // Draw from the bench's own generator, so that runs repeat whatever the simulator seeds
  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'((random_state >> 11) % longint'(limit));
  endfunction

  task automatic finish_run();
    for (int p = 0; p < 2; p++) begin
      if (partner[p] != null && partner[p].errors > 0 && errors == 0) fail(partner[p].first_error);
      note($sformatf("port %0d: %0d words received and %0d sent, %0d blocks taken by the far end, %0d and %0d words lost at retrains, %0d blocks dropped",
                     p, rx_words[p], tx_words[p], partner[p].dut_blocks, lost_to_retrain[p], tx_lost[p], dropped_blocks[p]));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors; first: %s", errors, first_error);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  // Watchdog and early stop
  initial begin
    #1;
    forever begin
      #50;
      for (int p = 0; p < 2; p++) begin
        if (partner[p] != null && partner[p].errors > 0 && errors == 0) fail(partner[p].first_error);
      end
      if (errors > 0) begin
        #200;
        finish_run();
      end
      if ($realtime > time_limit) begin
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test, time_limit));
        finish_run();
      end
    end
  end

  // Clocks
  real  rx_period [4];
  real  tx_period [4];
  real  rx_phase [4];
  real  tx_phase [4];
  bit   rx_running [4];
  logic [3:0] rx_line_clk = 0;
  real  cfg_period = 10.0;

  // The event check stops some tx_clk pins for a while, outside the clocking table
  logic [3:0] tx_hold = 0;

  // Edges come from a running sum, so that a period with a ppm offset keeps its mean at 1 ps resolution
  initial begin
    realtime next_edge;
    #1;
    next_edge = $realtime;
    forever begin
      next_edge += core_period / 2;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    realtime next_edge;
    #3.3;
    next_edge = $realtime;
    forever begin
      next_edge += cfg_period / 2;
      #(next_edge - $realtime);
      cfg_clk = ~cfg_clk;
    end
  end

  // The recovered clock at the DUT can stop while the far end keeps sending on rx_line_clk
  for (genvar n = 0; n < 4; n++) begin : g_clock
    initial begin
      realtime next_edge;
      #1;
      #(rx_phase[n]);
      next_edge = $realtime;
      forever begin
        next_edge += rx_period[n] / 2;
        #(next_edge - $realtime);
        rx_line_clk[n] = ~rx_line_clk[n];
        if (rx_running[n] || rx_clk[n]) rx_clk[n] = rx_line_clk[n];
      end
    end

    initial begin
      realtime next_edge;
      #1;
      #(tx_phase[n]);
      next_edge = $realtime;
      forever begin
        next_edge += tx_period[n] / 2;
        #(next_edge - $realtime);
        if (!tx_hold[n] || tx_clk[n]) tx_clk[n] = ~tx_clk[n];
      end
    end
  end

  function automatic real lane_period(bit fast, real ppm);
    return (fast ? 1.6 : 3.2) * (1.0 + ppm * 1e-6);
  endfunction

  // PHY side of each lane
  longint rx_cycles [4];
  longint tx_cycles [4];
  realtime tx_last_edge [4];
  bit     lane_gen3 [4];
  real    rx_ppm [2];
  real    tx_ppm [2];

  // First change of electrical idle on each lane since the test cleared them
  realtime send_start [4];
  realtime send_stop [4];

  // Last time the far end's signal went away at each lane's pins
  realtime signal_lost [4];

  // Entries that the far end received beyond the SKIP schedule, one pair for each dry read at Gen 3
  int extra_entries [4];
  int intervals_closed [4];
  int interval_entries [4];
  int far_skips [4];

  // Close a SKIP interval at the far end's SKIP_END and keep its excess
  function automatic void count_interval(int n);
    link_partner far_end = partner[n/2];
    int i = n % 2;

    if (!far_end.framed[i]) begin
      far_skips[n] = 0;
      return;
    end
    if (far_end.rx_skips[i] == 0) begin
      if (far_skips[n] > 0 && far_end.rx_blocks_since_skip[i] == 0 && far_end.rx_entry[i] == 0) begin
        extra_entries[n] += interval_entries[n] - SKIP_INTERVAL * BLOCK_ENTRIES;
        intervals_closed[n]++;
      end
      interval_entries[n] = far_end.rx_blocks_since_skip[i] * BLOCK_ENTRIES + far_end.rx_entry[i];
    end
    far_skips[n] = far_end.rx_skips[i];
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_lane
    always @(posedge rx_line_clk[n]) begin
      bit [131:0] bits;
      line_info_t info;
      bit [31:0] word;
      bit idle;

      if (partner[n/2] != null) begin
        while (line[n].needs_block()) begin
          partner[n/2].next_block(n % 2, bits, info);
          line[n].push_block(bits, info);
        end
        line[n].pop_word(word, idle, $realtime);
        while (line[n].seen_serial.size() > 0) begin
          partner[n/2].note_last_symbol(line[n].seen_serial.pop_front(), line[n].seen_time.pop_front());
        end
        phy_rx_data[n] <= word;
        phy_rx_valid[n] <= !idle;
        if (idle && phy_rx_signal[n] === 1'b1) signal_lost[n] = $realtime;
        phy_rx_signal[n] <= !idle;
      end
      rx_cycles[n]++;
    end

    always @(posedge tx_clk[n]) begin
      bit saw_ts;

      if (judge && phy_tx_idle[n] === 1'b0 && $isunknown(phy_tx_data[n])) fail($sformatf("phy_tx_data%0d is unknown while the lane sends", n));
      if (judge && phy_tx_idle[n] === 1'b0 && send_start[n] < 0) send_start[n] = $realtime;
      if (judge && phy_tx_idle[n] === 1'b1 && send_start[n] >= 0 && send_stop[n] < 0) send_stop[n] = $realtime;

      // A lane may send TS1 only once it has received 8 countable training blocks since the line was idle
      if (partner[n/2] != null) begin
        saw_ts = partner[n/2].count_ts[n % 2] > 0;
        partner[n/2].receive_word(n % 2, phy_tx_data[n], phy_tx_idle[n] !== 1'b0, tx_last_edge[n]);
        count_interval(n);
        if (!saw_ts && partner[n/2].count_ts[n % 2] > 0 && line[n].train_delivered < 8) begin
          fail($sformatf("lane %0d sent TS1 after receiving only %0d SLOS2, TS1 or TS2 blocks", n, line[n].train_delivered));
        end
      end
      tx_last_edge[n] = $realtime;
      tx_cycles[n]++;

      // Follow the rate that the DUT asks of its PHY
      if (judge && (phy_rate[n] === 1'b0 || phy_rate[n] === 1'b1) && phy_rate[n] != lane_gen3[n]) begin
        lane_gen3[n] = phy_rate[n];
        rx_period[n] = lane_period(lane_gen3[n], rx_ppm[n/2]);
        tx_period[n] = lane_period(lane_gen3[n], tx_ppm[n/2]);
        line[n].gen3 = lane_gen3[n];
        if (n % 2 == 0 || partner[n/2].single_lane) begin
          partner[n/2].gen3 = lane_gen3[n];
          partner[n/2].drop_lock(0);
          partner[n/2].drop_lock(1);
        end
        note($sformatf("lane %0d now at Gen %0d", n, lane_gen3[n] ? 3 : 2));
      end
    end
  end

  // Transmit source, bench to DUT
  typedef enum int {SOURCE_OFF, SOURCE_FULL, SOURCE_RANDOM, SOURCE_BURST} source_t;
  source_t tx_mode [2];
  int      tx_load_pct [2];
  int      tx_burst [2];
  longint  tx_seq [2];
  longint  tx_expect [2];
  longint  tx_base [2];
  realtime tx_accept_time [2][$];
  int      tx_accept_epoch [2][$];

  // Receive side, DUT to bench
  longint  rx_next [2];
  bit      rx_pending [2];
  bit [63:0] rx_pending_data [2];
  realtime rx_appeared [2];
  bit      garble_ok [2];
  int      garbled [2];
  longint  drop_from [2];
  longint  drop_to [2];
  bit      drop_expected [2][longint];
  bit      drop_seen [2][longint];
  int      dropped_blocks [2];
  int      lost_to_retrain [2];
  int      tx_lost [2];
  bit      tx_dry_ok [2];

  // Link state
  bit      link_was_up [2];
  int      epoch [2];
  realtime core_edge_last;

  // Counts for the rate window
  longint  rx_words [2];
  longint  tx_words [2];

  // Latency results
  bit      check_rx_bound;
  realtime rx_latency_max;
  realtime tx_latency_max;
  int      rx_latency_count;
  int      tx_latency_count;
  realtime first_latency [2][$];
  int      first_session_seen [2];

  function automatic real rx_bound(int p);
    return 6 * rx_period[2*p] + 16 * core_period;
  endfunction

  function automatic real tx_bound(int p);
    return 8 * core_period + 8 * tx_period[2*p];
  endfunction

  // Excuse a word of the far end missing before word arrived: lost at a retrain, or in a block that may drop
  function automatic bit excused(int p, longint m, longint arrived);
    link_partner far_end = partner[p];
    longint serial = far_end.sent_serial[m - far_end.sent_base];
    longint first;
    int count;

    if (far_end.sent_session[m - far_end.sent_base] < far_end.sent_session[arrived - far_end.sent_base]) begin
      lost_to_retrain[p]++;
      return 1;
    end
    if (!drop_expected[p].exists(serial) && !(serial >= drop_from[p] && serial <= drop_to[p])) return 0;

    // A dropped block is dropped whole
    first = far_end.block_first_seq[serial - far_end.block_base];
    count = far_end.block_words[serial - far_end.block_base];
    if (first < rx_next[p] || first + count > arrived) begin
      fail($sformatf("port %0d block %0d was delivered in part", p, serial));
    end
    if (!drop_seen[p].exists(serial)) begin
      drop_seen[p][serial] = 1;
      dropped_blocks[p]++;
    end
    return 1;
  endfunction

  function automatic void measure_rx(int p, longint serial, realtime appeared);
    link_partner far_end = partner[p];
    int lanes = far_end.single_lane ? 1 : 2;
    realtime latency;

    if (!far_end.last_symbol_time.exists(serial) || far_end.last_symbol_lanes[serial] < lanes) return;
    latency = appeared - far_end.last_symbol_time[serial];
    if (check_rx_bound) begin
      rx_latency_count++;
      if (latency > rx_latency_max) rx_latency_max = latency;
      if (latency > rx_bound(p)) begin
        fail($sformatf("port %0d block %0d receive latency %0.3f ns, bound %0.3f ns; its first word is in slot %0d", p, serial, latency,
                       rx_bound(p), far_end.block_first_slot[serial - far_end.block_base]));
      end
    end
    if (far_end.session_first_serial.exists(far_end.session) && serial == far_end.session_first_serial[far_end.session]
        && first_session_seen[p] != far_end.session) begin
      first_session_seen[p] = far_end.session;
      first_latency[p].push_back(latency);
    end
  endfunction

  // A word on portP_rx_data
  function automatic void rx_word(int p, bit [63:0] word, realtime appeared);
    link_partner far_end = partner[p];
    longint seq = payload_seq(word);
    longint serial;

    if (word != payload_word(p, 0, seq) || seq >= far_end.next_seq || seq < far_end.sent_base) begin
      if (garble_ok[p]) begin
        garbled[p]++;
        return;
      end
      fail($sformatf("port %0d received a corrupt word %h", p, word));
      return;
    end
    if (seq < rx_next[p]) begin
      fail($sformatf("port %0d received word %0d again or out of order, expected %0d", p, seq, rx_next[p]));
      return;
    end
    for (longint m = rx_next[p]; m < seq; m++) begin
      if (garble_ok[p]) begin
        garbled[p]++;
        continue;
      end
      if (!excused(p, m, seq)) begin
        fail($sformatf("port %0d lost word %0d (block %0d), next came %0d", p, m, far_end.sent_serial[m - far_end.sent_base], seq));
        break;
      end
    end

    serial = far_end.sent_serial[seq - far_end.sent_base];
    if (drop_expected[p].exists(serial)) fail($sformatf("port %0d delivered block %0d, which carries an uncorrectable codeword", p, serial));
    if (far_end.block_first_seq[serial - far_end.block_base] == seq) measure_rx(p, serial, appeared);
    rx_next[p] = seq + 1;
    rx_words[p]++;
    far_end.release_words(seq + 1);
    far_end.release_blocks(serial);
  endfunction

  // A word that the far end took from the DUT's lanes
  function automatic void tx_word(int p, bit [63:0] word, realtime first_bit);
    longint seq = payload_seq(word);
    realtime latency;

    if (word != payload_word(p, 1, seq)) begin
      fail($sformatf("port %0d sent a corrupt word %h", p, word));
      return;
    end
    if (seq < tx_expect[p]) begin
      fail($sformatf("port %0d sent word %0d again or out of order, expected %0d", p, seq, tx_expect[p]));
      return;
    end
    if (seq >= tx_base[p] + tx_accept_time[p].size()) begin
      fail($sformatf("port %0d sent word %0d, which it never accepted", p, seq));
      return;
    end
    for (longint m = tx_expect[p]; m < seq; m++) begin
      if (tx_accept_epoch[p][m - tx_base[p]] >= tx_accept_epoch[p][seq - tx_base[p]] && !tx_dry_ok[p]) begin
        fail($sformatf("port %0d lost word %0d on the way out, next came %0d", p, m, seq));
        break;
      end
      tx_lost[p]++;
    end

    latency = first_bit - tx_accept_time[p][seq - tx_base[p]];
    if (!tx_dry_ok[p]) begin
      tx_latency_count++;
      if (latency > tx_latency_max) tx_latency_max = latency;
    end
    if (latency > tx_bound(p) && !tx_dry_ok[p]) begin
      fail($sformatf("port %0d word %0d transmit latency %0.3f ns, bound %0.3f ns", p, seq, latency, tx_bound(p)));
    end
    tx_expect[p] = seq + 1;
    while (tx_base[p] < tx_expect[p] && tx_accept_time[p].size() > 0) begin
      void'(tx_accept_time[p].pop_front());
      void'(tx_accept_epoch[p].pop_front());
      tx_base[p]++;
    end
  endfunction

  // Core-clock side of both ports
  always @(posedge core_clk) begin
    realtime now;

    now = $realtime;

    for (int p = 0; p < 2; p++) begin
      // Known control outputs once reset has acted
      if (judge && ($isunknown(port_rx_valid[p]) || $isunknown(port_tx_ready[p]) || $isunknown(port_link_up[p]))) begin
        fail($sformatf("port %0d control outputs unknown", p));
      end

      // Link state
      if (judge && port_link_up[p] !== link_was_up[p]) begin
        note($sformatf("port %0d link %s", p, port_link_up[p] ? "up" : "down"));
        if (!port_link_up[p]) epoch[p]++;
        link_was_up[p] = port_link_up[p] === 1'b1;
      end
      if (judge && port_tx_ready[p] === 1'b1 && port_link_up[p] !== 1'b1) fail($sformatf("port %0d takes words while its link is down", p));
      if (judge && port_rx_valid[p] === 1'b1 && port_link_up[p] !== 1'b1) fail($sformatf("port %0d sends words while its link is down", p));

      // Transmit bus: a word is taken when valid and ready are both high
      if (port_tx_valid[p] && port_tx_ready[p] === 1'b1) begin
        tx_accept_time[p].push_back(now);
        tx_accept_epoch[p].push_back(epoch[p]);
        tx_seq[p]++;
        tx_words[p]++;
        port_tx_valid[p] <= 0;
        if (tx_burst[p] > 0) tx_burst[p]--;
      end
      if (!(port_tx_valid[p] && port_tx_ready[p] !== 1'b1)) begin
        bit offer;
        case (tx_mode[p])
          SOURCE_FULL:   offer = 1;
          SOURCE_RANDOM: offer = random_below(100) < tx_load_pct[p];
          SOURCE_BURST:  offer = tx_burst[p] > 0;
          default:       offer = 0;
        endcase
        port_tx_valid[p] <= offer;
        port_tx_data[p] <= payload_word(p, 1, tx_seq[p]);
      end

      // Receive bus: a held word must stay as it was
      if (judge && rx_pending[p] && (port_rx_valid[p] !== 1'b1 || port_rx_data[p] !== rx_pending_data[p])) begin
        fail($sformatf("port %0d dropped or changed a word before it was taken", p));
      end
      if (judge && port_rx_valid[p] === 1'b1) begin
        if (!rx_pending[p]) rx_appeared[p] = core_edge_last;
        if (port_rx_ready[p]) begin
          rx_word(p, port_rx_data[p], rx_appeared[p]);
          rx_pending[p] = 0;
        end else begin
          rx_pending[p] = 1;
          rx_pending_data[p] = port_rx_data[p];
        end
      end else begin
        rx_pending[p] = 0;
      end

      // Words that reached the far end
      if (partner[p] != null) begin
        while (partner[p].dut_words.size() > 0) begin
          tx_word(p, partner[p].dut_words.pop_front(), partner[p].dut_word_time.pop_front());
        end
      end
    end
    core_edge_last = now;
  end

  int last_ack_cycles;

  // Drive a request at the current cfg_clk edge
  task automatic reg_request(input bit write, input bit [11:0] address, input bit [31:0] data);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1;
  endtask

  // Wait for the acknowledge, then end the handshake
  task automatic reg_complete(input bit [11:0] address, output bit [31:0] rdata, output bit error);
    int cycles = 0;

    @(posedge cfg_clk);
    while (reg_ack !== 1'b1) begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("no acknowledge for the access to 0x%03h", address));
        break;
      end
    end
    last_ack_cycles = cycles + 1;
    rdata = reg_rdata;
    error = reg_error === 1'b1;
    reg_req <= 0;
    cycles = 0;
    @(posedge cfg_clk);
    while (reg_ack !== 1'b0) begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("acknowledge for 0x%03h never fell", address));
        break;
      end
    end
  endtask

  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] rdata, output bit error);
    @(posedge cfg_clk);
    while (reg_ack === 1'b1) @(posedge cfg_clk);
    reg_request(write, address, data);
    reg_complete(address, rdata, error);
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    bit error;
    reg_access(0, address, 0, value, error);
    if (error) fail($sformatf("read of 0x%03h failed", address));
  endtask

  task automatic reg_write_value(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] rdata;
    bit error;
    reg_access(1, address, value, rdata, error);
    if (error) fail($sformatf("write of 0x%03h failed", address));
  endtask

  task automatic expect_reg(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] value, input string what);
    bit [31:0] got;
    reg_read(address, got);
    if ((got & mask) !== (value & mask)) fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, address, got, value, mask));
  endtask

  bit [31:0] lane_control;

  task automatic wait_ns(realtime delay);
    #(delay);
  endtask

  task automatic wait_links(bit [1:0] ports, realtime limit);
    realtime start = $realtime;
    while ((port_link_up & ports) !== ports) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail($sformatf("links %b not up after %0.0f ns (link_up %b, far end states %0d %0d)", ports, limit, port_link_up,
                       partner[0].state, partner[1].state));
        return;
      end
    end
  endtask

  task automatic wait_link_down(int p, realtime limit);
    realtime start = $realtime;
    while (port_link_up[p] !== 1'b0) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail($sformatf("port %0d link still up after %0.0f ns", p, limit));
        return;
      end
    end
  endtask

  // Set the lane delays before training. Aligned lanes of a port share bit offset and clock phase, which makes the skew exact.
  task automatic setup_lanes(real skew_ns [2], bit late_upper [2], bit aligned);
    for (int p = 0; p < 2; p++) begin
      int offset = random_below(132);
      for (int i = 0; i < 2; i++) begin
        int n = 2 * p + i;
        int bits_per_ns = gen3 ? 20 : 10;
        int delay = aligned ? offset : random_below(132);
        if (late_upper[p] == (i == 1)) delay += int'(skew_ns[p] * bits_per_ns);
        line[n].pending_delay = delay;
      end
      if (aligned) rx_phase[2*p+1] = rx_phase[2*p];
    end
  endtask

  // Hold every reset, then release them one domain at a time
  task automatic reset_all();
    core_rst_n = 0;
    cfg_rst_n = 0;
    rx_rst_n = 0;
    tx_rst_n = 0;
    wait_ns(40);

    // Outputs are judged only once the resets have reached every domain
    wait_ns(200);
    judge = 1;
    for (int p = 0; p < 2; p++) link_was_up[p] = 0;
    @(posedge cfg_clk) cfg_rst_n <= 1;
    for (int n = 0; n < 4; n++) begin
      @(posedge rx_clk[n]) rx_rst_n[n] <= 1;
      @(posedge tx_clk[n]) tx_rst_n[n] <= 1;
    end
    @(posedge core_clk) core_rst_n <= 1;
    repeat (4) @(posedge cfg_clk);
  endtask

  // Offset the far end's clock (rx) and the DUT's transmit clock (tx) of a port
  task automatic set_ppm(int p, real rx, real tx);
    rx_ppm[p] = rx;
    tx_ppm[p] = tx;
    for (int n = 2 * p; n < 2 * p + 2; n++) begin
      rx_period[n] = lane_period(lane_gen3[n], rx);
      tx_period[n] = lane_period(lane_gen3[n], tx);
    end
  endtask

  bit short_timers = 1;

  task automatic configure(bit [3:0] lanes, bit [31:0] port_control);
    lane_control = {28'b0, lanes} | (short_timers ? SHORT_TIMERS : 0) | (gen3 ? RATE_GEN3 : 0);
    reg_write_value(REG_PORT_CONTROL, port_control);
    reg_write_value(REG_LANE_CONTROL, lane_control);
  endtask

  task automatic sources(source_t mode, int load_pct);
    for (int p = 0; p < 2; p++) begin
      tx_mode[p] = mode;
      tx_load_pct[p] = load_pct;
      partner[p].source_on = mode != SOURCE_OFF;
      partner[p].load_pct = mode == SOURCE_RANDOM ? load_pct : 100;
    end
  endtask

  // Stop the sources and wait until every word has arrived or is accounted for
  task automatic drain(realtime limit);
    realtime start;
    sources(SOURCE_OFF, 0);
    for (int p = 0; p < 2; p++) partner[p].burst_words = -1;
    wait_ns(300);
    start = $realtime;
    forever begin
      bit done = 1;
      for (int p = 0; p < 2; p++) begin
        if (tx_expect[p] < tx_seq[p] && port_link_up[p] === 1'b1) done = 0;
        if (rx_next[p] < partner[p].next_seq && partner[p].state == STATE_DATA) begin
          longint tail_serial = partner[p].sent_serial[rx_next[p] - partner[p].sent_base];
          if (!drop_expected[p].exists(tail_serial)) done = 0;
        end
      end
      if (done) break;
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        for (int p = 0; p < 2; p++) begin
          if (tx_expect[p] < tx_seq[p]) fail($sformatf("port %0d: %0d accepted words never reached the far end", p, tx_seq[p] - tx_expect[p]));
          if (rx_next[p] < partner[p].next_seq) fail($sformatf("port %0d: %0d words from the far end never arrived", p, partner[p].next_seq - rx_next[p]));
        end
        return;
      end
    end
  endtask

  real  no_skew [2] = '{0.0, 0.0};
  bit   lower_late [2] = '{0, 0};

  // Both ends start from IDLE with electrical idle on the line
  task automatic bring_up(bit [3:0] lanes, bit [31:0] port_control, bit [1:0] ports, realtime limit = 20000);
    for (int p = 0; p < 2; p++) partner[p].enabled = 0;
    configure(lanes, port_control);
    for (int p = 0; p < 2; p++) partner[p].enabled = ports[p];
    wait_links(ports, limit);
    note($sformatf("links up, far end retrains %0d %0d", partner[0].retrains, partner[1].retrains));
  endtask

  task automatic check_clean_status(string what);
    expect_reg(REG_ERROR_STATUS, 32'hFFFF, 0, what);
    for (int n = 0; n < 4; n++) expect_reg(REG_CORRECTED + 4 * n, 32'hFFFF_FFFF, 0, what);
    for (int p = 0; p < 2; p++) expect_reg(REG_UNCORRECTABLE + 4 * p, 32'hFFFF_FFFF, 0, what);
  endtask

  // Worst buffer occupancy since the probes restarted, from the RTL's own pointers
  function automatic void report_occupancy(bit with_deskew);
    if (!occupancy_record::present) begin
      note("no buffer probes in this build, so no occupancy figures");
      return;
    end
    for (int n = 0; n < 4; n++) begin
      $display("FIGURE rx_buffer_peak_lane%0d %0d", n, occupancy_record::peak[occupancy_record::RX_BUFFER][n]);
      $display("FIGURE tx_fifo_peak_lane%0d %0d", n, occupancy_record::peak[occupancy_record::TX_FIFO][n]);
      if (with_deskew) $display("FIGURE deskew_peak_lane%0d %0d", n, occupancy_record::peak[occupancy_record::DESKEW][n]);
    end
  endfunction

  // Rate window: payload moved against lane capacity over whole lane cycles
  real rate_pct [2][2];

  task automatic measure_rate(int window_cycles);
    longint rx_start [2];
    longint tx_start [2];
    longint rx_clock_start [2];
    longint tx_clock_start [2];
    bit     rx_done [2];
    bit     tx_done [2];
    real    entries_per_period = gen3 ? 390.0 : 387.0;
    real    bytes_per_cycle = 32.0 * 16 * PAYLOAD_BYTES / (entries_per_period * 66.0);

    for (int p = 0; p < 2; p++) begin
      rx_start[p] = rx_words[p];
      tx_start[p] = tx_words[p];
      rx_clock_start[p] = rx_cycles[2*p];
      tx_clock_start[p] = tx_cycles[2*p];
      rx_done[p] = 0;
      tx_done[p] = 0;
    end
    while (!(rx_done[0] && rx_done[1] && tx_done[0] && tx_done[1])) begin
      @(posedge core_clk);
      for (int p = 0; p < 2; p++) begin
        if (!rx_done[p] && rx_cycles[2*p] - rx_clock_start[p] >= window_cycles) begin
          rx_done[p] = 1;
          rate_pct[p][0] = 100.0 * 8 * (rx_words[p] - rx_start[p]) / (2 * bytes_per_cycle * (rx_cycles[2*p] - rx_clock_start[p]));
        end
        if (!tx_done[p] && tx_cycles[2*p] - tx_clock_start[p] >= window_cycles) begin
          tx_done[p] = 1;
          rate_pct[p][1] = 100.0 * 8 * (tx_words[p] - tx_start[p]) / (2 * bytes_per_cycle * (tx_cycles[2*p] - tx_clock_start[p]));
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      note($sformatf("port %0d payload rate: receive %0.2f%%, transmit %0.2f%% of line capacity", p, rate_pct[p][0], rate_pct[p][1]));
    end
  endtask

  task automatic run_workload();
    real skew [2] = '{20.0, 35.0};
    real lowest = 1000.0;

    set_ppm(0, 100, -60);
    set_ppm(1, -100, 80);
    setup_lanes(skew, lower_late, 0);
    reset_all();
    bring_up(4'hF, 0, 2'b11);
    occupancy_record::restart();
    sources(SOURCE_FULL, 100);
    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;
    wait_ns(1500);

    // Four SKIP periods of lane words
    measure_rate(gen3 ? 3218 : 3193);
    for (int p = 0; p < 2; p++) begin
      for (int d = 0; d < 2; d++) if (rate_pct[p][d] < lowest) lowest = rate_pct[p][d];
    end
    drain(3000);
    check_clean_status("after the workload");
    $display("FIGURE line_rate_pct %0.2f", lowest);
    report_occupancy(0);
  endtask

  task automatic run_latency(bit fast);
    check_rx_bound = 1;
    if (!fast) begin
      set_ppm(0, 150, -150);
      set_ppm(1, -90, 120);
    end
    setup_lanes(no_skew, lower_late, 1);
    reset_all();
    bring_up(4'hF, 0, 2'b11);
    occupancy_record::restart();
    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;

    // Full load, then a light random load
    sources(SOURCE_FULL, 100);
    wait_ns(3000);
    sources(SOURCE_RANDOM, 30);
    wait_ns(3000);

    // Blocks whose first word comes late in the block pair
    for (int slot = 12; slot <= 36; slot += 12) begin
      for (int p = 0; p < 2; p++) partner[p].first_slot = slot;
      wait_ns(400);
    end
    for (int p = 0; p < 2; p++) partner[p].first_slot = 0;
    drain(3000);

    // One word alone in its symbol, in each direction
    for (int p = 0; p < 2; p++) begin
      tx_burst[p] = 1;
      tx_mode[p] = SOURCE_BURST;
      partner[p].burst_words = 1;
      partner[p].source_on = 1;
    end
    wait_ns(600);
    for (int p = 0; p < 2; p++) begin
      if (tx_expect[p] != tx_seq[p] || tx_burst[p] != 0) fail($sformatf("port %0d: the single transmitted word did not arrive", p));
      if (rx_next[p] != partner[p].next_seq) fail($sformatf("port %0d: the single received word did not arrive", p));
    end
    tx_mode[0] = SOURCE_OFF;
    tx_mode[1] = SOURCE_OFF;
    drain(2000);
    check_clean_status("after the latency run");
    note($sformatf("%0d receive and %0d transmit latencies measured", rx_latency_count, tx_latency_count));
    if (rx_latency_count < 50 || tx_latency_count < 1000) fail("too few latencies measured");
    if (fast) begin
      $display("FIGURE rx_latency_ns %0.3f", rx_latency_max);
      $display("FIGURE tx_latency_ns %0.3f", tx_latency_max);
    end else begin
      $display("FIGURE rx_latency_gen2_ns %0.3f", rx_latency_max);
      $display("FIGURE tx_latency_gen2_ns %0.3f", tx_latency_max);
      report_occupancy(0);
    end
  endtask

  task automatic run_retrain();
    real skew [2];
    bit  late [2];
    real spread = 0;

    setup_lanes(no_skew, lower_late, 0);
    reset_all();
    bring_up(4'hF, 0, 2'b11);
    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;
    occupancy_record::restart();
    sources(SOURCE_FULL, 100);
    wait_ns(500);
    for (int p = 0; p < 2; p++) first_latency[p].delete();

    for (int round = 0; round < 10; round++) begin
      int sessions [2];
      for (int p = 0; p < 2; p++) begin
        skew[p] = random_below(1200) / 10.0;
        late[p] = random_below(2);
        sessions[p] = partner[p].session;
      end

      // Retrain every lane, and change skew, offsets and clocks while they are idle
      reg_write_value(REG_LANE_CONTROL, lane_control | 32'h000F_0000);
      for (int p = 0; p < 2; p++) wait_link_down(p, 2000);
      setup_lanes(skew, late, 0);
      for (int p = 0; p < 2; p++) set_ppm(p, random_below(401) - 200, random_below(401) - 200);
      wait_links(2'b11, 20000);
      for (int p = 0; p < 2; p++) begin
        realtime start = $realtime;
        while (first_latency[p].size() < round + 1 && $realtime - start < 2000) @(posedge core_clk);
        if (first_latency[p].size() < round + 1) fail($sformatf("port %0d: no first block seen after retrain %0d", p, round + 1));
      end
      note($sformatf("retrain %0d: skew %0.1f/%0.1f ns, first block latency %0.3f/%0.3f ns", round + 1, skew[0], skew[1],
                     first_latency[0][round], first_latency[1][round]));
      $display("FIGURE rx_latency_retrain%0d_ns %0.3f", round + 1,
               first_latency[0][round] > first_latency[1][round] ? first_latency[0][round] : first_latency[1][round]);
    end

    for (int p = 0; p < 2; p++) begin
      realtime low = first_latency[p][0];
      realtime high = first_latency[p][0];
      for (int i = 0; i < first_latency[p].size(); i++) begin
        if (first_latency[p][i] < low) low = first_latency[p][i];
        if (first_latency[p][i] > high) high = first_latency[p][i];
      end
      if (high - low > spread) spread = high - low;
    end
    drain(3000);
    for (int n = 0; n < 4; n++) begin
      bit [31:0] count;
      reg_read(REG_RETRAINS + 4 * n, count);
      if (count < 10) fail($sformatf("RETRAINS%0d reads %0d after ten retrains", n, count));
    end
    $display("FIGURE rx_latency_spread_ns %0.3f", spread);
    report_occupancy(0);
  endtask

  // Lanes that carry an FEC block of a port, in the far end's lane order
  function automatic int lane_of(int p, int logical);
    return 2 * p + (logical ^ int'(partner[p].reversed));
  endfunction

  // Corrupt one byte of an FEC entry on the line
  function automatic void flip_byte(int n, longint serial, int entry, int byte_index, bit [7:0] mask);
    line[n].byte_faults.push_back('{serial: serial, entry: entry, byte_index: byte_index, mask: mask});
  endfunction

  function automatic bit [7:0] random_mask();
    return 8'(1 + random_below(255));
  endfunction

  // Corrected codewords that the channel of lane n has caused
  function automatic int corrections_sent(int n, longint first, longint last);
    int total = 0;
    int corrected;
    for (longint serial = first; serial <= last; serial++) begin
      void'(line[n].verdict(serial, corrected));
      total += corrected;
    end
    return total;
  endfunction

  task automatic run_channel();
    real skew [2] = '{30.0, 60.0};
    bit [31:0] value;
    bit [31:0] retrains;
    bit [31:0] dropped_before;
    bit [31:0] dropped_after;

    // Inverted lanes, and scattered header errors while lane 1 trains
    line[0].invert = 1;
    line[3].invert = 1;
    line[1].header_faults = 30;
    line[1].header_spacing = 16;
    line[1].header_one_kind = 1;
    line[1].header_kind = LINE_TRAIN;

    // Two bad bytes in every SYNC, a different pair on each lane, and SLOS2 lost on lane 0, which must then count TS1.
    // Bytes 0 and 1 stay whole, because block lock needs the code in both.
    line[0].set_damage[SET_SYNC] = 8'b0100_0100;
    line[1].set_damage[SET_SYNC] = 8'b0000_1100;
    line[2].set_damage[SET_SYNC] = 8'b1001_0000;
    line[3].set_damage[SET_SYNC] = 8'b0010_0100;
    line[0].set_damage[SET_SLOS2] = 8'b0010_1001;
    setup_lanes(skew, lower_late, 0);
    reset_all();
    bring_up(4'hF, 0, 2'b11);
    for (int n = 0; n < 4; n++) begin
      if (line[n].sets_damaged == 0) fail($sformatf("no training block was damaged on lane %0d", n));
      line[n].set_damage.delete();
    end
    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;
    sources(SOURCE_FULL, 100);
    wait_ns(300);
    for (int n = 0; n < 4; n++) begin
      expect_reg(REG_LANE_STATUS + 4 * n, 32'h1F, {27'b0, line[n].invert, 1'b1, CODE_DATA}, "lane state and polarity");
    end

    // Resize SKIP ordered sets, break one seed and a few headers inside FEC blocks
    note("SKIP resizing, a seed error and header errors");
    line[0].skip_adds = 2;
    line[1].skip_drops = 2;
    line[2].skip_adds = 1;
    line[2].skip_drops = 1;
    line[3].seed_faults = 1;
    line[3].seed_bit = random_below(23);
    line[1].header_faults = 0;
    line[2].header_faults = 4;
    line[2].header_spacing = 13;
    line[2].header_one_kind = 1;
    line[2].header_kind = LINE_FEC;
    wait_ns(3000);
    if (line[0].skips_added != 2 || line[1].skips_dropped != 2 || line[3].seeds_corrupted != 1 || line[2].headers_corrupted != 4) begin
      fail("the channel faults were not all applied");
    end
    wait_ns(500);
    expect_reg(REG_ERROR_STATUS, 32'hFFFF, 32'h8000, "a seed error is flagged and costs nothing");
    expect_reg(REG_CORRECTED + 8, 32'hFFFF_FFFF, 4, "header errors in FEC blocks are corrected");
    for (int n = 0; n < 2; n++) expect_reg(REG_CORRECTED + 4 * n, 32'hFFFF_FFFF, 0, "no corrections on port 0");
    reg_write_value(REG_ERROR_STATUS, 32'hFFFF);
    expect_reg(REG_ERROR_STATUS, 32'hFFFF, 0, "ERROR_STATUS clears on write");

    // Two broken seeds in a row reload the descrambler with the second, so lane 0 loses the two
    // SKIP intervals that follow, until two good seeds in a row disagree with it and reload it
    note("two seed errors in a row on lane 0");
    reg_read(REG_UNCORRECTABLE, dropped_before);
    garble_ok[0] = 1;
    line[0].seeds_corrupted = 0;
    line[0].seed_faults = 2;
    line[0].seed_bit = random_below(23);
    while (line[0].seeds_corrupted < 2) @(posedge core_clk);
    wait_ns(2 * (SKIP_INTERVAL * 12 + 3) * 6.6 + 1200);
    garble_ok[0] = 0;
    reg_read(REG_UNCORRECTABLE, dropped_after);
    note($sformatf("UNCORRECTABLE0 rose by %0d, %0d words garbled", dropped_after - dropped_before, garbled[0]));
    // A reload at the first good seed would lose one interval alone, so more than 16 blocks must drop
    if (dropped_after - dropped_before <= SKIP_INTERVAL || dropped_after - dropped_before > 2 * SKIP_INTERVAL) begin
      fail($sformatf("two seed errors in a row cost %0d blocks, expected %0d to %0d", dropped_after - dropped_before, SKIP_INTERVAL + 1, 2 * SKIP_INTERVAL));
    end
    expect_reg(REG_ERROR_STATUS, 32'hF000, 32'h1000, "seed errors flagged on lane 0 alone");
    wait_ns(1500);
    expect_reg(REG_UNCORRECTABLE, 32'hFFFF_FFFF, dropped_after, "no loss once two good seeds have reloaded the descrambler");
    reg_write_value(REG_ERROR_STATUS, 32'hFFFF);

    // A SKIP ordered set damaged past recognition on lane 0, first at its first SKIP block and then at
    // its SKIP_END block. Framing is lost until the next SKIP_END, where the descrambler reloads, so
    // the port drops at most the interval after the set, whole, and no word arrives that was not sent.
    for (int k = 0; k < 2; k++) begin
      note($sformatf("%s damaged past recognition on lane 0", k ? "SKIP_END" : "first SKIP"));
      reg_read(REG_UNCORRECTABLE, dropped_before);
      line[0].replace_set_end = k;
      line[0].sets_replaced = 0;
      line[0].set_replacements = 1;
      while (line[0].sets_replaced < 1) @(posedge core_clk);
      drop_from[0] = line[0].replaced_serial - 2;
      drop_to[0] = line[0].replaced_serial + SKIP_INTERVAL + 1;
      wait_ns(2 * (SKIP_INTERVAL * 12 + 3) * 6.6 + 1200);
      reg_read(REG_UNCORRECTABLE, dropped_after);
      note($sformatf("UNCORRECTABLE0 rose by %0d, %0d blocks of port 0 dropped in all", dropped_after - dropped_before, dropped_blocks[0]));
      if (dropped_after - dropped_before < 1 || dropped_after - dropped_before > 3) begin
        fail($sformatf("a damaged SKIP ordered set counted %0d in UNCORRECTABLE0, expected 1 to 3 restarts", dropped_after - dropped_before));
      end
      drop_from[0] = -1;
      drop_to[0] = -2;
      wait_ns(1500);
      expect_reg(REG_UNCORRECTABLE, 32'hFFFF_FFFF, dropped_after, "no loss once framing has returned");
      reg_read(REG_ERROR_STATUS, value);
      if ((value & 32'h0500) != 32'h0500 || (value & 32'hEAFC) != 0) begin
        fail($sformatf("ERROR_STATUS %h after a damaged SKIP ordered set on lane 0, expected port 0's restart bits", value & 32'hFFFF));
      end
      reg_write_value(REG_ERROR_STATUS, 32'hFFFF);
    end

    // A bit slip loses block lock, and the lane retrains
    note("bit slip on lane 0");
    garble_ok[0] = 1;
    line[0].pending_slip = 1;
    wait_link_down(0, 3000);
    wait_links(2'b11, 20000);
    wait_ns(200);
    garble_ok[0] = 0;
    reg_read(REG_RETRAINS, retrains);
    if (retrains < 1) fail("RETRAINS0 did not count the retrain after the bit slip");

    // Headers broken in a row also lose block lock
    note("header errors in a row on lane 3");
    garble_ok[1] = 1;
    line[3].header_faults = 40;
    line[3].header_spacing = 1;
    line[3].header_one_kind = 0;
    wait_link_down(1, 3000);
    wait_links(2'b11, 20000);
    wait_ns(200);
    garble_ok[1] = 0;
    wait_ns(1000);

    // Lose block lock on lane 1 near the cycle in which the port would enter the data state
    for (int k = 0; k < 3; k++) begin
      realtime aim;
      note($sformatf("lock lost near the data state, offset %0d", k));
      garble_ok[0] = 1;
      reg_write_value(REG_LANE_CONTROL, lane_control | 32'h0003_0000);
      wait_link_down(0, 2000);
      while (partner[0].state != STATE_TS2) @(posedge core_clk);

      // Aim at the end of the DUT's TS2 hold, which starts 8 TS2 blocks after the far end enters TS2, less the 16 broken headers that lose lock
      aim = partner[0].state_since + line[1].delay_bits / 20.0 + 11 * 6.6 + 1024 * core_period - 16 * 6.6 + 9.4 * (k - 1);
      if (aim > $realtime) wait_ns(aim - $realtime);
      line[1].header_faults = 24;
      line[1].header_spacing = 1;
      line[1].header_one_kind = 0;
      wait_links(2'b11, 20000);
      wait_ns(300);
      garble_ok[0] = 0;
      wait_ns(500);
    end
    drain(3000);
    if (lost_to_retrain[0] == 0 && lost_to_retrain[1] == 0) note("no words were in flight at the retrains");
    note($sformatf("garbled words while lock was lost: %0d and %0d", garbled[0], garbled[1]));
  endtask

  // Freeze the far end of port 0 in SLOS2, at first with bytes 0, 1 and 7 of every SLOS2 damaged on lane 1.
  // Lane 0 goes on to TS1 and lane 1 follows later, so lane 0 is the first to reach the time-out.
  task automatic check_time_out();
    realtime time_out = TIME_OUT_SHORT_CYCLES * core_period;
    realtime start;
    realtime sent_for;
    bit [31:0] count;

    note("far end of port 0 frozen in SLOS2");
    for (int n = 0; n < 2; n++) begin
      send_start[n] = -1;
      send_stop[n] = -1;
    end
    partner[0].freeze = 1;
    partner[0].freeze_state = STATE_SLOS2;
    line[1].set_damage[SET_SLOS2] = 8'b1000_0011;
    partner[0].enabled = 1;
    configure(4'b0011, 0);

    // Lift the damage once lane 1 has had a good while to count the damaged blocks
    start = $realtime;
    while (partner[0].state != STATE_SLOS2 && $realtime - start < 3000) @(posedge core_clk);
    wait_ns(1000);
    if (line[1].sets_damaged == 0) fail("no SLOS2 block was damaged on lane 1");
    line[1].set_damage.delete();

    // Wait for both lanes to give up and return to electrical idle
    start = $realtime;
    while ((send_stop[0] < 0 || send_stop[1] < 0) && $realtime - start < time_out + 3000) @(posedge core_clk);
    for (int n = 0; n < 2; n++) begin
      if (send_stop[n] < 0) fail($sformatf("lane %0d still sends with its far end frozen in SLOS2", n));
    end
    sent_for = send_stop[0] - send_start[0];
    note($sformatf("lane 0 sent for %0.1f ns before it timed out", sent_for));
    if (send_stop[0] >= 0 && (sent_for < time_out || sent_for > time_out + 1000)) begin
      fail($sformatf("lane 0 sent for %0.1f ns with its far end frozen, training time-out %0.1f ns", sent_for, time_out));
    end
    reg_read(REG_RETRAINS, count);
    if (count == 0) fail("RETRAINS0 did not count the time-out");
    partner[0].freeze = 0;
  endtask

  task automatic run_fec();
    longint base [2];
    int planned [4] = '{0, 0, 0, 0};

    setup_lanes(no_skew, lower_late, 0);
    reset_all();
    check_time_out();
    bring_up(4'hF, 0, 2'b11);
    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;
    sources(SOURCE_FULL, 100);
    wait_ns(1000);

    // Single byte errors, then pairs of equal errors in one codeword
    for (int p = 0; p < 2; p++) begin
      base[p] = partner[p].serial + 2;
      for (int k = 0; k < 20; k++) begin
        int n = lane_of(p, k % 2);
        int byte_index = random_below(8);
        flip_byte(n, base[p] + k, random_below(24), byte_index, random_mask());
        if (k % 4 == 0) flip_byte(n, base[p] + k, random_below(24), byte_index ^ 1, random_mask());
      end
      for (int k = 0; k < 4; k++) begin
        int n = lane_of(p, k % 2);
        longint serial = base[p] + 24 + 3 * k;
        int byte_index = random_below(8);
        int entry = random_below(23);
        bit [7:0] mask = random_mask();
        flip_byte(n, serial, entry, byte_index, mask);
        flip_byte(n, serial, entry + 1, byte_index ^ 2, mask);
        drop_expected[p][serial] = 1;
      end
    end
    while (partner[0].serial < base[0] + 40 || partner[1].serial < base[1] + 40) wait_ns(200);
    drain(3000);

    for (int p = 0; p < 2; p++) begin
      if (dropped_blocks[p] != 4) fail($sformatf("port %0d dropped %0d blocks, expected 4", p, dropped_blocks[p]));
      expect_reg(REG_UNCORRECTABLE + 4 * p, 32'hFFFF_FFFF, 4, "blocks dropped as uncorrectable");
      for (int i = 0; i < 2; i++) begin
        int n = 2 * p + i;
        int expected = corrections_sent(n, base[p], base[p] + 40);
        expect_reg(REG_CORRECTED + 4 * n, 32'hFFFF_FFFF, expected, $sformatf("codewords corrected on lane %0d", n));
      end
    end
    expect_reg(REG_ERROR_STATUS, 32'hFFFF, 32'h0300, "uncorrectable blocks flagged per port");
  endtask

  task automatic run_skew_fec();
    real skew [2] = '{120.0, 100.0};
    bit  late [2] = '{1, 0};
    longint base [2];

    setup_lanes(skew, late, 1);
    reset_all();
    bring_up(4'hF, 0, 2'b11);
    occupancy_record::restart();
    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;
    sources(SOURCE_FULL, 100);
    wait_ns(1500);

    // A different correctable error on each lane in every one of several blocks in a row
    for (int p = 0; p < 2; p++) begin
      base[p] = partner[p].serial + 2;
      for (int k = 0; k < 12; k++) begin
        for (int i = 0; i < 2; i++) begin
          int byte_index = random_below(8);
          flip_byte(2 * p + i, base[p] + k, random_below(24), byte_index, random_mask());
          if (k >= 8) flip_byte(2 * p + i, base[p] + k, random_below(24), byte_index ^ 1, random_mask());
        end
      end
    end

    // Stall the port buses in the middle of block pairs while the errored blocks pass
    while (partner[0].serial < base[0] + 16 || partner[1].serial < base[1] + 16) begin
      wait_ns(40 + random_below(40));
      fork
        stall(0, 20);
        stall(1, 20);
      join
    end
    drain(3000);

    note($sformatf("lane skew seen at the pins: %0.1f ns and %0.1f ns", partner[0].lane_skew, partner[1].lane_skew));
    if (partner[0].lane_skew > 120.01 || partner[0].lane_skew < 119.99) fail($sformatf("port 0 skew %0.2f ns, not 120 ns", partner[0].lane_skew));
    for (int n = 0; n < 4; n++) begin
      expect_reg(REG_CORRECTED + 4 * n, 32'hFFFF_FFFF, corrections_sent(n, base[n/2], base[n/2] + 16), $sformatf("codewords corrected on lane %0d", n));
    end
    expect_reg(REG_ERROR_STATUS, 32'hFFFF, 0, "no errors flagged");
    for (int p = 0; p < 2; p++) expect_reg(REG_UNCORRECTABLE + 4 * p, 32'hFFFF_FFFF, 0, "nothing dropped");
    report_occupancy(1);
  endtask

  // Reset one lane domain in mid-traffic and access the block in the first cycle after
  task automatic reset_lane(int n, bit receive);
    int p = n / 2;
    int epoch_before = epoch[p];
    bit [31:0] retrains_before;
    bit [31:0] retrains_after;
    bit [31:0] status;
    bit error;

    reg_read(REG_RETRAINS + 4 * n, retrains_before);
    note($sformatf("%s reset of lane %0d", receive ? "receive" : "transmit", n));
    if (receive) begin
      @(posedge rx_clk[n]) rx_rst_n[n] <= 0;
      repeat (24) @(posedge rx_clk[n]);
      rx_rst_n[n] <= 1;
    end else begin
      @(posedge tx_clk[n]) tx_rst_n[n] <= 0;
      repeat (24) @(posedge tx_clk[n]);
      tx_rst_n[n] <= 1;
    end
    @(posedge core_clk);
    if (port_tx_ready[p] === 1'b1) fail($sformatf("port %0d takes a word in the first cycle after the lane %0d reset", p, n));
    reg_access(0, REG_LANE_STATUS + 4 * n, 0, status, error);
    if (error) fail($sformatf("LANE%0d_STATUS read right after the lane reset failed", n));
    wait_links(2'b11, 20000);
    if (epoch[p] == epoch_before) fail($sformatf("port %0d link stayed up through the lane %0d reset", p, n));
    reg_read(REG_RETRAINS + 4 * n, retrains_after);
    if (retrains_after <= retrains_before) fail($sformatf("RETRAINS%0d did not count the reset", n));
    wait_ns(800);
  endtask

  task automatic run_lane_resets();
    setup_lanes(no_skew, lower_late, 0);
    reset_all();
    bring_up(4'hF, 0, 2'b11);
    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;
    sources(SOURCE_FULL, 100);
    wait_ns(500);
    for (int n = 0; n < 4; n++) reset_lane(n, 1);
    for (int n = 0; n < 4; n++) reset_lane(n, 0);
    drain(3000);
    check_event_resets();
  endtask

  // Event check across lane and core resets

  // Events of each lane since the core reset, known exactly from one injection at a time
  int        overflows [4];
  int        underruns [4];
  int        seed_mismatches [4];
  realtime   stall_last [2] = '{-1.0e6, -1.0e6};
  real       spell_ns [4] = '{16.0, 16.0, 16.0, 16.0};
  realtime   seed_time [4] = '{-1.0e6, -1.0e6, -1.0e6, -1.0e6};
  int        dry_reads [4];
  localparam bit [15:0] LANE_BITS = 16'hF0FF;

  // Stall one port long enough to overflow both of its lanes once. A buffer that overflowed
  // discards until the next SKIP ordered set, so one stall is one overflow per lane. Stalls of a
  // port stay 1600 ns apart, so that the loss of one reaches the scoreboard before the excuse
  // window moves.
  task automatic overflow_port(int p);
    while ($realtime - stall_last[p] < 1600) @(posedge core_clk);
    stall_last[p] = $realtime;
    drop_from[p] = partner[p].serial - 8;
    drop_to[p] = partner[p].serial + 40;
    stall(p, 400);
    wait_ns(400);
  endtask

  // Break the next SKIP_END seed of each lane in the mask. Two broken seeds in a row make the
  // descrambler reload, so a lane's next break waits until a good SKIP_END has left the channel
  // (one SKIP interval is about 1290 ns at Gen 3).
  task automatic break_seeds(bit [3:0] lanes);
    int corrupted [4];
    realtime start;

    for (int n = 0; n < 4; n++) while (lanes[n] && $realtime - seed_time[n] < 1400) @(posedge cfg_clk);
    start = $realtime;
    for (int n = 0; n < 4; n++) begin
      corrupted[n] = line[n].seeds_corrupted;
      if (!lanes[n]) continue;
      line[n].seed_bit = random_below(23);
      line[n].seed_faults = 1;
    end
    for (int n = 0; n < 4; n++) begin
      while (lanes[n] && line[n].seeds_corrupted == corrupted[n] && $realtime - start < 4000) @(posedge cfg_clk);
      if (lanes[n] && line[n].seeds_corrupted == corrupted[n]) fail($sformatf("lane %0d: the channel sent no SKIP_END to break within 4000 ns", n));
      if (lanes[n]) seed_time[n] = $realtime;
    end
    wait_ns(300);
  endtask

  // Run the transmit FIFOs of the lanes in the mask dry by a short spell of slow core_clk, and
  // count their dry reads at the far end from the entries beyond the SKIP schedule. A period of
  // 2.5 ns is outside the clocking table, and it is the only pin-level way to starve a FIFO. The
  // other lanes' tx_clk stops for the spell, so that their FIFOs are not read, and each lane has
  // its own spell. The stopped partner lane holds the port's striping, so the lane gets no entries
  // and runs dry after its fill target. The core clock is slowed rather than stopped, because two
  // dry reads inside a stop would flip the toggle back before the core side sampled it. Each
  // lane's spell is tuned for one dry read.
  task automatic starve_lanes(bit [3:0] lanes);
    real nominal = core_period;
    int extra_before [4];
    int closed [4];
    realtime start;

    for (int p = 0; p < 2; p++) begin
      partner[p].damage_allowed = 1;
      tx_dry_ok[p] = 1;
    end
    for (int n = 0; n < 4; n++) extra_before[n] = extra_entries[n];

    // Slow the core clock and stop the other lanes' tx_clk at a low phase
    for (int n = 0; n < 4; n++) begin
      if (!lanes[n]) continue;
      @(posedge core_clk);
      tx_hold = ~(4'b0001 << n);
      core_period = 2.5;
      wait_ns(spell_ns[n]);
      core_period = nominal;
      tx_hold = 0;
      wait_ns(60);
    end
    wait_ns(40);

    // Wait for the SKIP_END that closes each lane's interval at the far end
    start = $realtime;
    for (int n = 0; n < 4; n++) closed[n] = intervals_closed[n];
    for (int n = 0; n < 4; n++) begin
      while (intervals_closed[n] == closed[n] && $realtime - start < 4000) @(posedge core_clk);
      if (intervals_closed[n] == closed[n]) fail($sformatf("lane %0d: the far end saw no SKIP_END within 4000 ns of the slow spell", n));
    end
    wait_ns(300);
    for (int p = 0; p < 2; p++) begin
      partner[p].damage_allowed = 0;
      tx_dry_ok[p] = 0;
    end

    for (int n = 0; n < 4; n++) begin
      int entries = extra_entries[n] - extra_before[n];
      int per_read = lane_gen3[n] ? 2 : 1;
      dry_reads[n] = entries / per_read;
      if (entries < 0 || entries % per_read != 0) fail($sformatf("lane %0d: the far end counted %0d entries beyond the SKIP schedule", n, entries));
      if (!lanes[n] && entries != 0) fail($sformatf("lane %0d ran dry with its tx_clk stopped", n));
    end

    // Aim for one or two dry reads a lane
    for (int n = 0; n < 4; n++) begin
      if (lanes[n] && dry_reads[n] == 0) spell_ns[n] += 2.0;
      else if (lanes[n] && dry_reads[n] > 1 && spell_ns[n] > 4.0) spell_ns[n] -= 2.0;
    end
    note($sformatf("core_clk slowed, dry reads on lanes 3 to 0: %0d %0d %0d %0d", dry_reads[3], dry_reads[2], dry_reads[1], dry_reads[0]));
  endtask

  // One event of each chosen kind on each chosen lane, all at once, then ERROR_STATUS must show
  // exactly those lane bits. Clear it for the next round.
  task automatic event_round(bit [3:0] seed_lanes, bit [1:0] stall_ports, bit [3:0] dry_lanes, string what);
    bit [31:0] status;
    bit [15:0] expected = 0;

    note($sformatf("%s: seeds broken on lanes %b, ports %b stalled, FIFOs starved on lanes %b", what, seed_lanes, stall_ports, dry_lanes));
    for (int n = 0; n < 4; n++) dry_reads[n] = 0;
    fork
      if (seed_lanes != 0) break_seeds(seed_lanes);
      if (stall_ports[0]) overflow_port(0);
      if (stall_ports[1]) overflow_port(1);
      if (dry_lanes != 0) starve_lanes(dry_lanes);
    join

    for (int n = 0; n < 4; n++) begin
      seed_mismatches[n] += seed_lanes[n];
      overflows[n] += stall_ports[n/2];
      underruns[n] += dry_reads[n];
      expected[12 + n] = seed_lanes[n];
      expected[n] = stall_ports[n/2];
      expected[4 + n] = dry_reads[n] > 0;
    end
    reg_read(REG_ERROR_STATUS, status);
    note($sformatf("%s: ERROR_STATUS %h, expected %h under mask %h", what, status[15:0], expected, LANE_BITS));
    if ((status[15:0] & LANE_BITS) != expected) fail($sformatf("%s: ERROR_STATUS reads %h, expected %h under mask %h", what, status[15:0], expected, LANE_BITS));
    reg_write_value(REG_ERROR_STATUS, 32'hFFFF);
    expect_reg(REG_ERROR_STATUS, LANE_BITS, 0, $sformatf("%s, after the clear", what));
  endtask

  // Events on every lane until each count since the core reset has the lane's parity, with at
  // least one new event of each kind. Stalls move both lanes of a port, so the two lanes of a
  // port share a parity.
  task automatic make_events(bit [3:0] odd, string what);
    bit [3:0] seed_new = 0;
    bit [3:0] dry_new = 0;
    bit [1:0] stall_new = 0;

    for (int round = 0; round < 8; round++) begin
      bit [3:0] seed_lanes = 0;
      bit [3:0] dry_lanes = 0;
      bit [1:0] stall_ports = 0;

      for (int n = 0; n < 4; n++) begin
        seed_lanes[n] = !seed_new[n] || seed_mismatches[n] % 2 != odd[n];
        dry_lanes[n] = !dry_new[n] || underruns[n] % 2 != odd[n];
        if (!stall_new[n/2] || overflows[n] % 2 != odd[n]) stall_ports[n/2] = 1;
      end
      if (seed_lanes == 0 && dry_lanes == 0 && stall_ports == 0) break;
      event_round(seed_lanes, stall_ports, dry_lanes, $sformatf("%s, round %0d", what, round));
      seed_new |= seed_lanes;
      stall_new |= stall_ports;
      for (int n = 0; n < 4; n++) if (dry_reads[n] > 0) dry_new[n] = 1;
    end

    for (int n = 0; n < 4; n++) begin
      note($sformatf("lane %0d: %0d overflows, %0d underruns and %0d seed mismatches since the core reset", n, overflows[n], underruns[n], seed_mismatches[n]));
      if (overflows[n] % 2 != odd[n] || underruns[n] % 2 != odd[n] || seed_mismatches[n] % 2 != odd[n]) begin
        fail($sformatf("lane %0d did not reach %s event counts in eight rounds", n, odd[n] ? "odd" : "even"));
      end
    end
  endtask

  // Read ERROR_STATUS and require no lane bit
  task automatic expect_no_events(string what, bit in_core_reset = 0);
    bit [31:0] status;
    bit error;

    reg_request(0, REG_ERROR_STATUS, 0);
    reg_complete(REG_ERROR_STATUS, status, error);
    note($sformatf("%s: ERROR_STATUS %h, reg_error %0d", what, status[15:0], error));
    if (error && !(in_core_reset && status == 0)) fail($sformatf("%s: the read of ERROR_STATUS failed", what));
    if ((status[15:0] & LANE_BITS) != 0) fail($sformatf("%s: ERROR_STATUS reads %h, but no event happened since it was cleared", what, status[15:0]));
  endtask

  // Apply one reset to every lane at once in full traffic, and read ERROR_STATUS in the first
  // cfg_clk cycle after it ends and again once the links are up
  task automatic reset_for_events(string kind);
    realtime start;

    note($sformatf("---- %s on every lane", kind));
    if (kind == "rx_rst_nN") begin
      @(posedge rx_clk[0]) rx_rst_n <= 4'h0;
      repeat (24) @(posedge rx_clk[0]);
      rx_rst_n <= 4'hF;
    end else if (kind == "tx_rst_nN") begin
      @(posedge tx_clk[0]) tx_rst_n <= 4'h0;
      repeat (24) @(posedge tx_clk[0]);
      tx_rst_n <= 4'hF;
    end else if (kind == "core_rst_n") begin
      @(posedge core_clk) core_rst_n <= 0;
      repeat (64) @(posedge core_clk);
      core_rst_n <= 1;
      for (int n = 0; n < 4; n++) begin
        overflows[n] = 0;
        underruns[n] = 0;
        seed_mismatches[n] = 0;
      end
    end else begin
      // A retrain ends on a lane when the lane leaves IDLE for SLOS1 and sends again
      reg_write_value(REG_LANE_CONTROL, lane_control | 32'h000F_0000);
      start = $realtime;
      while (phy_tx_idle !== 4'hF && $realtime - start < 3000) @(posedge core_clk);
      while (phy_tx_idle !== 4'h0 && $realtime - start < 8000) @(posedge core_clk);
      if (phy_tx_idle !== 4'h0) fail($sformatf("the retrain did not take every lane through electrical idle (phy_tx_idle %b)", phy_tx_idle));
    end
    @(posedge cfg_clk);
    while (reg_ack === 1'b1) @(posedge cfg_clk);
    expect_no_events($sformatf("first read after %s", kind), kind == "core_rst_n");

    if (kind == "core_rst_n") bring_up(4'hF, 0, 2'b11);
    else wait_links(2'b11, 20000);
    @(posedge cfg_clk);
    expect_no_events($sformatf("%s, links up again", kind));
  endtask

  // Each reset alone, in full traffic, after odd counts on one port's lanes and even counts on the
  // other's, swapped at every reset. The first round of events after each reset starts as soon as
  // the links are up, and must be reported. A receive event cannot be timed at the pins for the
  // first cycle after a lane reset, because every lane reset retrains the lane.
  task automatic check_event_resets();
    bit [31:0] status;

    note("---- event bits across resets");
    time_limit = $realtime + 80000;
    reg_read(REG_ERROR_STATUS, status);
    if ((status[15:0] & LANE_BITS) != 0) fail($sformatf("ERROR_STATUS reads %h before any event", status[15:0]));
    reg_write_value(REG_ERROR_STATUS, 32'hFFFF);
    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;
    sources(SOURCE_FULL, 100);
    wait_ns(300);

    make_events(4'b0011, "before rx_rst_nN");
    reset_for_events("rx_rst_nN");
    make_events(4'b1100, "after rx_rst_nN, before a retrain");
    reset_for_events("a retrain");
    make_events(4'b0011, "after a retrain, before tx_rst_nN");
    reset_for_events("tx_rst_nN");
    make_events(4'b1100, "after tx_rst_nN, before core_rst_n");
    reset_for_events("core_rst_n");
    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;
    sources(SOURCE_FULL, 100);
    event_round(4'hF, 2'b11, 4'hF, "first events after core_rst_n");
    drain(3000);
  endtask

  task automatic run_core_resets();
    bit [31:0] value;
    bit error;
    int epochs [2];
    realtime released;
    realtime warm_ns = WARM_RESET_CYCLES * core_period;

    setup_lanes(no_skew, lower_late, 0);
    reset_all();
    bring_up(4'hF, 0, 2'b11);
    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;
    sources(SOURCE_FULL, 100);
    wait_ns(500);

    // The register port alone: links and traffic carry on, registers keep their values
    note("cfg_rst_n alone");
    epochs = epoch;
    @(posedge cfg_clk) cfg_rst_n <= 0;
    repeat (20) @(posedge cfg_clk);
    cfg_rst_n <= 1;
    reg_request(0, REG_LANE_CONTROL, 0);
    reg_complete(REG_LANE_CONTROL, value, error);
    if (error || value != lane_control) fail($sformatf("LANE_CONTROL reads %h (error %0d) right after cfg_rst_n, expected %h", value, error, lane_control));
    wait_ns(1000);
    if (epoch != epochs) fail("a link went down during cfg_rst_n");

    // The core domain: every request fails at once and changes nothing
    note("core_rst_n alone");
    @(posedge core_clk) core_rst_n <= 0;
    repeat (40) @(posedge core_clk);
    reg_access(1, REG_LANE_CONTROL, 32'h0000_0305, value, error);
    if (!error || last_ack_cycles > 4) fail($sformatf("a write during core reset was answered after %0d cycles with error %0d", last_ack_cycles, error));
    reg_access(0, REG_ID, 0, value, error);
    if (!error || value != 0 || last_ack_cycles > 4) fail($sformatf("a read during core reset gave %h, error %0d, after %0d cycles", value, error, last_ack_cycles));
    for (int p = 0; p < 2; p++) begin
      if (port_link_up[p] !== 1'b0 || port_tx_ready[p] !== 1'b0 || port_rx_valid[p] !== 1'b0) fail($sformatf("port %0d active during core reset", p));
    end
    repeat (200) @(posedge core_clk);
    core_rst_n <= 1;
    released = $realtime;
    for (int n = 0; n < 4; n++) send_start[n] = -1;
    reg_access(0, REG_LANE_CONTROL, 0, value, error);
    if (error ? value != 0 : value != 32'h0000_0100) fail($sformatf("LANE_CONTROL reads %h (error %0d) in the first access after core_rst_n", value, error));
    expect_reg(REG_LANE_CONTROL, 32'hFFFF_FFFF, 32'h0000_0100, "LANE_CONTROL is back at its reset value");
    check_clean_status("counters after core reset");

    // Train again from reset values with normal timers at both ends, and time IDLE from the reset
    note("training with normal timers");
    short_timers = 0;
    for (int p = 0; p < 2; p++) begin
      partner[p].warm_ns = warm_ns;
      partner[p].timeout_ns = TIME_OUT_CYCLES * core_period;
    end
    bring_up(4'hF, 0, 2'b11, warm_ns + 20000);
    for (int n = 0; n < 4; n++) begin
      realtime idle_time = send_start[n] - released;
      note($sformatf("lane %0d left IDLE %0.1f ns after core_rst_n", n, idle_time));
      if (send_start[n] < 0 || idle_time < warm_ns || idle_time > warm_ns + 300) begin
        fail($sformatf("lane %0d left IDLE %0.1f ns after core_rst_n, warm-reset time %0.1f ns", n, idle_time, warm_ns));
      end
    end
    wait_ns(1500);
    drain(3000);
  endtask

  // Hold portP_rx_ready low for a number of cycles. Ready changes a quarter period after the
  // edge, because the simulator may let the bus monitor see a change made at the edge while
  // the DUT still samples the old value.
  task automatic stall(int p, int cycles);
    @(posedge core_clk);
    #(core_period / 4) port_rx_ready[p] = 0;
    repeat (cycles) @(posedge core_clk);
    #(core_period / 4) port_rx_ready[p] = 1;
  endtask

  task automatic run_stall();
    real skew [2] = '{120.0, 120.0};
    bit  late [2] = '{1, 0};
    bit [31:0] status;
    bit [31:0] count;

    setup_lanes(skew, late, 1);
    reset_all();
    bring_up(4'hF, 0, 2'b11);
    occupancy_record::restart();
    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;
    sources(SOURCE_FULL, 100);
    wait_ns(1500);

    // Short stalls lose nothing
    note($sformatf("stalls of 13 and 40 cycles at a lane skew of %0.2f and %0.2f ns", partner[0].lane_skew, partner[1].lane_skew));
    for (int p = 0; p < 2; p++) if (partner[p].lane_skew > 120.01 || partner[p].lane_skew < 119.99) fail($sformatf("port %0d skew %0.2f ns, not 120 ns", p, partner[p].lane_skew));
    for (int k = 0; k < 24; k++) begin
      fork
        stall(0, k < 16 ? 13 : 40);
        stall(1, k < 16 ? 13 : 40);
      join
      wait_ns(60 + random_below(300));
    end
    wait_ns(500);
    expect_reg(REG_ERROR_STATUS, 32'hFFFF, 0, "stalls within the limit");

    // Occupancy up to here, since a longer stall fills the buffers by design
    report_occupancy(1);

    // A long stall may overflow: whole blocks lost, counted and flagged, then order again
    for (int p = 0; p < 2; p++) begin
      note($sformatf("stall of 200 cycles on port %0d", p));
      drop_from[p] = partner[p].serial - 8;
      drop_to[p] = partner[p].serial + 40;
      stall(p, 200);
      wait_ns(2500);
      reg_read(REG_ERROR_STATUS, status);
      reg_read(REG_UNCORRECTABLE + 4 * p, count);
      note($sformatf("port %0d: %0d blocks lost, ERROR_STATUS %h, UNCORRECTABLE%0d %0d", p, dropped_blocks[p], status, p, count));
      if (dropped_blocks[p] > 0) begin
        if (count < 1 || count > dropped_blocks[p]) fail($sformatf("UNCORRECTABLE%0d reads %0d for %0d lost blocks", p, count, dropped_blocks[p]));
        if (status[2*p +: 2] == 0 || !status[8+p] || !status[10+p]) fail($sformatf("ERROR_STATUS %h does not flag the overflow on port %0d", status, p));
      end else if (status != 0 || count != 0) begin
        fail($sformatf("port %0d lost nothing, yet ERROR_STATUS reads %h and UNCORRECTABLE %0d", p, status, count));
      end
      reg_write_value(REG_ERROR_STATUS, 32'hFFFF);
    end
    if (dropped_blocks[0] == 0 && dropped_blocks[1] == 0) note("no stall of 200 cycles overflowed");

    // A stall from just after one SKIP ordered set until after the next
    begin
      int lost_before = dropped_blocks[0];
      bit [31:0] count_before;
      reg_read(REG_UNCORRECTABLE, count_before);
      note("stall over a whole SKIP interval on port 0");
      while (!(partner[0].skip_position == 3 && partner[0].blocks_since_skip == 0 && partner[0].entry_position == 2)) @(posedge rx_line_clk[0]);
      wait_ns((line[0].delay_bits > line[1].delay_bits ? line[0].delay_bits : line[1].delay_bits) / 20.0 + 20);
      drop_from[0] = partner[0].serial - 8;
      drop_to[0] = partner[0].serial + 40;
      stall(0, 1500);
      wait_ns(2500);
      reg_read(REG_ERROR_STATUS, status);
      reg_read(REG_UNCORRECTABLE, count);
      note($sformatf("port 0: %0d more blocks lost, ERROR_STATUS %h, UNCORRECTABLE0 %0d", dropped_blocks[0] - lost_before, status, count));
      if (dropped_blocks[0] - lost_before < 16) fail($sformatf("a stall over a SKIP interval lost only %0d blocks", dropped_blocks[0] - lost_before));
      if (status[1:0] == 0 || !status[8] || !status[10]) fail($sformatf("ERROR_STATUS %h does not flag the long stall", status));
      if (count <= count_before) fail("UNCORRECTABLE0 did not count the blocks lost to the long stall");
      reg_write_value(REG_ERROR_STATUS, 32'hFFFF);
    end

    // A receive clock that stops must retrain its lane
    note("rx_clk2 stops");
    rx_running[2] = 0;
    wait_link_down(1, 3000);
    wait_ns(1000);
    rx_running[2] = 1;
    wait_links(2'b11, 20000);
    wait_ns(1000);
    drain(3000);
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] previous;
    bit [31:0] after;
    bit error;
    longint base;
    int epoch_before;
    int single_delta;
    bit [31:0] other_lane;

    setup_lanes(no_skew, lower_late, 0);
    reset_all();

    // Reset values and refused accesses
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_reg(REG_ID | 12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID with address bits 1:0 set");
    expect_reg(REG_LANE_CONTROL, 32'hFFFF_FFFF, 32'h0000_0100, "LANE_CONTROL reset value");
    expect_reg(REG_PORT_CONTROL, 32'hFFFF_FFFF, 0, "PORT_CONTROL reset value");
    expect_reg(REG_PORT_STATUS, 32'hFFFF_FFFF, 0, "PORT_STATUS with the lanes off");
    check_clean_status("after reset");
    for (int n = 0; n < 4; n++) expect_reg(REG_RETRAINS + 4 * n, 32'hFFFF_FFFF, 0, "RETRAINS after reset");
    reg_access(1, REG_ID, 32'h1234_5678, value, error);
    if (!error) fail("a write to ID was not refused");
    reg_access(1, REG_LANE_STATUS, 32'hFFFF_FFFF, value, error);
    if (!error) fail("a write to LANE0_STATUS was not refused");
    reg_access(0, 12'h0F0, 0, value, error);
    if (!error || value != 0) fail($sformatf("a read of an unmapped address gave %h, error %0d", value, error));
    reg_access(0, 12'h03C, 0, value, error);
    if (!error || value != 0) fail($sformatf("a read of 0x03C gave %h, error %0d", value, error));
    reg_access(1, 12'h0F0, 32'hFFFF_FFFF, value, error);
    if (!error) fail("a write to an unmapped address was not refused");
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the refused write");
    reg_write_value(REG_LANE_CONTROL, 32'hFFF0_FC00 | SHORT_TIMERS | RATE_GEN3);
    expect_reg(REG_LANE_CONTROL, 32'hFFFF_FFFF, SHORT_TIMERS | RATE_GEN3, "LANE_CONTROL unlisted bits");
    reg_write_value(REG_PORT_CONTROL, 32'hFFFF_FFCC);
    expect_reg(REG_PORT_CONTROL, 32'hFFFF_FFFF, 0, "PORT_CONTROL unlisted bits");

    bring_up(4'hF, 0, 2'b11);
    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;
    sources(SOURCE_FULL, 100);
    wait_ns(1000);

    // Counter reads while the counter steps: each value lies between what was surely counted and what was sent
    note("CORRECTED0 read while it counts");
    base = partner[0].serial + 2;
    for (int k = 0; k < 30; k++) flip_byte(lane_of(0, 0), base + k, random_below(24), random_below(8), random_mask());
    previous = 0;
    while (partner[0].serial < base + 32) begin
      realtime asked = $realtime;
      int low = 0;
      int high = 0;
      reg_read(REG_CORRECTED + 4 * lane_of(0, 0), value);
      for (longint serial = base; serial < base + 30; serial++) begin
        if (partner[0].last_symbol_time.exists(serial)) begin
          if (partner[0].last_symbol_time[serial] + 200 < asked) low++;
          high++;
        end else if (serial < partner[0].block_base) begin
          low++;
          high++;
        end
      end
      if (value < previous || value < low || value > high) fail($sformatf("CORRECTED read %0d, previous %0d, bounds %0d to %0d", value, previous, low, high));
      previous = value;
    end
    wait_ns(500);
    expect_reg(REG_CORRECTED + 4 * lane_of(0, 0), 32'hFFFF_FFFF, 30, "CORRECTED after the run of errors");

    // W1C of the uncorrectable bit around the event that sets it
    note("ERROR_STATUS write around the event");
    for (int k = 0; k < 12; k++) begin
      longint serial = partner[0].serial + 2;
      realtime event_time;
      realtime asked;
      realtime answered;
      int entry = random_below(23);
      bit [7:0] mask = random_mask();
      flip_byte(lane_of(0, 1), serial, entry, 2, mask);
      flip_byte(lane_of(0, 1), serial, entry + 1, 4, mask);
      drop_expected[0][serial] = 1;
      while (!partner[0].last_symbol_time.exists(serial) || partner[0].last_symbol_lanes[serial] < 2) @(posedge core_clk);
      event_time = partner[0].last_symbol_time[serial] + rx_bound(0);
      wait_ns(random_below(40));
      asked = $realtime;
      reg_access(1, REG_ERROR_STATUS, 32'h0000_0100, value, error);
      answered = $realtime;
      wait_ns(300);
      reg_read(REG_ERROR_STATUS, value);
      if (asked > event_time + 100 && value[8]) fail("a W1C well after the event left the bit set");
      if (answered < event_time - 30 && !value[8]) fail("an event after the W1C did not set the bit");
    end
    reg_write_value(REG_ERROR_STATUS, 32'h0000_0100);
    expect_reg(REG_ERROR_STATUS, 32'hFFFF, 0, "ERROR_STATUS after the last W1C");
    expect_reg(REG_UNCORRECTABLE, 32'hFFFF_FFFF, 12, "UNCORRECTABLE0 after the W1C trials");

    // A retrain request to a lane that is already retraining does nothing more
    note("retrain requests that meet");
    reg_read(REG_RETRAINS + 4, other_lane);
    reg_read(REG_RETRAINS, previous);
    epoch_before = epoch[0];
    reg_write_value(REG_LANE_CONTROL, lane_control | 32'h0001_0000);
    wait_links(2'b11, 20000);
    wait_ns(500);
    reg_read(REG_RETRAINS, after);
    single_delta = after - previous;
    if (epoch[0] != epoch_before + 1) fail($sformatf("one retrain request took port 0 down %0d times", epoch[0] - epoch_before));
    reg_read(REG_RETRAINS + 4, value);
    if (value <= other_lane) fail("a retrain request to lane 0 did not retrain lane 1 of its port");
    previous = after;
    epoch_before = epoch[0];
    reg_write_value(REG_LANE_CONTROL, lane_control | 32'h0001_0000);
    reg_write_value(REG_LANE_CONTROL, lane_control | 32'h0001_0000);
    wait_link_down(0, 2000);
    wait_links(2'b11, 20000);
    wait_ns(500);
    reg_read(REG_RETRAINS, after);
    if (epoch[0] != epoch_before + 1) fail($sformatf("two requests that met took port 0 down %0d times", epoch[0] - epoch_before));
    if (after - previous != single_delta) fail($sformatf("two requests that met counted %0d retrains, one request %0d", after - previous, single_delta));

    // A rate change while enabled waits for the next pass through IDLE
    note("rate change while the lanes are enabled");
    epoch_before = epoch[0] + epoch[1];
    lane_control = lane_control & ~RATE_GEN3;
    reg_write_value(REG_LANE_CONTROL, lane_control);
    repeat (1000) begin
      @(posedge core_clk);
      if (phy_rate !== 4'b1111) begin
        fail($sformatf("phy_rate changed to %b previous the lanes passed IDLE", phy_rate));
        break;
      end
    end
    if (epoch[0] + epoch[1] != epoch_before) fail("a rate change alone retrained a lane");
    drain(3000);
    reg_write_value(REG_LANE_CONTROL, lane_control | 32'h000F_0000);
    wait_link_down(0, 2000);
    wait_links(2'b11, 20000);
    if (phy_rate !== 4'b0000) fail($sformatf("phy_rate is %b after the retrain at Gen 2", phy_rate));
    sources(SOURCE_FULL, 100);
    wait_ns(3000);
    drain(3000);
    for (int n = 0; n < 4; n++) expect_reg(REG_LANE_STATUS + 4 * n, 32'h7, CODE_DATA, "lane back in data at Gen 2");
    starve_transmit(2.0);
  endtask

  // Slow core_clk until credits come back too late for the line, so that every transmit FIFO runs
  // dry in the data state. Each dry read sends an idle entry, which breaks the FEC block around it.
  // The far end must still see only valid payload or idle entries, and seeds in step.
  task automatic starve_transmit(real slow_period);
    real nominal = core_period;
    bit [31:0] status;

    reg_write_value(REG_ERROR_STATUS, 32'hFFFF);
    for (int p = 0; p < 2; p++) begin
      partner[p].damage_allowed = 1;
      tx_dry_ok[p] = 1;
      garble_ok[p] = 1;
    end
    sources(SOURCE_FULL, 100);
    wait_ns(500);

    // Spells of different lengths leave each lane with an odd or an even count of underruns. Each
    // underrun must set its bit once, so the bit clears for good once the FIFO has refilled.
    for (int spell = 0; spell < 6; spell++) begin
      note($sformatf("core_clk slowed to %0.3f ns", slow_period));
      core_period = slow_period;
      wait_ns(spell == 0 ? 3000 : 300 + 170 * spell);
      core_period = nominal;
      wait_ns(300);
      reg_read(REG_ERROR_STATUS, status);
      if (spell == 0) begin
        note($sformatf("ERROR_STATUS %h; broken blocks at the far end %0d %0d %0d %0d, %0d words lost", status, partner[0].damaged_blocks[0],
                       partner[0].damaged_blocks[1], partner[1].damaged_blocks[0], partner[1].damaged_blocks[1], tx_lost[0] + tx_lost[1]));
        if (status[7:4] != 4'hF) fail($sformatf("ERROR_STATUS %h does not flag a transmit underrun on every lane", status));
        for (int n = 0; n < 4; n++) begin
          if (partner[n/2].damaged_blocks[n%2] == 0) fail($sformatf("lane %0d ran dry, yet the far end saw no broken block", n));
        end
      end
      reg_write_value(REG_ERROR_STATUS, 32'h0000_00F0);
      wait_ns(300);
      expect_reg(REG_ERROR_STATUS, 32'h0000_00F0, 0, $sformatf("underrun bits once the FIFOs refilled after spell %0d", spell));
    end

    // Framing at the far end returns at the next SKIP ordered set, and nothing runs dry at the core clock's own period
    wait_ns(6000);
    for (int p = 0; p < 2; p++) begin
      partner[p].damage_allowed = 0;
      tx_dry_ok[p] = 0;
      garble_ok[p] = 0;
    end
    reg_write_value(REG_ERROR_STATUS, 32'hFFFF);
    wait_ns(3000);
    drain(3000);
    expect_reg(REG_ERROR_STATUS, 32'hFFFF, 0, "no underrun once core_clk is back");
  endtask

  task automatic run_lanes();
    bit [31:0] value;
    longint moved [2][2];

    // Port 0 on its lower lane alone, port 1 on its upper lane alone
    note("single-lane ports");
    partner[0].single_lane = 1;
    partner[0].single_phys = 0;
    partner[1].single_lane = 1;
    partner[1].single_phys = 1;
    setup_lanes(no_skew, lower_late, 0);
    reset_all();
    bring_up(4'b1001, 32'h0000_0023, 2'b11);
    occupancy_record::restart();
    for (int p = 0; p < 2; p++) port_rx_ready[p] <= 1;
    sources(SOURCE_FULL, 100);
    wait_ns(3000);
    drain(3000);
    expect_reg(REG_PORT_STATUS, 32'h33, 32'h03, "single-lane links up");

    // Port 0 on its upper lane alone, port 1 on its lower lane alone
    note("single-lane ports on the other lanes");
    reg_write_value(REG_LANE_CONTROL, lane_control & ~32'hF);
    for (int p = 0; p < 2; p++) begin
      partner[p].enabled = 0;
      wait_link_down(p, 2000);
    end
    wait_ns(500);
    partner[0].single_phys = 1;
    partner[1].single_phys = 0;
    bring_up(4'b0110, 32'h0000_0013, 2'b11);
    for (int p = 0; p < 2; p++) begin
      moved[p][0] = rx_words[p];
      moved[p][1] = tx_words[p];
    end
    sources(SOURCE_FULL, 100);
    wait_ns(1500);
    drain(3000);
    expect_reg(REG_PORT_STATUS, 32'h33, 32'h03, "single-lane links up on the other lanes");

    // Each port must have carried payload both ways on its one lane
    for (int p = 0; p < 2; p++) begin
      moved[p][0] = rx_words[p] - moved[p][0];
      moved[p][1] = tx_words[p] - moved[p][1];
      if (moved[p][0] < 100 || moved[p][1] < 100) begin
        fail($sformatf("port %0d on one lane moved %0d words in and %0d out", p, moved[p][0], moved[p][1]));
      end
    end

    // Both ports bonded again, port 0 with its lanes crossed at the far end
    note("lane reversal on port 0");
    reg_write_value(REG_LANE_CONTROL, lane_control & ~32'hF);
    for (int p = 0; p < 2; p++) begin
      partner[p].enabled = 0;
      wait_link_down(p, 2000);
    end
    wait_ns(500);
    partner[0].single_lane = 0;
    partner[1].single_lane = 0;
    partner[0].reversed = 1;
    partner[0].enabled = 1;
    partner[1].enabled = 1;
    bring_up(4'hF, 0, 2'b11);
    expect_reg(REG_PORT_STATUS, 32'h33, 32'h13, "port 0 reversed, port 1 not");
    for (int n = 0; n < 4; n++) expect_reg(REG_LANE_STATUS + 4 * n, 32'h20, (n == 0 || n == 3) ? 32'h20 : 0, "partner lane numbers");
    sources(SOURCE_FULL, 100);
    wait_ns(3000);
    drain(3000);

    // The far end retrains from SLOS2, TS1 and TS2 while port 1 trains
    for (int step = 0; step < 3; step++) begin
      partner_state_t from = step == 0 ? STATE_SLOS2 : (step == 1 ? STATE_TS1 : STATE_TS2);
      note($sformatf("far end of port 1 retrains from %s", from.name()));
      partner[1].retrain();
      wait_link_down(1, 2000);
      while (partner[1].state != from) @(posedge core_clk);
      wait_ns(20);
      partner[1].retrain();
      wait_links(2'b11, 20000);
    end
    sources(SOURCE_FULL, 100);
    wait_ns(1000);
    drain(3000);
    check_quiet_steps();
    report_occupancy(0);
  endtask

  // Time from the far end's signal loss on lane n to the lane's first word after its own electrical idle
  task automatic time_quiet(int n, realtime since, output realtime gap);
    realtime limit = $realtime + 3000;
    gap = -1;
    while (!(signal_lost[n] > since) && $realtime < limit) @(posedge tx_clk[n]);
    while (phy_tx_idle[n] !== 1'b1 && $realtime < limit) @(posedge tx_clk[n]);
    while (phy_tx_idle[n] !== 1'b0 && $realtime < limit) @(posedge tx_clk[n]);
    if ($realtime >= limit) fail($sformatf("lane %0d did not go quiet and send again after the far end's signal loss", n));
    else gap = $realtime - signal_lost[n];
  endtask

  // A lane that leaves the data state holds QUIET_A and QUIET_B for 4 cycles each before IDLE, and one
  // that leaves TS1 goes straight to IDLE, so on the same cause its quiet is 8 core cycles longer.
  // Synchronizers add up to one core and one lane cycle to either time.
  task automatic check_quiet_steps();
    realtime from_data [4];
    realtime from_ts1 [4];
    realtime start;
    realtime limit;

    // Give both lanes of a port the same delay, so that each loses the signal before its port would retrain it
    note("lanes of each port aligned for the signal loss");
    setup_lanes(no_skew, lower_late, 1);
    for (int p = 0; p < 2; p++) partner[p].retrain();
    for (int p = 0; p < 2; p++) wait_link_down(p, 2000);
    wait_links(2'b11, 20000);
    wait_ns(300);

    note("signal loss in the data state");
    start = $realtime;
    for (int p = 0; p < 2; p++) partner[p].retrain();
    fork
      time_quiet(0, start, from_data[0]);
      time_quiet(1, start, from_data[1]);
      time_quiet(2, start, from_data[2]);
      time_quiet(3, start, from_data[3]);
    join
    wait_links(2'b11, 20000);

    // Hold the far ends in SLOS2, so that the lanes wait in TS1, then take their signal away
    note("signal loss in TS1");
    for (int p = 0; p < 2; p++) begin
      partner[p].freeze = 1;
      partner[p].freeze_state = STATE_SLOS2;
      partner[p].retrain();
    end
    for (int p = 0; p < 2; p++) wait_link_down(p, 2000);
    limit = $realtime + 3000;
    while ($realtime < limit) begin
      bit all_ts1 = 1;
      for (int n = 0; n < 4; n++) if (partner[n/2].count_ts[n%2] == 0) all_ts1 = 0;
      if (all_ts1) break;
      @(posedge core_clk);
    end
    if ($realtime >= limit) fail("the lanes never reached TS1 with their far ends held in SLOS2");
    start = $realtime;
    for (int p = 0; p < 2; p++) partner[p].enabled = 0;
    fork
      time_quiet(0, start, from_ts1[0]);
      time_quiet(1, start, from_ts1[1]);
      time_quiet(2, start, from_ts1[2]);
      time_quiet(3, start, from_ts1[3]);
    join
    for (int p = 0; p < 2; p++) begin
      partner[p].freeze = 0;
      partner[p].enabled = 1;
    end
    wait_links(2'b11, 20000);

    for (int n = 0; n < 4; n++) begin
      note($sformatf("lane %0d quiet after signal loss: %0.3f ns from the data state, %0.3f ns from TS1", n, from_data[n], from_ts1[n]));
      if (from_data[n] - from_ts1[n] < 7 * core_period - tx_period[n]) begin
        fail($sformatf("lane %0d left the data state for IDLE only %0.3f ns later than TS1, not 8 core cycles", n, from_data[n] - from_ts1[n]));
      end
    end
  endtask

  initial begin
    real period_ns;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns;
    random_state = 64'h2545_F491_4F6C_DD1D ^ longint'(seed);
    if (test == "gen2") gen3 = 0;

    for (int p = 0; p < 2; p++) begin
      partner[p] = new(p, seed);
      partner[p].enabled = 0;
      rx_ppm[p] = 0;
      tx_ppm[p] = 0;
      drop_from[p] = -1;
      drop_to[p] = -2;
    end
    for (int n = 0; n < 4; n++) begin
      line[n] = new(gen3);
      lane_gen3[n] = 1;
      rx_running[n] = 1;
      rx_period[n] = 1.6;
      tx_period[n] = 1.6;
      send_start[n] = -1;
      send_stop[n] = -1;
      rx_phase[n] = random_below(1600) / 1000.0;
      tx_phase[n] = random_below(1600) / 1000.0;
      phy_rx_data[n] = 0;
    end
    port_tx_data[0] = 0;
    port_tx_data[1] = 0;
    $display("run %s, seed %0d, core period %0.3f ns", test, seed, core_period);

    case (test)
      "workload":     run_workload();
      "latency":      run_latency(1);
      "gen2":         run_latency(0);
      "retrain":      run_retrain();
      "channel":      run_channel();
      "fec":          run_fec();
      "skew_fec":     run_skew_fec();
      "lane_resets":  run_lane_resets();
      "core_resets":  run_core_resets();
      "stall":        run_stall();
      "registers":    run_registers();
      "lanes":        run_lanes();
      default:        fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
