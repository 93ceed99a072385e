// Bonded lane pair bench

`timescale 1ps / 1ps

module lane_pair_tb;
  import brubru_pkg::*;

  localparam int TIMEOUT_EXIT_CYCLES = 8192 + 16;

  int    core_period_ps = bench_clock_pkg::core_period_ps();
  bit    gen3;
  int    lane_period_ps = 0;
  int    lead_bound_ps;
  int    block_bits;
  string test;
  int    errors;

  // Clocks. A lane clock is stretched once, while low, to set its phase.
  logic       core_clk = 1'b0;
  logic [1:0] lane_clk = '0;
  int         lane_stretch_ps [2] = '{0, 0};
  longint     lane_rise [2];

  initial forever #(core_period_ps / 2) core_clk = ~core_clk;

  for (genvar lane = 0; lane < 2; lane++) begin : g_clock
    initial begin
      wait (lane_period_ps > 0);
      forever begin
        #(lane_period_ps / 2) lane_clk[lane] = 1'b1;
        lane_rise[lane] = longint'($time);
        #(lane_period_ps / 2) lane_clk[lane] = 1'b0;
        if (lane_stretch_ps[lane] > 0) begin
          #(lane_stretch_ps[lane]);
          lane_stretch_ps[lane] = 0;
        end
      end
    end
  end

  // Top side of the two lanes
  logic                        core_rst_n = 1'b0;
  logic [1:0]                  rx_reset_n = '0;
  logic [1:0]                  tx_reset_n = '0;
  logic [1:0]                  enable = '0;
  logic [1:0]                  software_retrain = '0;
  logic [1:0]                  line_cut = '0;
  bit                          single_lane = 1'b0;
  logic [1:0]                  ctl_retrain;
  logic [1:0]                  ctl_data_go;
  logic [1:0]                  ctl_start_go;
  logic [BLOCK_COUNT_BITS-1:0] ctl_start_count [2];
  logic [2:0]                  sts_state [2];
  logic [1:0]                  sts_train_done;
  logic [1:0]                  sts_start_ready;
  logic [BLOCK_COUNT_BITS-1:0] sts_block_count [2];
  logic [1:0]                  sts_tx_started;
  logic [1:0]                  sts_underrun;
  logic [1:0]                  sts_retrain;
  logic [1:0]                  sts_tx_ready;
  logic [63:0]                 tx_data [2];
  logic [1:0]                  tx_tag [2];
  logic [1:0]                  tx_valid;
  logic [1:0]                  tx_block_start;
  logic                        link_up;

  // Far end of lane 1 in single-lane tests, frozen in SLOS1
  logic                        far_end_on = 1'b0;
  logic [31:0]                 far_data;
  logic                        far_signal;

  training_far_end u_far_end (
    .clk        (lane_clk[1]),
    .rate       (gen3),
    .lane       (1'b0),
    .sending    (far_end_on && sts_state[1] != LANE_IDLE),
    .code       (OS_SLOS1),
    .phy_data   (far_data),
    .phy_signal (far_signal)
  );

  // Lanes, each looped back on itself unless the far end model or a cut line drives it
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic                        rx_clk;
    logic                        rx_rst_n;
    logic                        tx_clk;
    logic                        tx_rst_n;
    logic [31:0]                 phy_rx_data;
    logic                        phy_rx_valid;
    logic                        phy_rx_signal;
    logic [31:0]                 phy_tx_data;
    logic                        phy_tx_idle;
    logic                        phy_rate;
    logic [63:0]                 core_rx_data;
    logic [1:0]                  core_rx_tag;
    logic                        core_rx_valid;
    logic                        core_rx_block_start;
    logic                        core_rx_after_skip;
    logic                        core_rx_ready;
    logic [63:0]                 core_tx_data;
    logic [1:0]                  core_tx_tag;
    logic                        core_tx_valid;
    logic                        core_tx_block_start;
    logic                        core_tx_ready;
    logic                        core_ctl_enable;
    logic                        core_ctl_rate;
    logic                        core_ctl_short_timers;
    logic                        core_ctl_lane;
    logic                        core_ctl_retrain;
    logic                        core_ctl_data_go;
    logic                        core_ctl_start_go;
    logic [BLOCK_COUNT_BITS-1:0] core_ctl_start_count;
    logic [2:0]                  core_sts_state;
    logic                        core_sts_block_lock;
    logic                        core_sts_polarity;
    logic                        core_sts_partner_lane;
    logic                        core_sts_train_done;
    logic                        core_sts_start_ready;
    logic [BLOCK_COUNT_BITS-1:0] core_sts_block_count;
    logic                        core_sts_tx_started;
    logic                        core_sts_rx_overflow;
    logic                        core_sts_tx_underrun;
    logic                        core_sts_seed_mismatch;
    logic                        core_sts_retrain;
    logic                        scan_en;
    logic                        test_mode;
    logic [LANE_SCAN_CHAINS-1:0] scan_in;
    logic [LANE_SCAN_CHAINS-1:0] scan_out;

    assign tx_clk        = lane_clk[lane];
    assign rx_clk        = tx_clk;
    assign rx_rst_n      = rx_reset_n[lane];
    assign tx_rst_n      = tx_reset_n[lane];
    assign phy_rx_valid  = 1'b1;
    assign phy_rx_data   = line_cut[lane] ? '0 : (lane == 1 && far_end_on) ? far_data : phy_tx_data;
    assign phy_rx_signal = line_cut[lane] ? 1'b0 : (lane == 1 && far_end_on) ? far_signal : !phy_tx_idle;
    assign core_rx_ready = 1'b1;

    assign core_tx_data          = tx_data[lane];
    assign core_tx_tag           = tx_tag[lane];
    assign core_tx_valid         = tx_valid[lane];
    assign core_tx_block_start   = tx_block_start[lane];
    assign core_ctl_enable       = enable[lane];
    assign core_ctl_rate         = gen3;
    assign core_ctl_short_timers = 1'b1;
    assign core_ctl_lane         = 1'(lane);
    assign core_ctl_retrain      = ctl_retrain[lane];
    assign core_ctl_data_go      = ctl_data_go[lane];
    assign core_ctl_start_go     = ctl_start_go[lane];
    assign core_ctl_start_count  = ctl_start_count[lane];
    assign scan_en               = 1'b0;
    assign test_mode             = 1'b0;
    assign scan_in               = '0;

    assign sts_state[lane]       = core_sts_state;
    assign sts_train_done[lane]  = core_sts_train_done;
    assign sts_start_ready[lane] = core_sts_start_ready;
    assign sts_block_count[lane] = core_sts_block_count;
    assign sts_tx_started[lane]  = core_sts_tx_started;
    assign sts_underrun[lane]    = core_sts_tx_underrun;
    assign sts_retrain[lane]     = core_sts_retrain;
    assign sts_tx_ready[lane]    = core_tx_ready;

    brubru_lane dut (.*);

    // Count the blocks that the gearbox requests from the start of its pattern, seen at its
    // pins. A pattern runs while the state code sends no electrical idle, and one that a
    // transmit reset interrupts ends there.
    logic   gearbox_reset_n;
    logic   gearbox_request;
    logic   gearbox_idle;
    longint requests = 0;
    int     pattern_id = 0;
    bit     pattern_live = 1'b0;
    bit     gearbox_was_idle = 1'b0;
    int     first_read [int];
    bit     pattern_ended [int];

    assign gearbox_reset_n = dut.u_tx_gearbox.tx_rst_n;
    assign gearbox_request = dut.u_tx_gearbox.block_request;
    assign gearbox_idle    = dut.u_tx_gearbox.tx_lane_state inside {LANE_IDLE, LANE_QUIET_A, LANE_QUIET_B};

    always @(posedge tx_clk) begin
      if (!gearbox_reset_n || gearbox_idle) begin
        if (pattern_live) pattern_ended[pattern_id] = 1'b1;
        requests <= 0;
        pattern_live <= 1'b0;
        gearbox_was_idle <= gearbox_reset_n;
      end else begin
        if (gearbox_was_idle) begin
          pattern_live <= 1'b1;
          pattern_id <= pattern_id + 1;
        end
        gearbox_was_idle <= 1'b0;
        if (gearbox_request) requests <= requests + 1;
      end
    end

    // Line monitor: number the blocks on phy_tx_data from the first word after electrical
    // idle, and find the first SKIP block after it, which is the first FIFO read of the data
    // state
    logic [255:0] line_bits;
    int           line_held;
    longint       word_times [8];
    longint       word_count;
    longint       head_bit;
    int           block_number;
    bit           pattern_on;
    longint       pattern_time;
    bit           watch;
    bit           skip_found;
    bit           line_read_found;
    int           skip_block;
    longint       skip_time;

    function automatic bit skip_block_at_head();
      if (gen3) return line_bits[3:0] == {TAG_CONTROL, TAG_CONTROL} && line_bits[67:4] == {8{OS_SKIP}};
      return line_bits[1:0] == TAG_CONTROL && line_bits[65:2] == {8{OS_SKIP}};
    endfunction

    always @(negedge tx_clk) begin
      if (phy_tx_idle) begin
        pattern_on = 1'b0;
        skip_found = 1'b0;
        line_read_found = 1'b0;
        line_held = 0;
        word_count = 0;
        head_bit = 0;
        block_number = 0;
      end else begin
        if (!pattern_on) pattern_time = lane_rise[lane];
        pattern_on = 1'b1;
        word_times[word_count % 8] = lane_rise[lane];
        line_bits[line_held +: 32] = phy_tx_data;
        line_held += 32;
        word_count++;
        while (line_held >= block_bits) begin
          if (!line_read_found && skip_block_at_head()) begin
            line_read_found = 1'b1;
            if (pattern_live) first_read[pattern_id] = block_number;
          end
          if (watch && !skip_found && skip_block_at_head()) begin
            skip_found = 1'b1;
            skip_block = block_number;
            skip_time = word_times[(head_bit / 32) % 8];
          end
          line_bits = line_bits >> block_bits;
          line_held -= block_bits;
          head_bit += block_bits;
          block_number++;
        end
      end
    end

    // Time from the state code leaving IDLE to the lane clock edge that first samples it
    longint code_time;
    int     code_to_edge_ps;
    bit     code_seen;

    always @(dut.lane_state) begin
      if (dut.lane_state == LANE_IDLE) code_seen = 1'b0;
      if (dut.lane_state == LANE_SLOS1 && !code_seen) begin
        code_time = longint'($time);
        @(posedge tx_clk);
        code_to_edge_ps = int'(longint'($time) - code_time);
        code_seen = 1'b1;
      end
    end

    // Compare core_sts_block_count in each core cycle with the request count sampled 2 to 4
    // core cycles before, the synchronizer and output register taking 3, while every one of
    // those samples is from a live pattern and before its first read
    typedef struct {
      bit     live;
      int     pattern;
      longint count;
    } request_sample_t;

    typedef struct {
      longint                      time_ps;
      logic [BLOCK_COUNT_BITS-1:0] reported;
      request_sample_t             samples [3];
    } count_entry_t;

    request_sample_t samples [5];
    count_entry_t    pending [$];
    int              count_checks = 0;
    int              count_errors = 0;
    int              count_skipped = 0;
    longint          highest_count = 0;

    function automatic int sample_state(request_sample_t sample);
      if (!sample.live) return 2;
      if (first_read.exists(sample.pattern)) return sample.count <= first_read[sample.pattern] ? 0 : 2;
      if (pattern_ended.exists(sample.pattern)) return 0;
      return 1;
    endfunction

    always @(posedge core_clk) begin
      count_entry_t entry;
      for (int age = 4; age > 0; age--) samples[age] = samples[age - 1];
      samples[0] = '{pattern_live, pattern_id, requests};
      entry.time_ps = longint'($time);
      entry.reported = core_sts_block_count;
      entry.samples = '{samples[2], samples[3], samples[4]};
      pending.push_back(entry);
      while (pending.size() > 0) begin
        int  state;
        bit  matched;
        state = 0;
        foreach (pending[0].samples[age]) begin
          int sample;
          sample = sample_state(pending[0].samples[age]);
          if (sample > state) state = sample;
        end
        if (state == 1) break;
        entry = pending.pop_front();
        if (state == 2) begin
          count_skipped++;
          continue;
        end
        matched = 1'b0;
        foreach (entry.samples[age]) begin
          if (entry.reported == BLOCK_COUNT_BITS'(entry.samples[age].count)) matched = 1'b1;
          if (entry.samples[age].count > highest_count) highest_count = entry.samples[age].count;
        end
        count_checks++;
        if (!matched) begin
          count_errors++;
          if (count_errors <= 5) begin
            $display("FAIL: lane %0d at %0t ps: block count %0d reported, %0d, %0d or %0d blocks requested 2 to 4 core cycles before",
                     lane, entry.time_ps, entry.reported, entry.samples[0].count, entry.samples[1].count,
                     entry.samples[2].count);
          end
        end
      end
    end
  end

  // Port logic of the top. A bonded port starts both lanes in one cycle from the lower lane's
  // block count, sends both into DATA together, and retrains the other lane in the cycle after
  // either lane retrains. A port in single-lane operation uses lane 0 and keeps lane 1 apart.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctl_start_go <= '0;
      ctl_start_count <= '{default: '0};
      ctl_data_go <= '0;
      ctl_retrain <= '0;
      link_up <= 1'b0;
    end else if (single_lane) begin
      ctl_start_go <= sts_start_ready;
      ctl_start_count[0] <= sts_block_count[0];
      ctl_start_count[1] <= sts_block_count[1];
      ctl_data_go <= {1'b0, sts_train_done[0]};
      ctl_retrain <= software_retrain;
      link_up <= sts_state[0] == LANE_DATA && sts_tx_started[0];
    end else begin
      ctl_start_go <= {2{&sts_start_ready}};
      ctl_start_count[0] <= sts_block_count[0];
      ctl_start_count[1] <= sts_block_count[0];
      ctl_data_go <= {2{&sts_train_done}};
      ctl_retrain <= software_retrain | {sts_retrain[0], sts_retrain[1]};
      link_up <= sts_state[0] == LANE_DATA && sts_state[1] == LANE_DATA && &sts_tx_started;
    end
  end

  // Keep the start counts given over the last cycles, to check the block of the first read
  logic [BLOCK_COUNT_BITS-1:0] start_count_history [$];
  logic [BLOCK_COUNT_BITS-1:0] start_counts_at_data [$];
  bit                          data_go_last;

  always @(posedge core_clk) begin
    start_count_history.push_front(ctl_start_count[0]);
    if (start_count_history.size() > 6) void'(start_count_history.pop_back());
    if (ctl_data_go[0] && !data_go_last) start_counts_at_data = start_count_history;
    data_go_last = ctl_data_go[0];
  end

  // Striping: an entry goes to both lanes of a bonded port in one cycle, once each lane has a
  // credit. It reaches the lane 3 core cycles after the ready that granted it, or 4 when the
  // partner's credit comes a cycle later.
  logic [1:0] ready_line [2];
  int         credits [2];
  int         entry_number;

  always @(posedge core_clk) begin
    logic [63:0] data;
    int          index;
    bit          send;
    tx_valid <= '0;
    tx_block_start <= '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (sts_state[lane] != LANE_DATA) begin
        ready_line[lane] <= '0;
        credits[lane] = 0;
      end else begin
        ready_line[lane] <= {ready_line[lane][0], sts_tx_ready[lane]};
        if (ready_line[lane][1]) credits[lane]++;
      end
    end
    if (sts_state[0] != LANE_DATA) entry_number = 0;
    send = single_lane ? credits[0] > 0 : credits[0] > 0 && credits[1] > 0;
    if (send) begin
      index = entry_number % BLOCK_ENTRIES;
      data = {16'hDA7A, 16'(entry_number / BLOCK_ENTRIES), 32'(entry_number)};
      if (index == BLOCK_ENTRIES - 1) data[63:32] = '0;
      for (int lane = 0; lane < 2; lane++) begin
        if (lane == 0 || !single_lane) begin
          tx_data[lane] <= data;
          tx_tag[lane] <= TAG_DATA;
          tx_valid[lane] <= 1'b1;
          tx_block_start[lane] <= index == 0;
          credits[lane]--;
        end
      end
      entry_number++;
    end
  end

  // Event counts
  int underruns [2];
  int retrains [2];

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (core_rst_n && sts_underrun[lane]) underruns[lane]++;
      if (core_rst_n && sts_retrain[lane]) retrains[lane]++;
    end
  end

  function automatic string lane_states();
    return $sformatf("%b and %b", sts_state[0], sts_state[1]);
  endfunction

  task automatic wait_link(string label, int limit);
    int waited;
    waited = 0;
    while (!link_up && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!link_up) begin
      $display("FAIL: %s: link not up in %0d cycles, lane states %s", label, limit, lane_states());
      errors++;
    end
  endtask

  task automatic arm_monitors();
    g_lane[0].watch = 1'b1;
    g_lane[1].watch = 1'b1;
  endtask

  // The first read comes 31 blocks after the start count given
  localparam int START_LEAD = 31;

  // Check the common start of the two lanes: the first read at one block number, which is the
  // start count given, both within the lead bound, and no underrun while traffic runs
  int     worst_lead_ps = 0;
  int     cases = 0;
  int     edge_near [2][2];
  longint worst_pattern_lead_ps = 0;

  function automatic void count_edge_distance(int lane, int distance);
    if (distance <= lane_period_ps / 8) edge_near[lane][0]++;
    if (distance > lane_period_ps * 7 / 8) edge_near[lane][1]++;
  endfunction

  task automatic check_start(string label, int underruns_before [2]);
    longint lead;
    longint pattern_lead;
    bit     count_given;
    int     errors_before;
    errors_before = errors;
    repeat (400) @(posedge core_clk);
    if (!g_lane[0].skip_found || !g_lane[1].skip_found) begin
      $display("FAIL: %s: first read not seen on the line, lane 0 %b, lane 1 %b", label,
               g_lane[0].skip_found, g_lane[1].skip_found);
      errors++;
      return;
    end
    lead = g_lane[1].skip_time - g_lane[0].skip_time;
    pattern_lead = g_lane[1].pattern_time - g_lane[0].pattern_time;
    if (lead < 0) lead = -lead;
    if (pattern_lead < 0) pattern_lead = -pattern_lead;
    if (lead > worst_lead_ps) worst_lead_ps = int'(lead);
    if (pattern_lead > worst_pattern_lead_ps) worst_pattern_lead_ps = pattern_lead;
    count_given = 1'b0;
    foreach (start_counts_at_data[age]) begin
      if (BLOCK_COUNT_BITS'(g_lane[0].skip_block) == BLOCK_COUNT_BITS'(start_counts_at_data[age] + START_LEAD)) begin
        count_given = 1'b1;
      end
    end
    count_edge_distance(0, g_lane[0].code_to_edge_ps);
    count_edge_distance(1, g_lane[1].code_to_edge_ps);
    $display("%s: first read at block %0d and %0d, lead %0d ps (patterns %0d ps), code %0d and %0d ps before the sampling edges, underruns %0d and %0d",
             label, g_lane[0].skip_block, g_lane[1].skip_block, lead, pattern_lead,
             g_lane[0].code_to_edge_ps, g_lane[1].code_to_edge_ps,
             underruns[0] - underruns_before[0], underruns[1] - underruns_before[1]);
    if (g_lane[0].skip_block != g_lane[1].skip_block) begin
      $display("FAIL: %s: first reads at blocks %0d and %0d", label, g_lane[0].skip_block,
               g_lane[1].skip_block);
      errors++;
    end
    if (!count_given) begin
      $display("FAIL: %s: first read at block %0d, not %0d after a start count given, %p", label,
               g_lane[0].skip_block, START_LEAD, start_counts_at_data);
      errors++;
    end
    if (lead > lead_bound_ps) begin
      $display("FAIL: %s: lead of %0d ps over the bound of %0d ps", label, lead, lead_bound_ps);
      errors++;
    end
    if (underruns[0] != underruns_before[0] || underruns[1] != underruns_before[1]) begin
      $display("FAIL: %s: transmit underruns", label);
      errors++;
    end
    cases++;
  endtask

  // Take both lanes to IDLE, enable lane 1 skew cycles after lane 0 (before it when negative),
  // so that the lanes become ready in other cycles, and set each lane clock so that its first
  // rising edge after the state code leaves IDLE comes a given time after the code. The code
  // leaves IDLE a fixed number of core cycles after the later enable, found at the first start.
  localparam int ENABLE_LEAD_CYCLES = 12;

  int code_delay_cycles = -1;
  int phase_misses = 0;

  task automatic start_case(int code_to_edge0_ps, int code_to_edge1_ps, int skew);
    string  label;
    int     underruns_before [2];
    longint enable_time;
    longint code_time;
    enable <= '0;
    repeat (20) @(posedge core_clk);
    while (sts_state[0] != LANE_IDLE || sts_state[1] != LANE_IDLE) @(posedge core_clk);
    repeat (300) @(posedge core_clk);
    enable_time = longint'($time) + longint'(ENABLE_LEAD_CYCLES) * core_period_ps;
    code_time = enable_time + longint'(code_delay_cycles < 0 ? 0 : code_delay_cycles) * core_period_ps;
    for (int lane = 0; lane < 2; lane++) begin
      longint target;
      target = code_time + (lane == 0 ? code_to_edge0_ps : code_to_edge1_ps);
      lane_stretch_ps[lane] = int'(((target - lane_rise[lane]) % lane_period_ps + 2 * lane_period_ps) % lane_period_ps);
    end
    arm_monitors();
    underruns_before = underruns;
    label = $sformatf("Gen %0d, code %0d and %0d ps before the lanes' sampling edges, ready skew %0d",
                      gen3 ? 3 : 2, code_to_edge0_ps, code_to_edge1_ps, skew);
    repeat (ENABLE_LEAD_CYCLES - (skew < 0 ? -skew : skew)) @(posedge core_clk);
    if (skew >= 0) begin
      enable[0] <= 1'b1;
      repeat (skew) @(posedge core_clk);
      enable[1] <= 1'b1;
    end else begin
      enable[1] <= 1'b1;
      repeat (-skew) @(posedge core_clk);
      enable[0] <= 1'b1;
    end
    if (longint'($time) != enable_time) begin
      $display("FAIL: %s: enabled at %0t ps, %0d ps planned", label, $time, enable_time);
      errors++;
    end
    wait_link(label, 8000);
    if (code_delay_cycles < 0) begin
      code_delay_cycles = int'((g_lane[0].code_time - enable_time) / core_period_ps);
      $display("The state code leaves IDLE %0d core cycles after the later enable", code_delay_cycles);
    end else if (g_lane[0].code_to_edge_ps != code_to_edge0_ps || g_lane[1].code_to_edge_ps != code_to_edge1_ps) begin
      phase_misses++;
      $display("%s: sampling edges came %0d and %0d ps after the code", label, g_lane[0].code_to_edge_ps,
               g_lane[1].code_to_edge_ps);
    end
    check_start(label, underruns_before);
  endtask

  // Set the code just before lane 0's edge, in the middle and just after the edge before, and
  // sweep lane 1's edge over a whole lane period in 16 steps, the ends 20 ps from the code
  task automatic common_start_test();
    int lane0_points [3];
    lane0_points = '{20, lane_period_ps / 2, lane_period_ps - 20};
    start_case(lane_period_ps / 2, lane_period_ps / 2, 0);
    for (int point = 0; point < 3; point++) begin
      for (int step = 0; step < 16; step++) begin
        start_case(lane0_points[point], 20 + step * (lane_period_ps - 40) / 15, (point + step) % 3 - 1);
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      $display("Lane %0d: code within %0d ps before its sampling edge in %0d cases, within %0d ps after the edge before in %0d",
               lane, lane_period_ps / 8, edge_near[lane][0], lane_period_ps / 8, edge_near[lane][1]);
      if (edge_near[lane][0] == 0 || edge_near[lane][1] == 0) begin
        $display("FAIL: lane %0d: the sweep missed a side of the sampling edge", lane);
        errors++;
      end
    end
    if (phase_misses > 0) begin
      $display("FAIL: %0d starts missed their planned clock phases", phase_misses);
      errors++;
    end
  endtask

  // Disturb one lane of the bonded port in DATA, or in training, and check that both lanes
  // retrain once, start together again and carry traffic
  task automatic retrain_case(string label, int lane, string action, int expected);
    int retrains_before [2];
    int underruns_before [2];
    retrains_before = retrains;
    arm_monitors();
    case (action)
      "request": begin
        software_retrain[lane] <= 1'b1;
        @(posedge core_clk);
        software_retrain[lane] <= 1'b0;
      end
      "request in TS1": begin
        software_retrain[1 - lane] <= 1'b1;
        @(posedge core_clk);
        software_retrain[1 - lane] <= 1'b0;
        while (sts_state[lane] != LANE_TS1) @(posedge core_clk);
        repeat (3) @(posedge core_clk);
        software_retrain[lane] <= 1'b1;
        @(posedge core_clk);
        software_retrain[lane] <= 1'b0;
      end
      "signal lost": begin
        line_cut[lane] <= 1'b1;
        repeat (100) @(posedge core_clk);
        line_cut[lane] <= 1'b0;
      end
      "receive reset": begin
        rx_reset_n[lane] <= 1'b0;
        repeat (20) @(posedge lane_clk[lane]);
        rx_reset_n[lane] <= 1'b1;
      end
      "transmit reset": begin
        tx_reset_n[lane] <= 1'b0;
        repeat (20) @(posedge lane_clk[lane]);
        tx_reset_n[lane] <= 1'b1;
      end
      default: begin
        $display("FAIL: unknown action %s", action);
        errors++;
      end
    endcase
    while (link_up) @(posedge core_clk);
    wait_link(label, 12000);
    underruns_before = underruns;
    check_start(label, underruns_before);
    $display("%s: retrains %0d on lane 0 and %0d on lane 1", label, retrains[0] - retrains_before[0],
             retrains[1] - retrains_before[1]);
    if (retrains[0] - retrains_before[0] != expected || retrains[1] - retrains_before[1] != expected) begin
      $display("FAIL: %s: %0d and %0d retrains, %0d each expected", label, retrains[0] - retrains_before[0],
               retrains[1] - retrains_before[1], expected);
      errors++;
    end
  endtask

  task automatic retrain_test();
    start_case(lane_period_ps / 4, lane_period_ps - 20, 0);
    for (int lane = 0; lane < 2; lane++) begin
      retrain_case($sformatf("retrain request to lane %0d", lane), lane, "request", 1);
      retrain_case($sformatf("signal lost on lane %0d", lane), lane, "signal lost", 1);
      retrain_case($sformatf("receive reset of lane %0d", lane), lane, "receive reset", 1);
      retrain_case($sformatf("transmit reset of lane %0d", lane), lane, "transmit reset", 1);
      retrain_case($sformatf("retrain request to lane %0d in TS1", lane), lane, "request in TS1", 2);
    end
  endtask

  // Single-lane port on lane 0, its spare lane 1 facing a far end frozen in SLOS1. The spare
  // times out again and again, and lane 0 stays in DATA throughout.
  task automatic single_lane_test();
    int     retrains_before [2];
    int     underruns_before [2];
    int     timeouts;
    int     exits;
    int     cycle;
    int     slos1_entry;
    int     training;
    bit     in_training;
    logic [2:0] last_state;
    single_lane = 1'b1;
    far_end_on = 1'b1;
    enable <= 2'b11;
    wait_link("single lane", 8000);
    retrains_before = retrains;
    underruns_before = underruns;
    timeouts = 0;
    exits = 0;
    cycle = 0;
    slos1_entry = 0;
    in_training = 1'b0;
    last_state = sts_state[1];
    while (timeouts < 3 && cycle < 4 * TIMEOUT_EXIT_CYCLES) begin
      @(posedge core_clk);
      cycle++;
      if (!link_up || sts_state[0] != LANE_DATA) begin
        $display("FAIL: single lane: lane 0 left DATA at cycle %0d, lane 1 in %b", cycle, sts_state[1]);
        errors++;
        break;
      end
      if (sts_state[1] == LANE_DATA) begin
        $display("FAIL: single lane: the spare lane entered DATA");
        errors++;
        break;
      end
      if (sts_state[1] == LANE_SLOS1 && last_state == LANE_IDLE) begin
        slos1_entry = cycle;
        in_training = 1'b1;
      end
      if (sts_state[1] == LANE_IDLE && last_state != LANE_IDLE) exits++;
      if (in_training && (sts_state[1] == LANE_IDLE || (sts_state[1] == LANE_SLOS1 && last_state == LANE_SLOS2))) begin
        training = cycle - slos1_entry;
        in_training = 1'b0;
        timeouts++;
        $display("single lane: spare lane left training %0d cycles after the entry into SLOS1", training);
        if (training < TIMEOUT_EXIT_CYCLES || training > TIMEOUT_EXIT_CYCLES + 8) begin
          $display("FAIL: single lane: spare lane trained %0d cycles, expected %0d to %0d", training,
                   TIMEOUT_EXIT_CYCLES, TIMEOUT_EXIT_CYCLES + 8);
          errors++;
        end
      end
      last_state = sts_state[1];
    end
    for (int waited = 0; waited < 100 && sts_state[1] != LANE_IDLE; waited++) @(posedge core_clk);
    if (sts_state[1] == LANE_IDLE && last_state != LANE_IDLE) exits++;
    $display("single lane: %0d time-outs of the spare lane, retrains %0d on lane 0 and %0d on lane 1, underruns %0d on lane 0",
             timeouts, retrains[0] - retrains_before[0], retrains[1] - retrains_before[1],
             underruns[0] - underruns_before[0]);
    if (timeouts < 3 || retrains[1] - retrains_before[1] != exits) begin
      $display("FAIL: single lane: %0d returns to IDLE and %0d retrains of the spare lane", exits,
               retrains[1] - retrains_before[1]);
      errors++;
    end
    if (retrains[0] != retrains_before[0] || underruns[0] != underruns_before[0]) begin
      $display("FAIL: single lane: lane 0 retrained or ran dry");
      errors++;
    end
  endtask

  // A lane whose count was never compared, or never passed 31, fails too
  task automatic report_block_count(int lane, int checks, int skipped, int misses, longint highest,
                                    int waiting);
    $display("Lane %0d: block count compared in %0d core cycles up to %0d blocks (%0d cycles after a first read or outside a pattern), %0d misses, %0d undecided",
             lane, checks, highest, skipped, misses, waiting);
    if (misses > 0) begin
      $display("FAIL: lane %0d: core_sts_block_count missed the requested block count %0d times", lane,
               misses);
      errors++;
    end
    if (checks == 0 || highest < 32) begin
      $display("FAIL: lane %0d: block count compared in %0d cycles up to %0d blocks, not over a wrap",
               lane, checks, highest);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test)) test = "common_start";
    gen3 = !$test$plusargs("gen2");
    block_bits = gen3 ? 132 : 66;
    lead_bound_ps = gen3 ? 1700 : 3300;
    lane_period_ps = gen3 ? 1600 : 3200;
    $display("Bonded lane pair bench, test %s, Gen %0d, core period %0d ps, lead bound %0d ps", test,
             gen3 ? 3 : 2, core_period_ps, lead_bound_ps);
    repeat (20) @(posedge lane_clk[1]);
    core_rst_n <= 1'b1;
    rx_reset_n <= '1;
    tx_reset_n <= '1;
    repeat (20) @(posedge core_clk);

    case (test)
      "common_start": common_start_test();
      "retrain":      retrain_test();
      "single_lane":  single_lane_test();
      default: begin
        $display("FAIL: unknown test %s", test);
        errors++;
      end
    endcase

    $display("Worst lead %0d ps over %0d starts (patterns %0d ps), bound %0d ps", worst_lead_ps, cases,
             worst_pattern_lead_ps, lead_bound_ps);
    report_block_count(0, g_lane[0].count_checks, g_lane[0].count_skipped, g_lane[0].count_errors,
                       g_lane[0].highest_count, g_lane[0].pending.size());
    report_block_count(1, g_lane[1].count_checks, g_lane[1].count_skipped, g_lane[1].count_errors,
                       g_lane[1].highest_count, g_lane[1].pending.size());
    if (errors == 0) begin
      $display("PASS lane_pair_tb");
    end else begin
      $display("FAIL lane_pair_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd400_000_000);
    $display("FAIL lane_pair_tb: watchdog expired");
    $finish;
  end

endmodule
