// Transmit FIFO round trip unit bench

`timescale 1ps / 1ps

module lane_tx_fifo_round_trip_tb;
  import brubru_pkg::*;

  localparam int DATA_SLOTS = BLOCK_ENTRIES * SKIP_INTERVAL;

  // Core stages from the port bus to the FIFO (input, striping, encoder, FIFO write). The
  // first of them takes the word at the edge that accepts it.
  localparam int CORE_STAGES = 4;

  int core_period_ps = bench_clock_pkg::core_period_ps();

  // The lane clock runs 1 ps long in every period, so that its edges walk through every phase
  // of the core clock and each pointer crossing meets its latest synchronizer sample in turn.
  int lane_period_ps = 1600;
  int tx_period_ps = 1601;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;

  initial forever #(core_period_ps / 2) core_clk = ~core_clk;

  initial forever begin
    #(tx_period_ps / 2) tx_clk = 1'b1;
    #(tx_period_ps - tx_period_ps / 2) tx_clk = 1'b0;
  end

  // Core side
  logic        core_rst_n = 1'b0;
  logic        core_rate = 1'b1;
  logic        core_run = 1'b0;
  logic        core_flush = 1'b1;
  logic [63:0] core_tx_data = '0;
  logic [1:0]  core_tx_tag = TAG_CONTROL;
  logic        core_tx_valid = 1'b0;
  logic        core_tx_block_start = 1'b0;
  logic        core_tx_ready;
  logic [63:0] encoded_data;
  logic [1:0]  encoded_tag;
  logic        encoded_valid;

  // Transmit side
  logic        tx_rst_n = 1'b0;
  logic        tx_rate = 1'b1;
  logic [2:0]  tx_lane_state = LANE_IDLE;
  logic        block_request;
  logic [BLOCK_COUNT_BITS-1:0] block_count;
  logic [BLOCK_COUNT_BITS-1:0] block_code;
  logic [BLOCK_COUNT_BITS-1:0] start_count;
  logic        data_go = 1'b0;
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
  logic [31:0] phy_tx_data;
  logic        phy_tx_idle;
  logic        phy_rate;

  lane_fec_encoder u_encoder (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .core_tx_data        (core_tx_data),
    .core_tx_tag         (core_tx_tag),
    .core_tx_valid       (core_tx_valid),
    .core_tx_block_start (core_tx_block_start),
    .encoded_data        (encoded_data),
    .encoded_tag         (encoded_tag),
    .encoded_valid       (encoded_valid)
  );

  lane_tx_fifo #(.DEPTH(FIFO_DEPTH)) dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rate       (core_rate),
    .core_run        (core_run),
    .core_flush      (core_flush),
    .write_data      (encoded_data),
    .write_tag       (encoded_tag),
    .write_valid     (encoded_valid),
    .core_tx_ready   (core_tx_ready),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .tx_core_rst_n   (tx_rst_n),
    .tx_rate         (tx_rate),
    .tx_lane_state   (tx_lane_state),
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

  // The gearbox sets the read cadence. It gets the entries unscrambled, which changes no timing.
  lane_tx_gearbox u_gearbox (
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .tx_lane_state (tx_lane_state),
    .rate          (tx_rate),
    .lane          (1'b0),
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

  // The lane's own block count comes back as its start count, as for a port in single-lane
  // operation
  start_count_path u_start_count (
    .core_clk    (core_clk),
    .block_code  (block_code),
    .data_go     (data_go),
    .tx_clk      (tx_clk),
    .start_count (start_count)
  );

  int errors;
  bit checking;

  // Entries written before the first read wait for the start count, as the top's idle fill
  // does before the link comes up, so latency is judged from the first read on
  longint first_read_ps;

  always @(posedge tx_clk) begin
    if (checking && read_take && first_read_ps == 0) first_read_ps = longint'($time);
  end

  // Top: every credit is answered with a payload entry at the lane's pins credit_cycles after
  // its ready, E0 flagged as the block start and E23 with its parity bytes zero. The striping
  // takes 3 cycles, or 4 when the partner lane's credit is a cycle late.
  int          credit_cycles = 4;
  logic [7:0]  credit_line;
  int          sequence_number;
  logic [65:0] sent [$];
  longint      write_time [$];

  always @(posedge core_clk) begin
    credit_line <= {credit_line[6:0], core_tx_ready};
    core_tx_valid <= credit_line[credit_cycles-2];
    if (credit_line[credit_cycles-2]) begin
      logic [63:0] data;
      int          entry;
      entry = sequence_number % BLOCK_ENTRIES;
      data = {16'hDA7A, 16'(sequence_number / BLOCK_ENTRIES), 32'(sequence_number)};
      if (entry == BLOCK_ENTRIES - 1) data[63:32] = '0;
      core_tx_data <= data;
      core_tx_tag <= TAG_DATA;
      core_tx_block_start <= entry == 0;
      sent.push_back({data, TAG_DATA});
      sequence_number++;
    end
  end

  // Note when each entry is written
  always @(posedge core_clk) begin
    if (checking && encoded_valid) write_time.push_back(longint'($time));
  end

  always @(posedge tx_clk) begin
    lfsr_state <= 23'($urandom());
  end

  // Read stream: a SKIP ordered set, then DATA_SLOTS entries from the top
  int     slot;
  int     entries_read;
  int     underruns;
  int     spare_min;
  longint residence_max_ps;
  longint lane_side_max_ps;
  longint merge_write_time [$];
  longint merge_read_time [$];
  int     merge_offset [$];

  task automatic check_entry(logic [63:0] data, logic [1:0] tag, logic [22:0] seed, int offset);
    int skip_slots;
    int end_slots;
    skip_slots = tx_rate ? 2 * (SKIP_BLOCKS_SENT + 1) : SKIP_BLOCKS_SENT + 1;
    end_slots = tx_rate ? 2 : 1;
    if (slot < skip_slots - end_slots) begin
      if (data != {8{OS_SKIP}} || tag != TAG_CONTROL) begin
        if (errors < 20) $display("FAIL: slot %0d should be a SKIP, read %h/%b", slot, data, tag);
        errors++;
      end
    end else if (slot < skip_slots) begin
      if (data != {{3{OS_SKIP_END}}, 1'b0, seed, {2{OS_SKIP_END}}} || tag != TAG_CONTROL) begin
        if (errors < 20) $display("FAIL: slot %0d should be a SKIP_END with seed %h, read %h/%b", slot, seed, data, tag);
        errors++;
      end
    end else if (sent.size() == 0 || write_time.size() == 0) begin
      if (errors < 20) $display("FAIL: slot %0d read %h before it was written", slot, data);
      errors++;
    end else begin
      logic [65:0] expected;
      logic [63:0] mask;
      longint      written;
      expected = sent.pop_front();
      written = write_time.pop_front();
      mask = (expected[65:34] == '0) ? 64'h0000_0000_FFFF_FFFF : '1;
      if ((data & mask) != expected[65:2] || tag != expected[1:0]) begin
        if (errors < 20) begin
          $display("FAIL: slot %0d read %h/%b, expected %h/%b", slot, data, tag, expected[65:2], expected[1:0]);
        end
        errors++;
      end
      if (first_read_ps > 0 && written > first_read_ps && longint'($time) - written > residence_max_ps) begin
        residence_max_ps = longint'($time) - written;
      end
      merge_write_time.push_back(written);
      merge_read_time.push_back(longint'($time));
      merge_offset.push_back(offset);
    end
    slot = (slot == skip_slots + DATA_SLOTS - 1) ? 0 : slot + 1;
    entries_read++;
  endtask

  always @(posedge tx_clk) begin
    if (checking && read_take) begin
      int spare;
      spare = int'(dut.visible_entries) - int'(dut.read_unit);
      if (spare < spare_min) spare_min = spare;
      if (!dut.available) begin
        underruns++;
        if (errors < 20) begin
          $display("FAIL: underrun at %0t ps, slot %0d of the SKIP interval", $time, slot);
        end
        errors++;
      end else begin
        check_entry(read_data0, read_tag0, lfsr_state, tx_rate ? 4 : 2);
        if (tx_rate) check_entry(read_data1, read_tag1, lfsr_state, 68);
      end
    end
  end

  // The gearbox merges a block in the cycle after its read. An entry's first data bit leaves
  // in the PHY word that this merge or a later one launches.
  always @(posedge tx_clk) begin
    while (merge_read_time.size() > 0 && merge_read_time[0] < longint'($time)) begin
      longint first_bit;
      int     word;
      if (!u_gearbox.load) begin
        if (errors < 20) $display("FAIL: the gearbox did not merge a block in the cycle after its read");
        errors++;
      end
      word = (int'(u_gearbox.held_count) + merge_offset.pop_front()) / 32;
      first_bit = longint'($time) + longint'(word) * tx_period_ps;
      if (merge_write_time[0] > first_read_ps && first_bit - merge_write_time[0] > lane_side_max_ps) begin
        lane_side_max_ps = first_bit - merge_write_time[0];
      end
      void'(merge_write_time.pop_front());
      void'(merge_read_time.pop_front());
    end
  end

  // Enter the data state: core side first, the transmit side a few cycles later
  task automatic enter_data(bit gen3);
    core_rate <= gen3;
    tx_rate <= gen3;
    lane_period_ps = gen3 ? 1600 : 3200;
    tx_period_ps = lane_period_ps + 1;
    repeat (20) @(posedge tx_clk);
    slot = 0;
    sequence_number = 0;
    sent.delete();
    write_time.delete();
    merge_write_time.delete();
    merge_read_time.delete();
    merge_offset.delete();
    first_read_ps = 0;
    @(posedge core_clk);
    data_go <= 1'b1;
    @(posedge core_clk);
    checking = 1'b1;
    core_flush <= 1'b0;
    core_run <= 1'b1;
    repeat (3) @(posedge tx_clk);
    tx_lane_state <= LANE_DATA;
  endtask

  // Leave through QUIET_A and QUIET_B, as the state machine does
  task automatic leave_data();
    @(posedge core_clk);
    data_go <= 1'b0;
    core_run <= 1'b0;
    checking = 1'b0;
    repeat (3) @(posedge tx_clk);
    tx_lane_state <= LANE_QUIET_A;
    repeat (4) @(posedge core_clk);
    core_flush <= 1'b1;
    repeat (3) @(posedge tx_clk);
    tx_lane_state <= LANE_QUIET_B;
    repeat (4) @(posedge core_clk);
    tx_lane_state <= LANE_IDLE;
    repeat (8) @(posedge tx_clk);
  endtask

  // Run one rate for a number of SKIP intervals at the longest or the shortest round trip, and
  // judge the latency share of the FIFO. The longest leaves the least in the FIFO, and the
  // shortest keeps entries there longest.
  task automatic run_rate(bit gen3, bit longest, int intervals);
    int     skip_slots;
    int     errors_before;
    longint bound_ps;
    longint lane_side_limit_ps;
    string  label;
    skip_slots = gen3 ? 2 * (SKIP_BLOCKS_SENT + 1) : SKIP_BLOCKS_SENT + 1;
    credit_cycles = longest ? 4 : 3;
    dut.u_read_sync.bus_delay_ps = longest ? 700 : 0;
    dut.u_write_sync.bus_delay_ps = longest ? 700 : 0;
    label = $sformatf("Gen %0d, core period %0d ps, %s round trip", gen3 ? 3 : 2, core_period_ps,
                      string'(longest ? "longest" : "shortest"));
    errors_before = errors;
    underruns = 0;
    entries_read = 0;
    spare_min = FIFO_DEPTH;
    residence_max_ps = 0;
    lane_side_max_ps = 0;
    $display("%s: %0d SKIP intervals of continuous traffic, credit path %0d cycles, Gray buses %0d ps",
             label, intervals, credit_cycles, dut.u_read_sync.bus_delay_ps);
    enter_data(gen3);
    while (entries_read < intervals * (skip_slots + DATA_SLOTS) + skip_slots) begin
      @(posedge tx_clk);
    end
    repeat (4) @(posedge tx_clk);

    // The transmit bound is 8 core and 8 lane cycles from the port bus to the PHY word that
    // carries the word's first bit. The FIFO, gearbox and output register may take what the
    // core stages before the FIFO write leave of it.
    bound_ps = 8 * longint'(core_period_ps) + 8 * longint'(lane_period_ps);
    lane_side_limit_ps = bound_ps - (CORE_STAGES - 1) * longint'(core_period_ps);
    $display("%s: %0d entries read, %0d underruns, at least %0d entries to spare at a read",
             label, entries_read, underruns, spare_min);
    $display("%s: at most %0d ps from FIFO write to read, %0d ps to the first bit's PHY word (limit %0d ps)",
             label, residence_max_ps, lane_side_max_ps, lane_side_limit_ps);
    $display("%s: transmit latency at most %0d ps with %0d core stages, bound %0d ps",
             label, lane_side_max_ps + (CORE_STAGES - 1) * longint'(core_period_ps), CORE_STAGES, bound_ps);
    if (entries_read < intervals * (skip_slots + DATA_SLOTS)) begin
      $display("FAIL: %s: only %0d entries read", label, entries_read);
      errors++;
    end
    if (lane_side_max_ps > lane_side_limit_ps) begin
      $display("FAIL: %s: %0d ps from FIFO write to the first bit's PHY word, over the %0d ps left by the transmit bound",
               label, lane_side_max_ps, lane_side_limit_ps);
      errors++;
    end
    $display("%s: %s", label, errors == errors_before ? "passed" : "FAILED");
    leave_data();
  endtask

  initial begin
    errors = 0;
    checking = 1'b0;
    sequence_number = 0;
    credit_line = '0;
    $display("Transmit FIFO round trip bench: depth %0d", FIFO_DEPTH);
    repeat (4) @(posedge tx_clk);
    core_rst_n <= 1'b1;
    tx_rst_n <= 1'b1;
    repeat (4) @(posedge tx_clk);

    run_rate(1'b1, 1'b1, 16);
    run_rate(1'b1, 1'b0, 16);
    run_rate(1'b0, 1'b1, 8);
    run_rate(1'b0, 1'b0, 8);

    if (errors == 0) begin
      $display("PASS lane_tx_fifo_round_trip_tb");
    end else begin
      $display("FAIL lane_tx_fifo_round_trip_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd200_000_000);
    $display("FAIL lane_tx_fifo_round_trip_tb: watchdog expired");
    $finish;
  end

endmodule
