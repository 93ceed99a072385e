// Transmit FIFO unit bench

`timescale 1ps / 1ps

module lane_tx_fifo_tb;
  import brubru_pkg::*;

  parameter int DEPTH = FIFO_DEPTH;

  localparam int DATA_SLOTS = BLOCK_ENTRIES * SKIP_INTERVAL;
  localparam int PERIODS    = 3;

  // Residence from the credit cycle to the read, at most the fill target's read intervals
  // plus two core cycles, and a margin for the clock jitter of this bench. At Gen 3 the
  // target is three pairs, read 6.6 ns apart on average.
  localparam int RESIDENCE_LIMIT_GEN3_PS = 21700;
  localparam int RESIDENCE_LIMIT_GEN2_PS = 21500;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        core_rate = 1'b1;
  logic        core_run = 1'b0;
  logic        core_flush = 1'b1;
  logic [63:0] write_data = '0;
  logic [1:0]  write_tag = TAG_CONTROL;
  logic        write_valid = 1'b0;
  logic        core_tx_ready;
  logic        tx_clk = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        tx_core_rst_n;
  assign tx_core_rst_n = tx_rst_n;
  logic        tx_rate = 1'b1;
  logic [2:0]  tx_lane_state = LANE_IDLE;
  logic [2:0]  state_code = LANE_IDLE;
  logic        read_request = 1'b0;
  logic [BLOCK_COUNT_BITS-1:0] block_count = '0;
  logic [BLOCK_COUNT_BITS-1:0] start_count = '0;
  logic [22:0] lfsr_state = '0;
  logic        read_started;
  logic        tx_started;
  logic        read_take;
  logic [63:0] read_data0;
  logic [1:0]  read_tag0;
  logic [63:0] read_data1;
  logic [1:0]  read_tag1;
  logic        read_scramble;
  logic        underrun_toggle;
  logic        scan_en = 1'b0;

  lane_tx_fifo #(.DEPTH(DEPTH)) dut (.*);

  // Register the state code on tx_clk, as its synchronizer does. The tasks set the next code,
  // so that every process at an edge sees the code of the cycle that the edge ends.
  always @(posedge tx_clk) tx_lane_state <= state_code;

  // Asynchronous clocks with a fresh half period every time
  int tx_half_ps = 800;
  int core_half_ps = bench_clock_pkg::core_period_ps() / 2;

  initial forever #($urandom_range(core_half_ps - 30, core_half_ps + 30)) core_clk = ~core_clk;
  initial forever #($urandom_range(tx_half_ps * 95 / 100, tx_half_ps * 105 / 100)) tx_clk = ~tx_clk;

  int errors;
  int underruns;
  int hold_limit;
  bit checking;

  // Top: count credits and answer each with one entry, held back up to hold_limit cycles.
  // The entry passes the top's output register and the partition's input register.
  int          credits;
  int          hold;
  int          sequence_number;
  int          start_entries;
  int          data_written;
  bit          top_stopped;
  logic [65:0] top_stage;
  logic        top_stage_valid;
  logic [65:0] sent[$];
  longint      credit_time[$];

  always @(posedge core_clk) begin
    if (write_valid) data_written++;
    if (core_tx_ready) begin
      credits++;
      credit_time.push_back($time);
    end

    // Drop the credits not yet answered, as the striping does at link down
    if (top_stopped) begin
      repeat (credits) void'(credit_time.pop_back());
      credits = 0;
    end
    write_valid <= top_stage_valid;
    write_data <= top_stage[65:2];
    write_tag <= top_stage[1:0];
    top_stage_valid <= 1'b0;
    if (credits > 0 && hold == 0) begin
      logic [65:0] entry;
      if (checking && !started_seen) start_entries++;
      entry = {16'hDA7A, 16'(sequence_number / BLOCK_ENTRIES), 32'(sequence_number),
               ($urandom_range(0, 1) == 1) ? TAG_DATA : TAG_CONTROL};
      sequence_number++;
      top_stage <= entry;
      top_stage_valid <= 1'b1;
      sent.push_back(entry);
      credits--;
      hold = $urandom_range(0, hold_limit);
    end else if (hold > 0) begin
      hold--;
    end
  end

  // Gearbox cadence: 132 or 66 bits a block through 32-bit words, each request numbered
  int held_bits;

  always @(posedge tx_clk) begin
    int width;
    int after;
    width = tx_rate ? 132 : 66;
    after = (held_bits < 32) ? held_bits + width - 32 : held_bits - 32;
    held_bits <= after;
    read_request <= after < 32;
    if (read_request) block_count <= block_count + 1'b1;
    lfsr_state <= 23'($urandom());
  end

  // The first read comes at the request numbered by the start count, and the started level
  // follows it until the data state ends
  int  first_read_count;
  int  requests_to_first_read;
  bit  started_seen;
  int  requests_in_data;

  always @(posedge tx_clk) begin
    if (checking && read_request) requests_in_data++;
    if (checking && tx_lane_state == LANE_DATA && tx_started !== started_seen) begin
      if (errors < 10) $display("FAIL: tx_started %b with the first read %s", tx_started,
                                started_seen ? "made" : "not made");
      errors++;
    end
    if (checking && read_take && !started_seen) begin
      started_seen = 1'b1;
      first_read_count = int'(block_count);
      requests_to_first_read = requests_in_data;
      if (!read_request || block_count != start_count) begin
        $display("FAIL: first read at block count %0d, request %b, start count %0d", block_count,
                 read_request, start_count);
        errors++;
      end
    end
  end

  // Expected read stream: a SKIP ordered set, then DATA_SLOTS entries from the top
  int          slot;
  longint      residence_max_ps;
  int          entries_read;

  task automatic check_entry(logic [63:0] data, logic [1:0] tag, logic scramble, logic [22:0] seed);
    int skip_slots;
    int end_slots;
    skip_slots = tx_rate ? 2 * (SKIP_BLOCKS_SENT + 1) : SKIP_BLOCKS_SENT + 1;
    end_slots = tx_rate ? 2 : 1;
    if (slot < skip_slots - end_slots) begin
      if (data != {8{OS_SKIP}} || tag != TAG_CONTROL || scramble) begin
        $display("FAIL: slot %0d should be a SKIP, read %h/%b scramble %b", slot, data, tag, scramble);
        errors++;
      end
    end else if (slot < skip_slots) begin
      if (data != {{3{OS_SKIP_END}}, 1'b0, seed, {2{OS_SKIP_END}}} || tag != TAG_CONTROL || scramble) begin
        $display("FAIL: slot %0d should be a SKIP_END with seed %h, read %h/%b", slot, seed, data, tag);
        errors++;
      end
    end else if (sent.size() == 0) begin
      $display("FAIL: slot %0d read %h before it was sent", slot, data);
      errors++;
    end else begin
      logic [65:0] expected;
      longint      residence;
      expected = sent.pop_front();
      // Entries credited before the first read wait for the start count, as the top's idle
      // fill before the link comes up, so only later ones count for the residence
      residence = $time - credit_time.pop_front();
      if (start_entries > 0) begin
        start_entries--;
      end else if (residence > residence_max_ps) begin
        residence_max_ps = residence;
      end
      if ({data, tag} != expected || !scramble) begin
        if (errors < 10) begin
          $display("FAIL: slot %0d read %h/%b, expected %h/%b", slot, data, tag, expected[65:2], expected[1:0]);
        end
        errors++;
      end
    end
    slot = (slot == skip_slots + DATA_SLOTS - 1) ? 0 : slot + 1;
    entries_read++;
  endtask

  always @(posedge tx_clk) begin
    if (checking && read_take) begin
      if (!dut.available) begin
        underruns++;
        if (read_data0 != '0 || read_tag0 != TAG_CONTROL || !read_scramble) begin
          $display("FAIL: the idle unit of an underrun is %h/%b", read_data0, read_tag0);
          errors++;
        end
      end else begin
        check_entry(read_data0, read_tag0, read_scramble, lfsr_state);
        if (tx_rate) begin
          check_entry(read_data1, read_tag1, read_scramble, lfsr_state);
        end
      end
    end
  end

  // Every pointer step changes one bit
  logic [6:0] write_code_last;
  logic [6:0] read_code_last;
  int         write_steps;
  int         read_steps;

  always @(posedge core_clk) begin
    if (7'(dut.write_code) != write_code_last) begin
      write_steps++;
      if ($countones(7'(dut.write_code) ^ write_code_last) != 1 && core_rst_n && !core_flush) begin
        $display("FAIL: write pointer stepped from %b to %b", write_code_last, 7'(dut.write_code));
        errors++;
      end
    end
    write_code_last <= 7'(dut.write_code);
  end

  always @(posedge tx_clk) begin
    if (7'(dut.read_code) != read_code_last) begin
      read_steps++;
      if ($countones(7'(dut.read_code) ^ read_code_last) != 1 && tx_rst_n && tx_lane_state == LANE_DATA) begin
        $display("FAIL: read pointer stepped from %b to %b", read_code_last, 7'(dut.read_code));
        errors++;
      end
    end
    read_code_last <= 7'(dut.read_code);
  end

  // Credits never run ahead of the reads by more than the fill target and one read unit
  // still crossing
  always @(posedge core_clk) begin
    int limit;
    limit = core_rate ? 4 + 2 : 3 + 1;
    if (checking && sent.size() + credits > limit) begin
      $display("FAIL: %0d entries promised ahead of the reads", sent.size() + credits);
      errors++;
    end
  end

  // Enter the data state: core side first, the transmit side a few cycles later. The start
  // count is set start_lead blocks ahead of the request count.
  task automatic enter_data(bit gen3, int start_lead);
    core_rate <= gen3;
    tx_rate <= gen3;
    tx_half_ps = gen3 ? 800 : 1600;
    repeat (20) @(posedge tx_clk);
    slot = 0;
    sent.delete();
    credit_time.delete();
    credits = 0;
    data_written = 0;
    start_entries = 0;
    started_seen = 1'b0;
    requests_in_data = 0;
    start_count <= block_count + BLOCK_COUNT_BITS'(start_lead);
    @(posedge core_clk);
    core_flush <= 1'b0;
    core_run <= 1'b1;
    repeat (3) @(posedge tx_clk);
    state_code = LANE_DATA;
    checking = 1'b1;
  endtask

  // Leave through QUIET_A and QUIET_B, as the state machine does
  task automatic leave_data();
    @(posedge core_clk);
    core_run <= 1'b0;
    checking = 1'b0;
    repeat (3) @(posedge tx_clk);
    state_code = LANE_QUIET_A;
    repeat (4) @(posedge core_clk);
    core_flush <= 1'b1;
    repeat (3) @(posedge tx_clk);
    state_code = LANE_QUIET_B;
    repeat (4) @(posedge core_clk);
    state_code = LANE_IDLE;
    repeat (8) @(posedge tx_clk);
  endtask

  // The lane sets its start count 31 blocks ahead of the count that the top gives
  localparam int START_LEAD = 31;

  task automatic run_case(bit gen3, int hold, int periods, int start_lead = START_LEAD);
    int skip_slots;
    int underruns_before;
    int errors_before;
    string label;
    skip_slots = gen3 ? 2 * (SKIP_BLOCKS_SENT + 1) : SKIP_BLOCKS_SENT + 1;
    label = $sformatf("depth %0d, Gen %0d, credits held up to %0d cycles, start count %0d blocks ahead", DEPTH,
                      gen3 ? 3 : 2, hold, start_lead);
    hold_limit = hold;
    errors_before = errors;
    underruns_before = underruns;
    residence_max_ps = 0;
    entries_read = 0;
    enter_data(gen3, start_lead);
    while (entries_read < periods * (skip_slots + DATA_SLOTS) + skip_slots + 8) begin
      @(posedge tx_clk);
    end
    if (underruns != underruns_before) begin
      $display("FAIL: %s: %0d underruns", label, underruns - underruns_before);
      errors++;
    end
    if (residence_max_ps > (gen3 ? RESIDENCE_LIMIT_GEN3_PS : RESIDENCE_LIMIT_GEN2_PS)) begin
      $display("FAIL: %s: %0d ps from credit to read", label, residence_max_ps);
      errors++;
    end

    // A start count due before the FIFO holds its start level is taken a round later
    if (!started_seen || (start_lead == 0 ? requests_to_first_read < 28 || requests_to_first_read > 33
                                          : requests_to_first_read > start_lead + 1)) begin
      $display("FAIL: %s: first read after %0d requests at count %0d", label, requests_to_first_read,
               first_read_count);
      errors++;
    end
    $display("%s: first read after %0d requests, %0d entries in order, %0d SKIP ordered sets, at most %0d ps from credit to read, %s",
             label, requests_to_first_read, entries_read, periods + 1, residence_max_ps,
             errors == errors_before ? "passed" : "FAILED");
    leave_data();
  endtask

  // Exit from the data state. The bench counts the entries written (its own data entries and
  // the SKIP slots that the schedule adds before them) and the entries read, and from these
  // decides which requests find the FIFO dry. A write reaches the read side two tx_clk edges
  // after it, so a count one edge older and one edge newer bound what the read side sees.
  localparam int EXIT_PASSES     = 3;
  localparam int EXIT_FIRST      = -8;
  localparam int EXIT_LAST       = 31;
  localparam int LONG_DRY_OFFSET = 200;

  bit         exit_checking;
  int         written_early;
  int         written_middle;
  int         written_late;
  int         model_read;
  bit         model_started;
  logic       toggle_expected;
  logic [2:0] state_last;
  int         dry_in_data;
  int         dry_first_quiet;
  int         full_first_quiet;
  int         reads_outside;
  int         flips_outside;
  int         toggle_misses;
  int         undecided;

  function automatic int entries_written(int data_entries, bit gen3);
    int skip_slots;
    skip_slots = gen3 ? 2 * (SKIP_BLOCKS_SENT + 1) : SKIP_BLOCKS_SENT + 1;
    return data_entries + skip_slots * (data_entries / DATA_SLOTS + 1);
  endfunction

  function automatic string state_name(logic [2:0] state);
    case (state)
      LANE_IDLE:    return "IDLE";
      LANE_DATA:    return "DATA";
      LANE_QUIET_A: return "QUIET_A";
      LANE_QUIET_B: return "QUIET_B";
      default:      return $sformatf("%b", state);
    endcase
  endfunction

  always @(posedge tx_clk) begin
    int  unit;
    int  seen_least;
    int  seen_most;
    bit  first_quiet;
    if (exit_checking) begin
      unit = tx_rate ? 2 : 1;
      seen_least = entries_written(written_late, tx_rate) - model_read;
      seen_most = entries_written(written_early, tx_rate) - model_read;
      first_quiet = tx_lane_state == LANE_QUIET_A && state_last == LANE_DATA;

      // Compare the toggle with the requests up to the cycle before
      if (underrun_toggle !== toggle_expected) begin
        if (state_last != LANE_DATA) flips_outside++;
        else toggle_misses++;
        if (errors < 20) begin
          $display("FAIL: underrun toggle %b, expected %b, after a request in %s, %0d entries left by the bench's count",
                   underrun_toggle, toggle_expected, state_name(state_last), seen_most);
        end
        errors++;
        toggle_expected = underrun_toggle;
      end

      // Serve requests only in the data state, with an underrun exactly when the FIFO is dry
      if (tx_lane_state != LANE_DATA) begin
        if (first_quiet && read_request) begin
          if (seen_most < unit) dry_first_quiet++;
          else if (seen_least >= unit) full_first_quiet++;
        end
        if (read_take) begin
          reads_outside++;
          if (errors < 20) begin
            $display("FAIL: read in %s%s, %0d entries left by the bench's count",
                     state_name(tx_lane_state), first_quiet ? " (its first cycle)" : "", seen_most);
          end
          errors++;
        end
      end else if (read_take) begin
        model_started = 1'b1;
        if (seen_most < unit) begin
          dry_in_data++;
          toggle_expected = !toggle_expected;
        end else if (seen_least >= unit) begin
          model_read += unit;
        end else begin
          // A write still crossing: follow the FIFO, and count the case
          undecided++;
          if (dut.available) begin
            model_read += unit;
          end else begin
            dry_in_data++;
            toggle_expected = !toggle_expected;
          end
        end
      end else if (read_request && model_started) begin
        if (errors < 20) $display("FAIL: request in DATA not served");
        errors++;
      end

      state_last = tx_lane_state;
      written_late = written_middle;
      written_middle = written_early;
      written_early = data_written;
    end
  end

  // Run in the data state until well past the first SKIP ordered set, stop the top's writes and
  // leave the data state offset tx_clk cycles later. A negative offset leaves first and stops
  // the writes after it, so the FIFO still holds entries at the exit.
  task automatic exit_step(bit gen3, int offset);
    int skip_slots;
    int dry_before;
    int dry_quiet_before;
    int full_quiet_before;
    int errors_before;
    string first_request;
    skip_slots = gen3 ? 2 * (SKIP_BLOCKS_SENT + 1) : SKIP_BLOCKS_SENT + 1;
    hold_limit = 0;
    errors_before = errors;
    dry_before = dry_in_data;
    dry_quiet_before = dry_first_quiet;
    full_quiet_before = full_first_quiet;
    enter_data(gen3, START_LEAD);

    // Start the bench's count with the data state
    model_read = 0;
    model_started = 1'b0;
    written_early = 0;
    written_middle = 0;
    written_late = 0;
    state_last = LANE_IDLE;
    toggle_expected = underrun_toggle;
    exit_checking = 1'b1;
    while (model_read < skip_slots + 8) @(posedge tx_clk);

    // Stop the writes and leave as the state machine does
    @(posedge core_clk);
    if (offset >= 0) begin
      top_stopped = 1'b1;
      repeat (offset) @(posedge tx_clk);
      @(posedge core_clk);
    end
    core_run <= 1'b0;
    fork
      begin
        repeat (-offset) @(posedge tx_clk);
        top_stopped = 1'b1;
      end
    join_none
    repeat (3) @(posedge tx_clk);
    state_code = LANE_QUIET_A;
    repeat (4) @(posedge core_clk);
    core_flush <= 1'b1;
    repeat (3) @(posedge tx_clk);
    state_code = LANE_QUIET_B;
    repeat (4) @(posedge core_clk);
    state_code = LANE_IDLE;
    repeat (8) @(posedge tx_clk);
    exit_checking = 1'b0;
    checking = 1'b0;
    top_stopped = 1'b0;

    if (dry_first_quiet != dry_quiet_before) first_request = "dry";
    else if (full_first_quiet != full_quiet_before) first_request = "not dry";
    else first_request = "none";
    $display("exit at Gen %0d, offset %0d: %0d dry requests in DATA, request in the first QUIET_A cycle: %s, %s",
             gen3 ? 3 : 2, offset, dry_in_data - dry_before, first_request,
             errors == errors_before ? "passed" : "FAILED");
  endtask

  // Sweep the exit across the last reads, then let the FIFO run dry for long inside DATA
  task automatic exit_sweep(bit gen3);
    int dry_before;
    int long_dry_before;
    dry_first_quiet = 0;
    full_first_quiet = 0;
    reads_outside = 0;
    flips_outside = 0;
    toggle_misses = 0;
    undecided = 0;
    dry_before = dry_in_data;
    $display("Exit sweep at Gen %0d: %0d passes over offsets %0d to %0d, then offset %0d (tx_clk cycles from the end of the writes to the exit, negative when the writes end later)",
             gen3 ? 3 : 2, EXIT_PASSES, EXIT_FIRST, EXIT_LAST, LONG_DRY_OFFSET);
    for (int pass = 0; pass < EXIT_PASSES; pass++) begin
      for (int offset = EXIT_FIRST; offset <= EXIT_LAST; offset++) begin
        exit_step(gen3, offset);
      end
    end
    long_dry_before = dry_in_data;
    exit_step(gen3, LONG_DRY_OFFSET);

    $display("Exit sweep at Gen %0d: %0d dry requests in DATA, %0d of them with a wrong toggle; first QUIET_A cycle requested with the FIFO dry in %0d steps, not dry in %0d; %0d reads and %0d underrun flips outside DATA; %0d requests met a write still crossing",
             gen3 ? 3 : 2, dry_in_data - dry_before, toggle_misses, dry_first_quiet, full_first_quiet,
             reads_outside, flips_outside, undecided);
    if (dry_first_quiet == 0) begin
      $display("FAIL: no step had a request in the first QUIET_A cycle with the FIFO dry");
      errors++;
    end
    if (full_first_quiet == 0) begin
      $display("FAIL: no step had a request in the first QUIET_A cycle with entries left");
      errors++;
    end
    if (dry_in_data - long_dry_before < LONG_DRY_OFFSET / (gen3 ? 5 : 3) - 8) begin
      $display("FAIL: a FIFO dry for %0d tx_clk cycles in DATA made only %0d underruns",
               LONG_DRY_OFFSET, dry_in_data - long_dry_before);
      errors++;
    end
  endtask

  initial begin
    string test;
    errors = 0;
    underruns = 0;
    checking = 1'b0;
    hold = 0;
    top_stage_valid = 1'b0;
    sequence_number = 0;
    $display("Transmit FIFO bench, depth %0d", DEPTH);
    repeat (4) @(posedge tx_clk);
    core_rst_n <= 1'b1;
    tx_rst_n <= 1'b1;
    repeat (4) @(posedge tx_clk);

    test = "";
    void'($value$plusargs("test=%s", test));
    if (test == "exit") begin
      exit_sweep(!$test$plusargs("gen2"));
    end else begin
      run_case(1'b1, 0, PERIODS);
      run_case(1'b1, 1, PERIODS);
      run_case(1'b0, 0, PERIODS);
      run_case(1'b0, 2, PERIODS);

      // Leave the data state in the middle of a period, and start again from a SKIP
      run_case(1'b1, 0, 0);
      run_case(1'b0, 1, 0);

      // A start count due before the FIFO holds its start level
      run_case(1'b1, 0, 1, 0);
      run_case(1'b0, 0, 1, 0);
    end

    if (write_steps == 0 || read_steps == 0) begin
      $display("FAIL: pointers did not move");
      errors++;
    end
    $display("Pointer steps: %0d written, %0d read, each one bit", write_steps, read_steps);
    if (errors == 0) begin
      $display("PASS lane_tx_fifo_tb");
    end else begin
      $display("FAIL lane_tx_fifo_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd200_000_000);
    $display("FAIL lane_tx_fifo_tb: watchdog expired");
    $finish;
  end

endmodule
