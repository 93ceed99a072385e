// Transmit FIFO SKIP interval stall unit bench

`timescale 1ps / 1ps

module lane_tx_fifo_skip_stall_tb;
  import brubru_pkg::*;

  localparam int DATA_SLOTS = BLOCK_ENTRIES * SKIP_INTERVAL;
  localparam int PAIR_WORDS = 2 * BLOCK_ENTRIES - 1;

  int core_period_ps = bench_clock_pkg::core_period_ps();

  // Both lanes of the port run 1 ps long in every period, so that their edges walk through
  // every phase of the core clock. Lane 1's clock is held back once to set its offset from
  // lane 0.
  int     lane_period_ps = 1600;
  int     tx_period_ps = 1601;
  int     lane_delay_ps = 0;
  longint rise_time [2];

  logic       core_clk = 1'b0;
  logic [1:0] tx_clk = '0;

  initial forever #(core_period_ps / 2) core_clk = ~core_clk;

  for (genvar lane = 0; lane < 2; lane++) begin : g_clock
    initial forever begin
      #(tx_period_ps / 2) tx_clk[lane] = 1'b1;
      rise_time[lane] = longint'($time);
      #(tx_period_ps - tx_period_ps / 2) tx_clk[lane] = 1'b0;
      if (lane == 1 && lane_delay_ps > 0) begin
        #(lane_delay_ps);
        lane_delay_ps = 0;
      end
    end
  end

  // Port and striping. The striping fills both FIFOs from the data state on, and the port bus
  // opens once both lanes have made their first read.
  logic        core_rst_n = 1'b0;
  logic        in_data = 1'b0;
  logic        link_up = 1'b0;
  logic [63:0] port_tx_data;
  logic        port_tx_valid = 1'b0;
  logic        port_tx_ready;
  logic [1:0]  core_tx_ready;
  logic [63:0] core_tx_data [2];
  logic [1:0]  core_tx_tag [2];
  logic [1:0]  core_tx_valid;
  logic [1:0]  core_tx_block_start;

  port_stripe u_stripe (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .link_up           (in_data),
    .link_next         (in_data),
    .single_lane       (1'b0),
    .upper_lane        (1'b0),
    .tx_data           (port_tx_data),
    .tx_valid          (port_tx_valid),
    .tx_ready          (port_tx_ready),
    .lower_in_data     (in_data),
    .lower_credit      (core_tx_ready[0]),
    .lower_data        (core_tx_data[0]),
    .lower_tag         (core_tx_tag[0]),
    .lower_valid       (core_tx_valid[0]),
    .lower_block_start (core_tx_block_start[0]),
    .upper_in_data     (in_data),
    .upper_credit      (core_tx_ready[1]),
    .upper_data        (core_tx_data[1]),
    .upper_tag         (core_tx_tag[1]),
    .upper_valid       (core_tx_valid[1]),
    .upper_block_start (core_tx_block_start[1])
  );

  // Lanes: encoder, FIFO and gearbox each, the entries unscrambled. Both take their start count
  // from lane 0's block count.
  logic       rate = 1'b1;
  logic       data_go = 1'b0;
  logic [BLOCK_COUNT_BITS-1:0] lower_block_code;
  logic [1:0] started;
  logic       core_run = 1'b0;
  logic       core_flush = 1'b1;
  logic       tx_rst_n = 1'b0;
  logic [2:0] tx_lane_state = LANE_IDLE;
  logic [2:0] lane_state [2];
  int         lane_lag = 0;
  bit         checking = 1'b0;
  int         errors;
  longint     data_state_start;
  int         underruns [2];
  int         skip_sets [2];

  typedef struct {
    logic [63:0] data;
    logic [1:0]  tag;
    int          entry;
  } slot_entry_t;

  slot_entry_t lane_entries [2][$];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [63:0] encoded_data;
    logic [1:0]  encoded_tag;
    logic        encoded_valid;
    logic        block_request;
    logic [BLOCK_COUNT_BITS-1:0] block_count;
    logic [BLOCK_COUNT_BITS-1:0] block_code;
    logic [BLOCK_COUNT_BITS-1:0] start_count;
    logic [22:0] lfsr_state;
    logic        read_started;
    logic        tx_started;
    logic        read_take;
    logic [63:0] read_data0;
    logic [1:0]  read_tag0;
    logic [63:0] read_data1;
    logic [1:0]  read_tag1;
    logic        read_scramble;
    logic        underrun_toggle;
    logic [31:0] phy_tx_data;
    logic        phy_tx_idle;
    logic        phy_rate;

    lane_fec_encoder u_encoder (
      .core_clk            (core_clk),
      .core_rst_n          (core_rst_n),
      .core_tx_data        (core_tx_data[lane]),
      .core_tx_tag         (core_tx_tag[lane]),
      .core_tx_valid       (core_tx_valid[lane]),
      .core_tx_block_start (core_tx_block_start[lane]),
      .encoded_data        (encoded_data),
      .encoded_tag         (encoded_tag),
      .encoded_valid       (encoded_valid)
    );

    lane_tx_fifo #(.DEPTH(FIFO_DEPTH)) u_fifo (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .core_rate       (rate),
      .core_run        (core_run),
      .core_flush      (core_flush),
      .write_data      (encoded_data),
      .write_tag       (encoded_tag),
      .write_valid     (encoded_valid),
      .core_tx_ready   (core_tx_ready[lane]),
      .tx_clk          (tx_clk[lane]),
      .tx_rst_n        (tx_rst_n),
      .tx_core_rst_n   (tx_rst_n),
      .tx_rate         (rate),
      .tx_lane_state   (lane_state[lane]),
      .read_request    (block_request),
      .block_count     (block_count),
      .start_count     (start_count),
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
      .scan_en         (1'b0)
    );

    lane_tx_gearbox u_gearbox (
      .tx_clk        (tx_clk[lane]),
      .tx_rst_n      (tx_rst_n),
      .tx_lane_state (lane_state[lane]),
      .rate          (rate),
      .lane          (1'(lane)),
      .fifo_started  (read_started),
      .fifo_data0    (read_data0),
      .fifo_tag0     (read_tag0),
      .fifo_data1    (read_data1),
      .fifo_tag1     (read_tag1),
      .block_request (block_request),
      .block_count   (block_count),
      .block_code    (block_code),
      .phy_tx_data   (phy_tx_data),
      .phy_tx_idle   (phy_tx_idle),
      .phy_rate      (phy_rate)
    );

    always @(posedge tx_clk[lane]) begin
      lfsr_state <= 23'($urandom());
    end

    if (lane == 0) begin : g_lower
      assign lower_block_code = block_code;
    end

    start_count_path u_start_count (
      .core_clk    (core_clk),
      .block_code  (lower_block_code),
      .data_go     (data_go),
      .tx_clk      (tx_clk[lane]),
      .start_count (start_count)
    );

    // The first read crosses back into core_clk
    logic [1:0] started_sync;

    always @(posedge core_clk) begin
      started_sync <= {started_sync[0], tx_started};
    end

    assign started[lane] = started_sync[1];

    // Read stream: a SKIP ordered set, then DATA_SLOTS entries of FEC blocks
    int slot;

    task automatic read_entry(logic [63:0] data, logic [1:0] tag, logic [22:0] seed);
      int skip_slots;
      int end_slots;
      skip_slots = rate ? 2 * (SKIP_BLOCKS_SENT + 1) : SKIP_BLOCKS_SENT + 1;
      end_slots = rate ? 2 : 1;
      if (slot < skip_slots - end_slots) begin
        if (data != {8{OS_SKIP}} || tag != TAG_CONTROL) begin
          if (errors < 20) $display("FAIL: lane %0d slot %0d should be a SKIP, read %h/%b", lane, slot, data, tag);
          errors++;
        end
      end else if (slot < skip_slots) begin
        if (data != {{3{OS_SKIP_END}}, 1'b0, seed, {2{OS_SKIP_END}}} || tag != TAG_CONTROL) begin
          if (errors < 20) $display("FAIL: lane %0d slot %0d should be a SKIP_END with seed %h, read %h/%b", lane, slot, seed, data, tag);
          errors++;
        end
        if (slot == skip_slots - 1) skip_sets[lane]++;
      end else begin
        lane_entries[lane].push_back('{data, tag, (slot - skip_slots) % BLOCK_ENTRIES});
      end
      slot = (slot == skip_slots + DATA_SLOTS - 1) ? 0 : slot + 1;
    endtask

    always @(posedge tx_clk[lane]) begin
      if (checking && read_take) begin
        if (!u_fifo.available) begin
          underruns[lane]++;
          if (errors < 20) begin
            $display("FAIL: lane %0d underrun %0d ns into the data state, slot %0d of the SKIP interval", lane,
                     (longint'($time) - data_state_start) / 1000, slot);
          end
          errors++;
        end else begin
          read_entry(read_data0, read_tag0, lfsr_state);
          if (rate) read_entry(read_data1, read_tag1, lfsr_state);
        end
      end
    end
  end

  always @(posedge core_clk) begin
    link_up <= in_data && &started;
  end

  // Lane 1 enters the data state lane_lag of its own cycles after lane 0, and leaves with it.
  // Both leave IDLE together.
  logic [2:0] lagged_state;
  logic [2:0] state_history [$];

  always @(posedge tx_clk[1]) begin
    state_history.push_back(tx_lane_state);
    while (state_history.size() > lane_lag) void'(state_history.pop_front());
    lagged_state <= state_history[0];
  end

  assign lane_state[0] = tx_lane_state;
  assign lane_state[1] = (lane_lag == 0 || tx_lane_state != LANE_DATA) ? tx_lane_state : lagged_state;

  // Measure the credit path, in core cycles from a lane's ready to the entry that answers it at
  // the lane's pins
  longint core_cycle;
  longint ready_cycles [2][$];
  int     credit_path_max [2];

  always @(posedge core_clk) begin
    core_cycle++;
    for (int lane = 0; lane < 2; lane++) begin
      if (!in_data) begin
        ready_cycles[lane].delete();
      end else begin
        if (core_tx_ready[lane]) ready_cycles[lane].push_back(core_cycle);
        if (core_tx_valid[lane] && ready_cycles[lane].size() > 0) begin
          int path;
          path = int'(core_cycle - ready_cycles[lane].pop_front());
          if (path > credit_path_max[lane]) credit_path_max[lane] = path;
        end
      end
    end
  end

  // Transport: numbered words, each with its number inverted in the upper half
  int  words_sent;
  int  words_read;
  int  idle_slots;
  bit  offering;

  function automatic logic [63:0] port_word(int number);
    return {~32'(number), 32'(number)};
  endfunction

  always @(posedge core_clk) begin
    if (port_tx_valid && port_tx_ready) words_sent++;
  end

  always @(negedge core_clk) begin
    port_tx_valid = offering && link_up;
    port_tx_data = port_word(words_sent);
  end

  // Put both lanes' entries back in slot order, (lower, E0), (upper, E0), (lower, E1) and so
  // on, the two E23 entries holding one word, and check every word once and in order
  always @(posedge core_clk) begin
    while (lane_entries[0].size() > 0 && lane_entries[1].size() > 0) begin
      slot_entry_t lower;
      slot_entry_t upper;
      lower = lane_entries[0].pop_front();
      upper = lane_entries[1].pop_front();
      if (lower.entry != upper.entry) begin
        if (errors < 20) $display("FAIL: lanes out of step, lower lane at E%0d and upper lane at E%0d", lower.entry, upper.entry);
        errors++;
      end
      if (lower.entry == BLOCK_ENTRIES - 1) begin
        if (lower.tag != upper.tag) begin
          if (errors < 20) $display("FAIL: E23 tags differ, %b and %b", lower.tag, upper.tag);
          errors++;
        end else if (lower.tag == TAG_DATA) begin
          check_word({upper.data[31:0], lower.data[31:0]});
        end else begin
          check_idle(lower.data & 64'h0000_0000_FFFF_FFFF, lower.tag);
          check_idle(upper.data & 64'h0000_0000_FFFF_FFFF, upper.tag);
        end
      end else begin
        if (lower.tag == TAG_DATA) check_word(lower.data);
        else check_idle(lower.data, lower.tag);
        if (upper.tag == TAG_DATA) check_word(upper.data);
        else check_idle(upper.data, upper.tag);
      end
    end
  end

  function automatic void check_word(logic [63:0] word);
    if (word != port_word(words_read)) begin
      if (errors < 20) begin
        $display("FAIL: word %h read where word %0d was due", word, words_read);
      end
      errors++;
    end
    words_read++;
  endfunction

  function automatic void check_idle(logic [63:0] data, logic [1:0] tag);
    if (data != '0 || tag != TAG_CONTROL) begin
      if (errors < 20) $display("FAIL: slot with no word holds %h/%b", data, tag);
      errors++;
    end
    idle_slots++;
  endfunction

  // Leave IDLE on both lanes in one core cycle, so that both gearboxes start their patterns
  // within a lane cycle, and train for a while. Then enter the data state: core side first,
  // the transmit side a few cycles later.
  task automatic enter_data(bit gen3, int offset_ps);
    longint behind_ps;
    rate <= gen3;
    lane_period_ps = gen3 ? 1600 : 3200;
    tx_period_ps = lane_period_ps + 1;
    repeat (4) @(posedge tx_clk[1]);
    behind_ps = (rise_time[1] - rise_time[0] + 4 * longint'(tx_period_ps)) % tx_period_ps;
    lane_delay_ps = int'((offset_ps - behind_ps + 4 * longint'(tx_period_ps)) % tx_period_ps);
    repeat (20) @(posedge core_clk);
    g_lane[0].slot = 0;
    g_lane[1].slot = 0;
    lane_entries[0].delete();
    lane_entries[1].delete();
    words_sent = 0;
    words_read = 0;
    idle_slots = 0;
    underruns = '{0, 0};
    skip_sets = '{0, 0};
    @(posedge tx_clk[0]);
    tx_lane_state <= LANE_SLOS1;
    repeat (8) @(posedge tx_clk[0]);
    tx_lane_state <= LANE_SLOS2;
    repeat (8) @(posedge tx_clk[0]);
    tx_lane_state <= LANE_TS1;
    repeat (8) @(posedge tx_clk[0]);
    tx_lane_state <= LANE_TS2;
    repeat ($urandom_range(8, 200)) @(posedge tx_clk[0]);
    @(posedge core_clk);
    data_go <= 1'b1;
    @(posedge core_clk);
    checking = 1'b1;
    core_flush <= 1'b0;
    core_run <= 1'b1;
    in_data <= 1'b1;
    repeat (3) @(posedge tx_clk[0]);
    tx_lane_state <= LANE_DATA;
    data_state_start = longint'($time);
  endtask

  task automatic leave_data();
    @(posedge core_clk);
    in_data <= 1'b0;
    data_go <= 1'b0;
    core_run <= 1'b0;
    checking = 1'b0;
    repeat (3) @(posedge tx_clk[0]);
    tx_lane_state <= LANE_QUIET_A;
    repeat (4) @(posedge core_clk);
    core_flush <= 1'b1;
    repeat (3) @(posedge tx_clk[0]);
    tx_lane_state <= LANE_QUIET_B;
    repeat (4) @(posedge core_clk);
    tx_lane_state <= LANE_IDLE;
    repeat (8) @(posedge tx_clk[0]);
  endtask

  // Start the data state again and again under full traffic, each time at another phase of
  // the lane clocks against the core clock, and run four block pairs past the first SKIP
  // ordered set. Lane 1 enters the data state lag of its cycles after lane 0.
  task automatic start_case(bit gen3, int offset_ps, int lag, int starts);
    int     errors_before;
    int     underruns_total;
    longint behind_ps;
    string  label;
    errors_before = errors;
    underruns_total = 0;
    credit_path_max = '{0, 0};
    lane_lag = lag;
    for (int start = 0; start < starts; start++) begin
      enter_data(gen3, offset_ps);
      offering = 1'b1;
      while (words_read < 4 * PAIR_WORDS) @(posedge core_clk);
      offering = 1'b0;
      underruns_total += underruns[0] + underruns[1];
      leave_data();
      repeat ($urandom_range(0, 200)) @(posedge core_clk);
    end
    behind_ps = (rise_time[1] - rise_time[0] + 4 * longint'(tx_period_ps)) % tx_period_ps;
    lane_lag = 0;
    label = $sformatf("Gen %0d, core period %0d ps, lane 1 %0d ps and %0d cycles behind", gen3 ? 3 : 2, core_period_ps,
                      behind_ps, lag);
    $display("%s: %0d starts of the data state, %0d underruns, credit paths up to %0d and %0d cycles, %s", label,
             starts, underruns_total, credit_path_max[0], credit_path_max[1], errors == errors_before ? "passed" : "FAILED");
  endtask

  // Traffic for two SKIP intervals, a stall of the port bus from the first data slot after a
  // SKIP ordered set to a quarter interval past the next one, then traffic again
  task automatic run_case(bit gen3, int offset_ps);
    int     skip_slots;
    int     errors_before;
    longint interval_ps;
    int     stall_cycles;
    int     skips_before;
    longint behind_ps;
    string  label;
    skip_slots = gen3 ? 2 * (SKIP_BLOCKS_SENT + 1) : SKIP_BLOCKS_SENT + 1;
    interval_ps = longint'(gen3 ? 1600 : 3200) * (DATA_SLOTS + skip_slots) * 66 / 32;
    stall_cycles = int'((interval_ps * 5 / 4 + core_period_ps - 1) / core_period_ps);
    errors_before = errors;
    credit_path_max = '{0, 0};
    enter_data(gen3, offset_ps);
    behind_ps = (rise_time[1] - rise_time[0] + 4 * longint'(tx_period_ps)) % tx_period_ps;
    label = $sformatf("Gen %0d, core period %0d ps, lane 1 %0d ps behind", gen3 ? 3 : 2, core_period_ps, behind_ps);
    $display("%s: SKIP interval %0d ps, port bus stalled for %0d core cycles", label, interval_ps, stall_cycles);

    offering = 1'b1;
    while (skip_sets[0] < 3) @(posedge core_clk);
    $display("%s: %0d words sent, %0d read", label, words_sent, words_read);

    // Stall from just after a SKIP ordered set is written
    while (g_lane[0].u_fifo.slot != 9'(skip_slots)) @(posedge core_clk);
    offering = 1'b0;
    skips_before = skip_sets[0];
    repeat (stall_cycles) @(posedge core_clk);
    offering = 1'b1;
    $display("%s: stall over, %0d words sent, %0d read, %0d SKIP ordered sets during it", label, words_sent,
             words_read, skip_sets[0] - skips_before);
    if (skip_sets[0] == skips_before) begin
      $display("FAIL: %s: no SKIP ordered set during the stall", label);
      errors++;
    end

    // Traffic again, then drain
    while (skip_sets[0] < skips_before + 4) @(posedge core_clk);
    offering = 1'b0;
    repeat (2 * BLOCK_ENTRIES * (gen3 ? 4 : 8)) @(posedge core_clk);

    $display("%s: %0d words sent, %0d read in order, %0d idle slots, SKIP ordered sets %0d and %0d, underruns %0d and %0d",
             label, words_sent, words_read, idle_slots, skip_sets[0], skip_sets[1], underruns[0], underruns[1]);
    $display("%s: credit paths up to %0d and %0d cycles", label, credit_path_max[0], credit_path_max[1]);
    if (words_read != words_sent) begin
      $display("FAIL: %s: %0d words sent, %0d read", label, words_sent, words_read);
      errors++;
    end
    if (skip_sets[0] != skip_sets[1] || lane_entries[0].size() + lane_entries[1].size() > 2 * BLOCK_ENTRIES) begin
      $display("FAIL: %s: lanes out of step, %0d and %0d SKIP ordered sets", label, skip_sets[0], skip_sets[1]);
      errors++;
    end
    if (idle_slots < stall_cycles / 4) begin
      $display("FAIL: %s: only %0d idle slots over the stall", label, idle_slots);
      errors++;
    end
    $display("%s: %s", label, errors == errors_before ? "passed" : "FAILED");
    leave_data();
  endtask

  initial begin
    errors = 0;
    offering = 1'b0;
    $display("Transmit FIFO SKIP interval stall bench: depth %0d, a bonded port of two lanes", FIFO_DEPTH);
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    tx_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);

    run_case(1'b1, 0);
    run_case(1'b1, 800);
    run_case(1'b0, 0);
    run_case(1'b0, 1600);
    for (int offset = 0; offset < 1600; offset += 400) start_case(1'b1, offset, 0, 32);
    for (int offset = 0; offset < 3200; offset += 800) start_case(1'b0, offset, 0, 16);

    // Lane 1 takes the data state a gearbox request late, which up to 2.1 made it read each
    // pair about one read interval after lane 0. Its first read still comes at the start count.
    start_case(1'b1, 400, 4, 16);
    start_case(1'b0, 800, 2, 16);

    if (errors == 0) begin
      $display("PASS lane_tx_fifo_skip_stall_tb");
    end else begin
      $display("FAIL lane_tx_fifo_skip_stall_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd400_000_000);
    $display("FAIL lane_tx_fifo_skip_stall_tb: watchdog expired");
    $finish;
  end

endmodule
