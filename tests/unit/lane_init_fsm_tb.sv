// Lane initialization unit bench

`timescale 1ps / 1ps

module lane_init_fsm_tb;
  import brubru_pkg::*;

  int core_period_ps = bench_clock_pkg::core_period_ps();
  localparam int RX_PERIOD_PS = 1600;

  logic       core_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       rx_reset_n = 1'b1;
  logic       tx_reset_n = 1'b1;
  logic       core_ctl_enable = 1'b0;
  logic       core_ctl_rate = 1'b1;
  logic       core_ctl_short_timers = 1'b1;
  logic       core_ctl_lane = 1'b0;
  logic       core_ctl_retrain = 1'b0;
  logic       core_ctl_data_go = 1'b0;
  logic       core_ctl_start_go = 1'b0;
  logic [BLOCK_COUNT_BITS-1:0] core_ctl_start_count = '0;
  logic       partner_signal = 1'b1;
  logic       phy_rx_signal;
  logic       rx_block_lock = 1'b0;
  logic       rx_polarity = 1'b0;
  logic       rx_activity = 1'b0;
  logic       rx_slos2_seen = 1'b0;
  logic       rx_ts1_seen = 1'b0;
  logic       rx_ts2_seen = 1'b0;
  logic       rx_partner_lane = 1'b0;
  logic       rx_seed_mismatch_toggle = 1'b0;
  logic       rx_overflow = 1'b0;
  logic       rx_search_held = 1'b0;
  logic       tx_underrun_toggle = 1'b0;
  logic [2:0] lane_state;
  logic       lane_rate;
  logic       lane_number;
  logic       framing_enable;
  logic       receive_enable;
  logic       data_state;
  logic       tx_write_run;
  logic       tx_write_flush;
  logic [BLOCK_COUNT_BITS-1:0] start_count;
  logic [2:0] core_sts_state;
  logic       core_sts_block_lock;
  logic       core_sts_polarity;
  logic       core_sts_partner_lane;
  logic       core_sts_train_done;
  logic       core_sts_start_ready;
  logic       core_sts_rx_overflow;
  logic       core_sts_tx_underrun;
  logic       core_sts_seed_mismatch;
  logic       core_sts_retrain;

  lane_init_fsm dut (.*);

  // Model a partner that goes quiet with the lane, unless the bench takes its signal away
  assign phy_rx_signal = partner_signal && receive_enable;

  always #(core_period_ps / 2) core_clk = ~core_clk;

  // Stop the receive clock low when the bench stops it
  logic rx_clk = 1'b0;
  bit   rx_clock_running = 1'b1;

  initial forever begin
    #(RX_PERIOD_PS / 2);
    if (rx_clock_running || rx_clk) rx_clk = ~rx_clk;
  end

  int errors;
  int cycle;

  // Top: start the lane on its ready unless the bench holds the start back, and give it a
  // block count that changes in every cycle
  bit hold_start = 1'b0;

  always @(posedge core_clk) begin
    core_ctl_start_go <= core_sts_start_ready && !hold_start;
    core_ctl_start_count <= BLOCK_COUNT_BITS'($urandom());
  end

  localparam int START_LEAD = 31;

  // The start count follows the top's count, 31 blocks on, until the data state begins, and
  // then holds one of the values of the last cycles before it
  logic [BLOCK_COUNT_BITS-1:0] count_history [$];
  logic [BLOCK_COUNT_BITS-1:0] frozen_count;
  bit                          in_data;
  int                          start_counts_checked;

  always @(posedge core_clk) begin
    count_history.push_front(core_ctl_start_count);
    if (count_history.size() > 8) void'(count_history.pop_back());
    if (core_rst_n && lane_state == LANE_DATA) begin
      if (!in_data) begin
        bit found;
        found = 1'b0;
        for (int age = 1; age <= 5; age++) begin
          if (start_count == BLOCK_COUNT_BITS'(count_history[age] + START_LEAD)) found = 1'b1;
        end
        if (!found) begin
          $display("FAIL: start count %0d at the entry into DATA, top's counts %p", start_count, count_history);
          errors++;
        end
        frozen_count = start_count;
        start_counts_checked++;
      end else if (start_count != frozen_count) begin
        $display("FAIL: start count moved from %0d to %0d in DATA", frozen_count, start_count);
        errors++;
      end
    end
    in_data = core_rst_n && lane_state == LANE_DATA;
  end

  // Each entry into SLOS1 starts the training time-out
  int slos1_entry;

  always @(posedge core_clk) begin
    if (core_rst_n && lane_state == LANE_SLOS1 && last_code == LANE_IDLE) slos1_entry = cycle;
  end

  // Count the one-cycle status pulses
  int overflow_pulses;
  int underrun_pulses;
  int mismatch_pulses;

  always @(posedge core_clk) begin
    if (core_rst_n && core_sts_rx_overflow) overflow_pulses++;
    if (core_rst_n && core_sts_tx_underrun) underrun_pulses++;
    if (core_rst_n && core_sts_seed_mismatch) mismatch_pulses++;
  end

  // Record every code with the cycles it was held, and check each step
  logic [2:0] codes[$];
  int         held[$];
  int         code_start;
  logic [2:0] last_code;
  int         retrains;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n && lane_state != last_code) begin
      if ($countones(lane_state ^ last_code) != 1) begin
        $display("FAIL: code stepped from %b to %b", last_code, lane_state);
        errors++;
      end
      if (cycle - code_start < 4) begin
        $display("FAIL: code %b held %0d cycles", last_code, cycle - code_start);
        errors++;
      end
      codes.push_back(lane_state);
      held.push_back(cycle - code_start);
      code_start = cycle;
    end
    last_code <= lane_state;
    if (core_sts_retrain) retrains++;
  end

  // Levels that must follow the state
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (framing_enable != (lane_state == LANE_TS2 || lane_state == LANE_DATA)) begin
        $display("FAIL: framing enable %b in state %b", framing_enable, lane_state);
        errors++;
      end
      if (tx_write_flush != (lane_state != LANE_DATA && lane_state != LANE_QUIET_A)) begin
        $display("FAIL: FIFO flush %b in state %b", tx_write_flush, lane_state);
        errors++;
      end
      if (tx_write_run && (lane_state != LANE_DATA || !tx_reset_n)) begin
        $display("FAIL: FIFO runs in state %b", lane_state);
        errors++;
      end
    end
  end

  task automatic wait_code(logic [2:0] code, int limit, string label);
    int waited;
    waited = 0;
    while (lane_state != code && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (lane_state != code) begin
      $display("FAIL: %s: code %b not reached in %0d cycles, at %b", label, code, limit, lane_state);
      errors++;
    end
    @(posedge core_clk);
  endtask

  // Line model: the status that the receive side would find on the line in each state, as a
  // link partner would answer it, except in the state named silent
  logic [2:0] silent_state = LANE_DATA;
  logic       line_lock = 1'b0;
  logic       line_slos2_seen = 1'b0;
  logic       line_ts1_seen = 1'b0;
  logic       line_ts2_seen = 1'b0;

  always @(posedge core_clk) begin
    if (lane_state != silent_state) begin
      case (lane_state)
        LANE_SLOS1: line_lock <= 1'b1;
        LANE_SLOS2: line_slos2_seen <= 1'b1;
        LANE_TS1:   line_ts1_seen <= 1'b1;
        LANE_TS2:   line_ts2_seen <= 1'b1;
        default:    ;
      endcase
    end
    if (lane_state == LANE_IDLE) begin
      line_lock <= 1'b0;
      line_slos2_seen <= 1'b0;
      line_ts1_seen <= 1'b0;
      line_ts2_seen <= 1'b0;
    end
  end

  // Model the receive side on rx_clk. The search is held in reset by receive_enable through two
  // flops or by a reset, and a register reports each held edge, so a stopped clock freezes the
  // report. Lock takes 64 edges (about 16 Gen 3 blocks) from the start of the search.
  localparam int LOCK_CYCLES = 64;

  logic receive_enable_meta = 1'b0;
  logic receive_enable_rx = 1'b0;
  logic search_reset_n;
  int   lock_time;

  assign search_reset_n = rx_reset_n && core_rst_n && receive_enable_rx;

  always @(posedge rx_clk) begin
    receive_enable_meta <= receive_enable;
    receive_enable_rx <= receive_enable_meta;
    rx_search_held <= !search_reset_n;
    rx_activity <= ~rx_activity;
    if (!search_reset_n || !line_lock) begin
      lock_time <= 0;
      rx_block_lock <= 1'b0;
    end else if (lock_time < LOCK_CYCLES) begin
      lock_time <= lock_time + 1;
    end else begin
      rx_block_lock <= 1'b1;
    end
    rx_slos2_seen <= search_reset_n && line_slos2_seen;
    rx_ts1_seen <= search_reset_n && line_ts1_seen;
    rx_ts2_seen <= search_reset_n && line_ts2_seen;
  end

  // Note every edge that reports the search held, from the retrain or the core reset on
  bit reset_reported;

  always @(posedge rx_clk) begin
    if (!search_reset_n) reset_reported = 1'b1;
  end

  always @(posedge core_clk) begin
    if (core_sts_retrain) reset_reported = 1'b0;
  end

  // Hold the receive side in reset outside training, and in SLOS1 until the report. With the
  // receive clock running through IDLE the report is in, so receive_enable rises at SLOS1 entry.
  bit idle_clock_stopped;
  bit early_enable_seen;
  int enable_entries_checked;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (receive_enable && (lane_state == LANE_IDLE || lane_state == LANE_QUIET_A ||
                             lane_state == LANE_QUIET_B)) begin
        $display("FAIL: receive enable high in state %b", lane_state);
        errors++;
      end
      if (lane_state != LANE_SLOS1) begin
        early_enable_seen = 1'b0;
      end else if (receive_enable && !reset_reported && !early_enable_seen) begin
        $display("FAIL: receive enable high in SLOS1, %0d cycles after its entry, before the receive side reported its reset",
                 cycle - slos1_entry);
        early_enable_seen = 1'b1;
        errors++;
      end
      if (lane_state == LANE_SLOS1 && last_code == LANE_IDLE && !idle_clock_stopped) begin
        if (!receive_enable) begin
          $display("FAIL: receive enable low at the entry into SLOS1 with the receive clock running through IDLE");
          errors++;
        end
        enable_entries_checked++;
      end
      if (lane_state == LANE_IDLE && last_code != LANE_IDLE) begin
        idle_clock_stopped = !rx_clock_running;
      end else if (lane_state == LANE_IDLE && !rx_clock_running) begin
        idle_clock_stopped = 1'b1;
      end
    end
  end

  // Train from IDLE to DATA and check the path and the TS2 hold time
  task automatic train(string label);
    int ts2_seen_cycle;
    int train_done_cycle;
    codes.delete();
    wait_code(LANE_TS2, 20000, label);
    wait (rx_ts2_seen);
    ts2_seen_cycle = cycle;
    wait_code(LANE_TS2, 10, label);
    wait (core_sts_train_done);
    train_done_cycle = cycle;
    if (train_done_cycle - ts2_seen_cycle < 1024) begin
      $display("FAIL: %s: training done %0d cycles after TS2 was seen", label, train_done_cycle - ts2_seen_cycle);
      errors++;
    end
    repeat (20) @(posedge core_clk);
    if (lane_state != LANE_TS2) begin
      $display("FAIL: %s: left TS2 without data go", label);
      errors++;
    end
    core_ctl_data_go <= 1'b1;
    wait_code(LANE_DATA, 10, label);
    core_ctl_data_go <= 1'b0;
    if (codes.size() < 5 || codes[$-4] != LANE_SLOS1 || codes[$-3] != LANE_SLOS2 || codes[$-2] != LANE_TS1 ||
        codes[$-1] != LANE_TS2 || codes[$] != LANE_DATA) begin
      $display("FAIL: %s: training path %p", label, codes);
      errors++;
    end
  endtask

  // Hold a silent partner in one state, then check that training ends after the time-out and
  // its exit margin, counted from the entry into SLOS1, and the way back to IDLE
  localparam int TIMEOUT_EXIT_CYCLES = 8192 + 16;

  task automatic timeout_case(string label, logic [2:0] silent, logic [2:0] stuck, logic [2:0] expected_path[$]);
    int retrains_before;
    int training;
    retrains_before = retrains;
    silent_state = silent;
    wait_code(LANE_SLOS1, 2000, label);
    if (stuck != LANE_SLOS1) wait_code(stuck, 2000, label);
    codes.delete();
    held.delete();
    while (lane_state == stuck && cycle - slos1_entry < TIMEOUT_EXIT_CYCLES + 100) @(posedge core_clk);
    training = cycle - slos1_entry;
    wait_code(LANE_IDLE, 200, label);
    repeat (4) @(posedge core_clk);
    $display("Time-out in %b: training left %0d cycles after the entry into SLOS1, path %p", stuck,
             training, codes);
    if (training < TIMEOUT_EXIT_CYCLES || training > TIMEOUT_EXIT_CYCLES + 8) begin
      $display("FAIL: %s: training left after %0d cycles, expected %0d to %0d", label, training,
               TIMEOUT_EXIT_CYCLES, TIMEOUT_EXIT_CYCLES + 8);
      errors++;
    end
    if (retrains - retrains_before != 1) begin
      $display("FAIL: %s: %0d retrain pulses", label, retrains - retrains_before);
      errors++;
    end
    if (codes != expected_path) begin
      $display("FAIL: %s: path %p, expected %p", label, codes, expected_path);
      errors++;
    end
  endtask

  // Apply a cause, then check one retrain pulse and the way back to IDLE
  task automatic retrain_case(string label, logic [2:0] expected_path[$], int limit = 200, int least = 0);
    int retrains_before;
    retrains_before = retrains;
    codes.delete();
    held.delete();
    wait_code(LANE_IDLE, limit, label);
    if (held.size() == 0 || held[0] < least) begin
      $display("FAIL: %s: left after %0d cycles, expected at least %0d", label, held.size() ? held[0] : 0, least);
      errors++;
    end
    repeat (4) @(posedge core_clk);
    if (retrains - retrains_before != 1) begin
      $display("FAIL: %s: %0d retrain pulses", label, retrains - retrains_before);
      errors++;
    end
    if (codes != expected_path) begin
      $display("FAIL: %s: path %p, expected %p", label, codes, expected_path);
      errors++;
    end else begin
      $display("Retrain on %s: path back to IDLE %p", label, codes);
    end
  endtask

  // Stop the receive clock in DATA with block lock held, so that the lane retrains and passes
  // IDLE with its receive side frozen, then return the clock in SLOS1. The receive side stays
  // in reset until it reports so after the return, and only a fresh lock takes the lane on.
  localparam int RETURN_LIMIT_PS = 2_000_000;

  function automatic string since(int start, int event_cycle);
    return event_cycle < 0 ? "none" : $sformatf("%0d", event_cycle - start);
  endfunction

  task automatic clock_return_case(string label, int stopped_cycles);
    int   retrains_before;
    int   return_cycle;
    int   report_cycle;
    int   enable_cycle;
    int   lock_low_cycle;
    int   fresh_lock_cycle;
    int   slos2_cycle;
    int   late_enables;
    int   return_limit;
    logic [2:0] expected_path[$];
    if (lane_state != LANE_DATA || !rx_block_lock) begin
      $display("FAIL: %s: started in state %b with block lock %b", label, lane_state, rx_block_lock);
      errors++;
    end
    retrains_before = retrains;
    codes.delete();
    held.delete();
    rx_clock_running = 1'b0;

    // Wait in SLOS1 with the clock stopped
    wait_code(LANE_SLOS1, 2000, label);
    late_enables = 0;
    repeat (stopped_cycles) begin
      if (receive_enable) late_enables++;
      if (lane_state != LANE_SLOS1) break;
      @(posedge core_clk);
    end
    if (lane_state != LANE_SLOS1) begin
      $display("FAIL: %s: left SLOS1 for %b with the receive clock stopped", label, lane_state);
      errors++;
    end
    if (late_enables != 0) begin
      $display("FAIL: %s: receive enable high for %0d of %0d cycles in SLOS1 with the receive clock stopped",
               label, late_enables, stopped_cycles);
      errors++;
    end

    // Return the clock and follow the report, the lock and the state
    rx_clock_running = 1'b1;
    return_cycle = cycle;
    report_cycle = -1;
    enable_cycle = -1;
    lock_low_cycle = -1;
    fresh_lock_cycle = -1;
    return_limit = 12 * RETURN_LIMIT_PS / core_period_ps;

    // Skip the return's checks when the lane has already left SLOS1
    if (lane_state == LANE_SLOS1) begin
      while (lane_state != LANE_SLOS2 && cycle - return_cycle < return_limit) begin
        if (report_cycle < 0 && rx_search_held) report_cycle = cycle;
        if (enable_cycle < 0 && receive_enable) enable_cycle = cycle;
        if (lock_low_cycle < 0 && !rx_block_lock) lock_low_cycle = cycle;
        if (lock_low_cycle >= 0 && fresh_lock_cycle < 0 && rx_block_lock) fresh_lock_cycle = cycle;
        @(posedge core_clk);
      end
      slos2_cycle = cycle;
      $display("Clock return: report %s, receive enable %s, lock low %s, fresh lock %s, SLOS2 %s cycles after the return",
               since(return_cycle, report_cycle), since(return_cycle, enable_cycle),
               since(return_cycle, lock_low_cycle), since(return_cycle, fresh_lock_cycle),
               since(return_cycle, lane_state == LANE_SLOS2 ? slos2_cycle : -1));
      if (enable_cycle < 0) begin
        $display("FAIL: %s: receive enable still low %0d cycles after the return", label, cycle - return_cycle);
        errors++;
      end else if (report_cycle < 0 || enable_cycle < report_cycle) begin
        $display("FAIL: %s: receive enable high %0d cycles after the return, before the receive side reported its reset",
                 label, enable_cycle - return_cycle);
        errors++;
      end else if (enable_cycle - return_cycle > 40) begin
        $display("FAIL: %s: receive enable rose %0d cycles after the return", label, enable_cycle - return_cycle);
        errors++;
      end
      if (lane_state != LANE_SLOS2) begin
        $display("FAIL: %s: SLOS2 not reached within %0d cycles of the return, at %b", label, return_limit, lane_state);
        errors++;
      end else if (fresh_lock_cycle < 0 || slos2_cycle < fresh_lock_cycle + 2) begin
        $display("FAIL: %s: SLOS2 entered on the old lock", label);
        errors++;
      end else if (64'(slos2_cycle - return_cycle) * core_period_ps > RETURN_LIMIT_PS) begin
        $display("FAIL: %s: SLOS2 entered %0d ns after the return, expected within %0d ns", label,
                 64'(slos2_cycle - return_cycle) * core_period_ps / 1000, RETURN_LIMIT_PS / 1000);
        errors++;
      end
    end

    // Finish training and check for one retrain along the way
    wait_code(LANE_TS2, 20000, label);
    wait (core_sts_train_done);
    core_ctl_data_go <= 1'b1;
    wait_code(LANE_DATA, 10, label);
    core_ctl_data_go <= 1'b0;
    expected_path = '{LANE_QUIET_A, LANE_QUIET_B, LANE_IDLE, LANE_SLOS1, LANE_SLOS2, LANE_TS1, LANE_TS2, LANE_DATA};
    if (retrains - retrains_before != 1) begin
      $display("FAIL: %s: lane retrained %0d times, once expected", label, retrains - retrains_before);
      errors++;
    end
    if (codes != expected_path) begin
      $display("FAIL: %s: path %p, expected %p", label, codes, expected_path);
      errors++;
    end
  endtask

  task automatic restore();
    partner_signal <= 1'b1;
    rx_clock_running = 1'b1;
    core_ctl_enable <= 1'b1;
    rx_reset_n <= 1'b1;
    tx_reset_n <= 1'b1;
    silent_state = LANE_DATA;
  endtask

  initial begin
    logic [2:0] from_data[$];
    int         release_cycle;
    errors = 0;
    cycle = 0;
    retrains = 0;
    code_start = 0;
    last_code = LANE_IDLE;
    from_data = '{LANE_QUIET_A, LANE_QUIET_B, LANE_IDLE};

    $display("Initialization bench: warm reset time at normal timers");
    core_ctl_short_timers = 1'b0;
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    partner_signal <= 1'b1;
    core_ctl_enable <= 1'b1;
    wait_code(LANE_SLOS1, 20000, "normal warm reset");
    if (cycle < 16384) begin
      $display("FAIL: IDLE held for %0d cycles", cycle);
      errors++;
    end
    core_ctl_short_timers <= 1'b1;

    $display("Initialization bench: IDLE waits for a quiet partner");
    force phy_rx_signal = 1'b1;
    core_ctl_retrain <= 1'b1;
    @(posedge core_clk);
    core_ctl_retrain <= 1'b0;
    wait_code(LANE_IDLE, 100, "retrain with a partner that never goes quiet");
    repeat (2000) @(posedge core_clk);
    if (lane_state != LANE_IDLE) begin
      $display("FAIL: left IDLE without seeing the partner quiet");
      errors++;
    end
    release phy_rx_signal;
    wait_code(LANE_SLOS1, 400, "partner seen quiet");
    if (receive_enable != 1'b1) begin
      $display("FAIL: receive side still held in SLOS1");
      errors++;
    end

    $display("Initialization bench: training and status");
    core_ctl_retrain <= 1'b1;
    @(posedge core_clk);
    core_ctl_retrain <= 1'b0;
    wait_code(LANE_IDLE, 100, "retrain from SLOS1");
    core_ctl_rate <= 1'b0;
    train("first training");
    if (lane_rate != 1'b0) begin
      $display("FAIL: rate not taken in IDLE");
      errors++;
    end
    core_ctl_rate <= 1'b1;
    repeat (10) @(posedge core_clk);
    if (lane_rate != 1'b0) begin
      $display("FAIL: rate changed outside IDLE");
      errors++;
    end
    rx_polarity <= 1'b1;
    rx_partner_lane <= 1'b1;
    core_ctl_lane <= 1'b1;
    rx_seed_mismatch_toggle <= 1'b1;
    tx_underrun_toggle <= 1'b1;
    @(posedge core_clk);
    rx_overflow <= 1'b1;
    @(posedge core_clk);
    rx_overflow <= 1'b0;
    repeat (6) @(posedge core_clk);
    if (!core_sts_polarity || !core_sts_partner_lane || !lane_number || core_sts_state != LANE_DATA ||
        !core_sts_block_lock || !data_state || !tx_write_run) begin
      $display("FAIL: status in DATA is wrong");
      errors++;
    end

    $display("Initialization bench: retrain causes from DATA");
    line_lock <= 1'b0;
    silent_state = LANE_SLOS1;
    retrain_case("loss of block lock", from_data);
    restore();
    train("after loss of lock");
    partner_signal <= 1'b0;
    retrain_case("signal lost", from_data);
    restore();
    train("after signal loss");
    rx_clock_running = 1'b0;
    retrain_case("receive clock stopped", from_data);
    restore();
    train("after the receive clock stopped");
    core_ctl_retrain <= 1'b1;
    @(posedge core_clk);
    core_ctl_retrain <= 1'b0;
    retrain_case("retrain request", from_data);
    train("after a retrain request");
    core_ctl_enable <= 1'b0;
    retrain_case("lane disabled", from_data);
    repeat (400) @(posedge core_clk);
    if (lane_state != LANE_IDLE) begin
      $display("FAIL: a disabled lane left IDLE");
      errors++;
    end
    restore();
    train("after the lane was enabled");
    rx_reset_n <= 1'b0;
    retrain_case("receive reset", from_data);
    restore();
    train("after a receive reset");
    tx_reset_n <= 1'b0;
    @(posedge core_clk);
    if (tx_write_run) begin
      $display("FAIL: transmit FIFO still runs in a transmit reset");
      errors++;
    end
    retrain_case("transmit reset", from_data);
    restore();

    $display("Initialization bench: receive clock stopped across a retrain");
    train("before the receive clock stops");
    clock_return_case("receive clock returned in SLOS1", 1000);
    rx_clock_running = 1'b0;
    wait_code(LANE_SLOS1, 2000, "receive clock stopped through the time-out");
    timeout_case("time-out in SLOS1 with the receive clock stopped", LANE_SLOS1, LANE_SLOS1, '{LANE_IDLE});
    restore();

    $display("Initialization bench: retrain causes during training");
    timeout_case("time-out in SLOS1", LANE_SLOS1, LANE_SLOS1, '{LANE_IDLE});
    timeout_case("time-out in SLOS2", LANE_SLOS2, LANE_SLOS2, '{LANE_SLOS1, LANE_IDLE});
    timeout_case("time-out in TS1", LANE_TS1, LANE_TS1, '{LANE_IDLE});
    timeout_case("time-out in TS2", LANE_TS2, LANE_TS2, '{LANE_QUIET_B, LANE_IDLE});
    silent_state = LANE_TS1;
    wait_code(LANE_TS1, 2000, "TS1");
    line_lock <= 1'b0;
    silent_state = LANE_SLOS1;
    retrain_case("loss of block lock in TS1", '{LANE_IDLE});
    silent_state = LANE_DATA;
    wait_code(LANE_TS2, 2000, "TS2");
    core_ctl_retrain <= 1'b1;
    @(posedge core_clk);
    core_ctl_retrain <= 1'b0;
    retrain_case("retrain request in TS2", '{LANE_QUIET_B, LANE_IDLE});
    timeout_case("time-out waiting for data go", LANE_DATA, LANE_TS2, '{LANE_QUIET_B, LANE_IDLE});

    $display("Initialization bench: IDLE waits for the top's start");
    hold_start = 1'b1;
    wait_code(LANE_IDLE, 100, "start held");
    repeat (2000) @(posedge core_clk);
    if (lane_state != LANE_IDLE || !core_sts_start_ready) begin
      $display("FAIL: start held: state %b, start ready %b", lane_state, core_sts_start_ready);
      errors++;
    end
    release_cycle = cycle;
    hold_start = 1'b0;
    train("after the start");
    if (slos1_entry - release_cycle > 6) begin
      $display("FAIL: SLOS1 entered %0d cycles after the start was given", slos1_entry - release_cycle);
      errors++;
    end
    if (start_counts_checked < 8) begin
      $display("FAIL: start count checked at only %0d entries into DATA", start_counts_checked);
      errors++;
    end
    $display("Start: IDLE held until the start, start count checked at %0d entries into DATA", start_counts_checked);

    // Status pulses seen along the way
    if (overflow_pulses != 1 || underrun_pulses != 1 || mismatch_pulses != 1) begin
      $display("FAIL: status pulses: %0d overflow, %0d underrun, %0d seed mismatch, expected one each",
               overflow_pulses, underrun_pulses, mismatch_pulses);
      errors++;
    end
    $display("Status: polarity, partner lane, overflow, underrun and seed mismatch passed through");
    if (enable_entries_checked < 10) begin
      $display("FAIL: receive enable checked at only %0d entries into SLOS1", enable_entries_checked);
      errors++;
    end
    $display("Receive enable: high at %0d entries into SLOS1 with the receive clock running through IDLE",
             enable_entries_checked);
    if (errors == 0) begin
      $display("PASS lane_init_fsm_tb");
    end else begin
      $display("FAIL lane_init_fsm_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'(core_period_ps) * 64'd400_000);
    $display("FAIL lane_init_fsm_tb: watchdog expired");
    $finish;
  end

endmodule
