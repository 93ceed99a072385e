// Lane status event bench

`timescale 1ps / 1ps

module brubru_lane_events_tb;
  import brubru_pkg::*;

  logic                        rx_clk;
  logic                        rx_rst_n = 1'b0;
  logic                        tx_clk;
  logic                        tx_rst_n = 1'b0;
  logic [31:0]                 phy_rx_data = '0;
  logic                        phy_rx_valid = 1'b1;
  logic                        phy_rx_signal = 1'b0;
  logic [31:0]                 phy_tx_data;
  logic                        phy_tx_idle;
  logic                        phy_rate;
  logic                        core_clk = 1'b0;
  logic                        core_rst_n = 1'b0;
  logic [63:0]                 core_rx_data;
  logic [1:0]                  core_rx_tag;
  logic                        core_rx_valid;
  logic                        core_rx_block_start;
  logic                        core_rx_after_skip;
  logic                        core_rx_ready = 1'b1;
  logic [63:0]                 core_tx_data = '0;
  logic [1:0]                  core_tx_tag = TAG_DATA;
  logic                        core_tx_valid = 1'b0;
  logic                        core_tx_block_start = 1'b0;
  logic                        core_tx_ready;
  logic                        core_ctl_enable = 1'b0;
  logic                        core_ctl_rate = 1'b1;
  logic                        core_ctl_short_timers = 1'b1;
  logic                        core_ctl_lane = 1'b0;
  logic                        core_ctl_retrain = 1'b0;
  logic                        core_ctl_data_go = 1'b0;
  logic                        core_ctl_start_go = 1'b0;
  logic [BLOCK_COUNT_BITS-1:0] core_ctl_start_count = '0;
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
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  brubru_lane dut (.*);

  // Top, as for a port in single-lane operation: start the lane on its own ready, from its own
  // block count
  always @(posedge core_clk) begin
    core_ctl_start_go <= core_sts_start_ready;
    core_ctl_start_count <= core_sts_block_count;
  end

  localparam int LANE_PERIOD_PS = 1600;
  int core_period_ps = bench_clock_pkg::core_period_ps();

  // Times after a lane edge at which a lane reset is driven, none on a core clock edge. Zero
  // stands for just before the next core clock edge, so that the core side first sees the
  // reset and an event of that lane edge at the same edge.
  localparam int RESET_DELAYS_PS[2] = '{0, 1200};

  // The lane clock can be stopped, always while it is low
  logic lane_clock = 1'b0;
  bit   lane_clock_run = 1'b1;

  // Gen 2 lane clocks run at half the rate
  int lane_period_ps;

  initial forever #(core_period_ps / 2) core_clk = ~core_clk;

  initial begin
    lane_period_ps = $test$plusargs("gen2") ? 2 * LANE_PERIOD_PS : LANE_PERIOD_PS;
    forever #(lane_period_ps / 2) lane_clock = ~lane_clock;
  end

  assign tx_clk = lane_clock & lane_clock_run;
  assign rx_clk = tx_clk;

  int errors;

  // Number the core clock edges from the first one, by time, so that every process agrees
  function automatic longint core_edge();
    return ($time - core_period_ps / 2) / core_period_ps;
  endfunction

  // Line from the transmitter back to the receiver, six words long. A Gen 3 SKIP_END block
  // is matched whole, header and both entries, once its first entry lies in the words not
  // yet sent on, so that its seed can still be changed there. A run of TS1 or TS2 codes read
  // a few bits late shows the SKIP_END code bytes too, but never a control header in front.
  logic [191:0] line;
  logic [6:0]   line_idle;
  int           skip_ends_seen;
  int           skip_end_to_corrupt;
  int           seeds_corrupted;
  longint       corrupt_edge;

  function automatic bit skip_end_block(logic [191:0] window, int position);
    logic [63:0] entry;
    entry = window[position +: 64];
    return window[position - 4 +: 4] == {TAG_CONTROL, TAG_CONTROL} &&
           window[position + 64 +: 64] == entry &&
           entry[7:0] == OS_SKIP_END && entry[15:8] == OS_SKIP_END && entry[39] == 1'b0 &&
           entry[47:40] == OS_SKIP_END && entry[55:48] == OS_SKIP_END && entry[63:56] == OS_SKIP_END;
  endfunction

  always @(posedge tx_clk) begin
    logic [191:0] window;
    window = {phy_tx_data, line[191:32]};
    for (int position = 32; position < 64; position++) begin
      if (skip_end_block(window, position)) begin
        skip_ends_seen++;
        if (skip_ends_seen == skip_end_to_corrupt) begin
          window[position + 16] = ~window[position + 16];
          seeds_corrupted++;
          corrupt_edge = lane_edge + 1;
          $display("Line: seed of SKIP_END %0d corrupted at core edge %0d", skip_ends_seen, core_edge());
        end
      end
    end
    line <= window;
    line_idle <= {phy_tx_idle, line_idle[6:1]};
    phy_rx_data <= window[31:0];
    phy_rx_signal <= !line_idle[0];
  end

  // Number the lane clock edges. Read at a falling edge, this is the rising edge just before.
  longint lane_edge;

  always @(posedge tx_clk) lane_edge <= lane_edge + 1;

  // Count each lane event by the condition that flips its toggle, seen at the falling edge
  // before the rising edge that takes it. An event while the core reset clears the toggle
  // is lost with it, so it is not counted.
  localparam int SEED     = 0;
  localparam int OVERFLOW = 1;
  localparam int UNDERRUN = 2;

  typedef struct {
    int     kind;
    longint at_edge;
  } lane_event_t;

  string       event_names[3] = '{"seed mismatch", "overflow", "underrun"};
  int          lane_events[3];
  lane_event_t lane_event_log[$];

  function automatic logic [2:0] toggles();
    return {dut.underrun_toggle, dut.u_rx_buffer.overflow_toggle, dut.seed_mismatch_toggle};
  endfunction

  always @(negedge tx_clk) begin
    logic [2:0] due;
    due[SEED]     = dut.u_descrambler.framing_enable && dut.u_descrambler.skip_end_seen &&
                    dut.u_descrambler.seed_differs && dut.rx_core_reset_n;
    due[OVERFLOW] = dut.u_rx_buffer.overflow && dut.rx_core_reset_n;
    due[UNDERRUN] = dut.u_tx_fifo.underrun && dut.tx_core_reset_n;
    for (int kind = 0; kind < 3; kind++) begin
      if (due[kind]) begin
        lane_events[kind]++;
        lane_event_log.push_back('{kind, lane_edge + 1});
      end
    end
  end

  // Count the status pulses, and place each one against the disturbance
  int     pulses[3];
  bit     disturbed;
  string  disturbance;
  longint disturbance_edge;

  function automatic void report_pulse(string name);
    if (disturbed) begin
      $display("%s high at core edge %0d (%0t ps), %0d edges after the %s began", name, core_edge(),
               $time, core_edge() - disturbance_edge, disturbance);
    end else begin
      $display("%s high at core edge %0d (%0t ps)", name, core_edge(), $time);
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && core_sts_seed_mismatch) begin
      pulses[SEED]++;
      report_pulse("core_sts_seed_mismatch");
    end
    if (core_rst_n && core_sts_rx_overflow) begin
      pulses[OVERFLOW]++;
      report_pulse("core_sts_rx_overflow");
    end
    if (core_rst_n && core_sts_tx_underrun) begin
      pulses[UNDERRUN]++;
      report_pulse("core_sts_tx_underrun");
    end
  end

  // Top: answer each credit with the next entry of a stream of data entries, unless the
  // FIFO is being starved
  int          credits;
  int          sequence_number;
  bit          sending;
  bit          starving;
  logic [65:0] sent[$];
  int          sent_index[$];

  always @(posedge core_clk) begin
    core_tx_valid <= 1'b0;
    core_tx_block_start <= 1'b0;
    if (core_tx_ready) credits++;
    if (sending && !starving && credits > 0) begin
      logic [63:0] data;
      int          index;
      index = sequence_number % BLOCK_ENTRIES;
      data = {$urandom(), $urandom() | 32'h1};
      if (index == BLOCK_ENTRIES - 1) data[63:32] = '0;
      core_tx_data <= data;
      core_tx_tag <= TAG_DATA;
      core_tx_valid <= 1'b1;
      core_tx_block_start <= index == 0;
      sent.push_back({data, TAG_DATA});
      sent_index.push_back(index);
      sequence_number++;
      credits--;
    end
  end

  // Receive side: every entry in order. The stream holds no zero control entry, so each
  // one received is half of the idle pair that an underrun sends.
  int received;
  int idle_entries;
  bit checking;

  always @(posedge core_clk) begin
    if (checking && core_rx_valid) begin
      if (core_rx_tag == TAG_CONTROL && core_rx_data == '0) begin
        idle_entries++;
      end else if (sent.size() == 0) begin
        $display("FAIL: entry %h received before it was sent", core_rx_data);
        errors++;
      end else begin
        logic [65:0] expected;
        int          index;
        expected = sent.pop_front();
        index = sent_index.pop_front();
        if (index == BLOCK_ENTRIES - 1) expected[65:34] = core_rx_data[63:32];
        if ({core_rx_data, core_rx_tag} != expected) begin
          if (errors < 10) begin
            $display("FAIL: entry %0d (E%0d) is %h/%b, expected %h/%b", received, index,
                     core_rx_data, core_rx_tag, expected[65:2], expected[1:0]);
          end
          errors++;
        end
        received++;
      end
    end
  end

  task automatic wait_state(logic [2:0] code, int limit, string label);
    int waited;
    waited = 0;
    while (core_sts_state != code && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (core_sts_state != code) begin
      $display("FAIL: %s: state %b not reached in %0d cycles, at %b", label, code, limit, core_sts_state);
      errors++;
    end
  endtask

  // Train to DATA and start the stream
  task automatic train(string label);
    wait_state(LANE_TS2, 40000, label);
    wait (core_sts_train_done);
    core_ctl_data_go <= 1'b1;
    wait_state(LANE_DATA, 10, label);
    core_ctl_data_go <= 1'b0;
    sent.delete();
    sent_index.delete();
    credits = 0;
    sequence_number = 0;
    received = 0;
    sending = 1'b1;
    checking = 1'b1;
    $display("%s: lane in DATA at core edge %0d", label, core_edge());
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_skip_ends(int count, string label);
    int waited;
    waited = 0;
    while (skip_ends_seen < count && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (skip_ends_seen < count) begin
      $display("FAIL: %s: %0d SKIP_ENDs seen on the line, %0d expected", label, skip_ends_seen, count);
      errors++;
    end
  endtask

  // Starve the FIFO in spells of growing length until an odd number of underruns has been
  // sent, which leaves the transmit side's event level changed
  task automatic starve_to_odd_underruns();
    int length;
    length = 24;
    for (int spell = 1; spell <= 10; spell++) begin
      starving = 1'b1;
      wait_cycles(length);
      starving = 1'b0;
      wait_cycles(300);
      $display("Starve spell %0d of %0d cycles: %0d underruns so far", spell, length, idle_entries / 2);
      if ((idle_entries / 2) % 2 == 1) return;
      length += 5;
    end
    $display("FAIL: no odd count of underruns after ten starve spells");
    errors++;
  endtask

  // Compare the pulses with the events sent
  task automatic check_events(string label);
    int underruns;
    underruns = idle_entries / 2;
    if (idle_entries % 2 != 0) begin
      $display("FAIL: %s: %0d idle entries received, not whole pairs", label, idle_entries);
      errors++;
    end
    if (pulses[SEED] != seeds_corrupted) begin
      $display("FAIL: %s: %0d core_sts_seed_mismatch pulses for %0d corrupted seeds", label,
               pulses[SEED], seeds_corrupted);
      errors++;
    end
    if (pulses[UNDERRUN] != underruns) begin
      $display("FAIL: %s: %0d core_sts_tx_underrun pulses for %0d underruns", label,
               pulses[UNDERRUN], underruns);
      errors++;
    end
    $display("%s: %0d seed mismatch pulses for %0d corrupted seeds, %0d underrun pulses for %0d underruns",
             label, pulses[SEED], seeds_corrupted, pulses[UNDERRUN], underruns);
  endtask

  // Reset one domain, or ask for a retrain, while traffic runs. The stream is kept up until
  // the lane leaves DATA, so that the FIFO never runs dry on the way out.
  task automatic disturb(string test, int reset_cycles);
    disturbance = test == "retrain" ? "retrain request" : test;
    disturbance_edge = core_edge();
    disturbed = 1'b1;
    checking = 1'b0;
    case (test)
      "core reset":      core_rst_n <= 1'b0;
      "receive reset":   rx_rst_n <= 1'b0;
      "transmit reset":  tx_rst_n <= 1'b0;
      default: begin
        core_ctl_retrain <= 1'b1;
        @(posedge core_clk);
        core_ctl_retrain <= 1'b0;
      end
    endcase
    if (test == "retrain") begin
      $display("%s at core edge %0d", disturbance, disturbance_edge);
    end else begin
      $display("%s at core edge %0d, held for %0d tx_clk cycles", disturbance, disturbance_edge,
               reset_cycles);
    end
    fork
      begin
        repeat (reset_cycles) @(posedge tx_clk);
        core_rst_n <= 1'b1;
        rx_rst_n <= 1'b1;
        tx_rst_n <= 1'b1;
      end
      begin
        while (core_sts_state == LANE_DATA) @(posedge core_clk);
        sending = 1'b0;
      end
    join
    sending = 1'b0;
  endtask

  // The first SKIP_END in the data state sets the descrambler's seed, so corrupt none
  // before the descrambler is framed
  task automatic wait_framed(string label);
    int waited;
    waited = 0;
    while (!dut.u_descrambler.framed && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!dut.u_descrambler.framed) begin
      $display("FAIL: %s: descrambler not framed in %0d cycles", label, waited);
      errors++;
    end
  endtask

  // Aim an overflow from the edge at which the stalled elastic buffer has three entries
  // left, because its fill at the stall varies
  task automatic wait_nearly_full(string label, output longint trigger);
    int waited;
    int stored;
    waited = 0;
    do begin
      @(negedge tx_clk);
      stored = int'(fifo_pointer_pkg::occupancy(
          fifo_pointer_pkg::pointer_t'(dut.u_rx_buffer.write_count),
          fifo_pointer_pkg::pointer_t'(dut.u_rx_buffer.read_count_rx), FIFO_DEPTH));
      waited++;
    end while (stored < FIFO_DEPTH - 3 && waited < 5000);
    trigger = lane_edge;
    if (stored < FIFO_DEPTH - 3) begin
      $display("FAIL: %s: elastic buffer not filled in %0d lane cycles", label, waited);
      errors++;
    end
  endtask

  // Aim an underrun from the first one of a starved spell. The dry FIFO then underruns at
  // every read, one Gen 3 pair each UNDERRUN_PERIOD lane edges.
  localparam int UNDERRUN_PERIOD = 4;

  task automatic wait_first_underrun(string label, output longint trigger);
    int count;
    int waited;
    count = lane_events[UNDERRUN];
    waited = 0;
    while (lane_events[UNDERRUN] == count && waited < 5000) begin
      @(negedge tx_clk);
      waited++;
    end
    trigger = lane_event_log[$].at_edge;
    if (lane_events[UNDERRUN] == count) begin
      $display("FAIL: %s: no underrun in %0d lane cycles", label, waited);
      errors++;
    end
  endtask

  // Make one event of a kind in the data state. The latency is from the bench's action to
  // the event, in lane edges.
  task automatic make_event(int kind, string label, output longint latency);
    int     events_at_start;
    int     first;
    int     waited;
    longint trigger;
    events_at_start = lane_events[kind];
    first = lane_event_log.size();
    if (kind == SEED) wait_framed(label);
    @(posedge core_clk);
    trigger = lane_edge;
    case (kind)
      SEED:     skip_end_to_corrupt = skip_ends_seen + 1;
      OVERFLOW: begin
        checking = 1'b0;
        core_rx_ready <= 1'b0;
        wait_nearly_full(label, trigger);
      end
      default: starving = 1'b1;
    endcase
    waited = 0;
    while (lane_events[kind] == events_at_start && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    core_rx_ready <= 1'b1;
    starving = 1'b0;
    if (lane_events[kind] == events_at_start) begin
      $display("FAIL: %s: no %s made in %0d cycles", label, event_names[kind], waited);
      errors++;
      latency = 0;
      return;
    end
    if (kind == SEED) trigger = corrupt_edge;
    while (lane_event_log[first].kind != kind) first++;
    latency = lane_event_log[first].at_edge - trigger;
  endtask

  // Set every toggle, so that a clear of each one shows at the core side. Underruns come in
  // runs, so they are made in starved spells of growing length until their count is odd. An
  // odd count also leaves a seed disagreement at a later SKIP_END, so each round ends after
  // two more SKIP_ENDs and the toggles are read again.
  task automatic set_toggles(string label);
    int         order[3] = '{UNDERRUN, OVERFLOW, SEED};
    longint     latency;
    logic [2:0] now;
    int         length;
    for (int round = 0; round < 4 && toggles() != 3'b111; round++) begin
      foreach (order[index]) begin
        int kind;
        kind = order[index];
        length = 24;
        now = toggles();
        for (int attempt = 0; attempt < 10 && now[kind] != 1'b1; attempt++) begin
          if (kind == UNDERRUN) begin
            starving = 1'b1;
            wait_cycles(length);
            starving = 1'b0;
            length += 5;
          end else begin
            make_event(kind, label, latency);
          end
          wait_cycles(300);
          now = toggles();
        end
      end
      wait_skip_ends(skip_ends_seen + 2, label);
    end
    if (toggles() != 3'b111) begin
      $display("FAIL: %s: toggles %b, not all set", label, toggles());
      errors++;
    end
  endtask

  // Drive a lane reset low a given time after a lane edge, so that its synchronizer first
  // samples it at the next edge
  task automatic begin_lane_reset(int kind, longint reset_edge, int delay_ps);
    longint to_core_edge;
    @(negedge tx_clk);
    while (lane_edge < reset_edge - 2) @(negedge tx_clk);
    if (lane_edge != reset_edge - 2) begin
      $display("FAIL: lane reset due at lane edge %0d, already at %0d", reset_edge, lane_edge);
      errors++;
    end
    @(posedge tx_clk);
    if (delay_ps == 0) begin
      to_core_edge = core_period_ps - ($time - core_period_ps / 2) % core_period_ps;
      #(to_core_edge > 100 ? to_core_edge - 50 : to_core_edge / 2);
    end else begin
      // Step a quarter core period back from a core edge, where 1200 ps lands when the core
      // period divides the lane period (800 ps against 1600 ps)
      if ((longint'($time) + delay_ps - core_period_ps / 2) % core_period_ps == 0) begin
        delay_ps -= core_period_ps / 4;
      end
      #(delay_ps);
    end
    if (kind == UNDERRUN) begin
      tx_rst_n = 1'b0;
    end else begin
      rx_rst_n = 1'b0;
    end
  endtask

  // Pulses and events since a snapshot, per kind
  int pulses_before[3];
  int events_before[3];

  task automatic take_snapshot();
    pulses_before = pulses;
    events_before = lane_events;
  endtask

  // Stop the lane clock after a number of its edges have sampled the core reset, and start
  // it again after the reset ends. Stopped while the reset crosses the synchronizer (one or
  // two edges), the late clear may raise one false event of each kind. Stopped for the
  // whole reset, or after the clear, it raises none.
  task automatic clock_stop_step(int stop_edges, int reset_cycles);
    logic [2:0] toggles_before;
    logic [2:0] toggles_at_stop;
    logic [2:0] expected;
    longint     latency;
    string      label;
    int         allowed;
    label = $sformatf("clock stopped after %0d edges", stop_edges);
    allowed = stop_edges == 1 || stop_edges == 2;

    // Set the toggles in the data state
    set_toggles(label);
    wait_cycles(300);
    toggles_before = toggles();
    take_snapshot();

    // Core reset, with the lane clock stopped inside it
    disturbance = $sformatf("core reset (%s)", label);
    disturbance_edge = core_edge();
    disturbed = 1'b1;
    checking = 1'b0;
    sending = 1'b0;
    @(negedge tx_clk);
    core_rst_n = 1'b0;
    repeat (stop_edges) @(negedge tx_clk);
    lane_clock_run = 1'b0;
    toggles_at_stop = toggles();
    $display("%s: core reset at core edge %0d, toggles %b, lane clock stopped at %0t ps",
             label, disturbance_edge, toggles_before, $time);
    #(reset_cycles * lane_period_ps);
    core_rst_n = 1'b1;
    #(8 * lane_period_ps);
    @(negedge lane_clock);
    lane_clock_run = 1'b1;
    $display("%s: reset ended, lane clock restarted at %0t ps", label, $time);
    wait_cycles(300);

    // Check that the case was made: the toggles are cleared late, during the reset, or never
    expected = stop_edges <= 2 ? toggles_before : 3'b000;
    if (toggles_at_stop != expected) begin
      $display("FAIL: %s: toggles %b when the clock stopped, %b expected", label,
               toggles_at_stop, expected);
      errors++;
    end
    expected = stop_edges == 0 ? toggles_before : 3'b000;
    if (toggles() != expected) begin
      $display("FAIL: %s: toggles %b after the restart, %b expected", label, toggles(), expected);
      errors++;
    end

    // Every later event is reported once
    train("retraining");
    for (int kind = 0; kind < 3; kind++) begin
      make_event(kind, label, latency);
      wait_cycles(100);
    end
    wait_cycles(300);
    disturbed = 1'b0;

    for (int kind = 0; kind < 3; kind++) begin
      int made;
      int reported;
      made = lane_events[kind] - events_before[kind];
      reported = pulses[kind] - pulses_before[kind];
      $display("%s: %0d %s events made, %0d reported, at most %0d false allowed", label, made,
               event_names[kind], reported, allowed);
      if (reported < made) begin
        $display("FAIL: %s: %0d %s events not reported", label, made - reported,
                 event_names[kind]);
        errors++;
      end
      if (reported > made + allowed) begin
        $display("FAIL: %s: %0d false %s events, %0d allowed", label, reported - made,
                 event_names[kind], allowed);
        errors++;
      end
    end
  endtask

  // Make an event of a kind and begin the lane reset of its side so that the event falls
  // a given number of lane edges after the reset is first sampled. Offsets 0 to 2 are the
  // edges at which the reset is still crossing its synchronizer, and an event there may or
  // may not be reported. Every other event is reported once, none twice, and no false one
  // follows. The offset of the event nearest a target is returned, or NO_EVENT.
  localparam int NO_EVENT = 99;

  bit [3:0] offsets_reached[3];

  function automatic int distance(int from, int to);
    return from > to ? from - to : to - from;
  endfunction

  function automatic string reset_point(int delay_ps);
    if (delay_ps == 0) return "just before a core edge";
    return $sformatf("%0d ps after a lane edge", delay_ps);
  endfunction

  task automatic reset_edge_step(int kind, int aim, int target, longint latency, int delay_ps,
                                 int reset_cycles, output int nearest);
    string  label;
    string  side;
    longint trigger;
    longint reset_edge;
    longint fresh_latency;
    int     first;
    int     seeds_before;
    int     waited;
    int     in_window;
    int     made;
    int     reported;
    string  offsets;
    side = "receive";
    if (kind == UNDERRUN) side = "transmit";
    label = $sformatf("%s, %s reset %s, aimed at offset %0d", event_names[kind], side,
                      reset_point(delay_ps), aim);
    take_snapshot();
    first = lane_event_log.size();

    // Start the event, and aim the reset at it
    if (kind == SEED) wait_framed(label);
    seeds_before = seeds_corrupted;
    @(posedge core_clk);
    trigger = lane_edge;
    case (kind)
      SEED: begin
        skip_end_to_corrupt = skip_ends_seen + 1;
        waited = 0;
        while (seeds_corrupted == seeds_before && waited < 5000) begin
          @(posedge core_clk);
          waited++;
        end
        if (seeds_corrupted == seeds_before) begin
          $display("FAIL: %s: no SKIP_END on the line in %0d cycles", label, waited);
          errors++;
        end
        trigger = corrupt_edge;
      end
      OVERFLOW: begin
        checking = 1'b0;
        core_rx_ready <= 1'b0;
        wait_nearly_full(label, trigger);
      end
      default: begin
        starving = 1'b1;
        wait_first_underrun(label, trigger);
      end
    endcase
    reset_edge = trigger + latency - aim;
    disturbance = {side, " reset"};
    disturbance_edge = core_edge();
    disturbed = 1'b1;
    begin_lane_reset(kind, reset_edge, delay_ps);
    fork
      begin
        repeat (reset_cycles) @(negedge tx_clk);
        rx_rst_n = 1'b1;
        tx_rst_n = 1'b1;
      end
      begin
        while (core_sts_state == LANE_DATA) @(posedge core_clk);
        sending = 1'b0;
        checking = 1'b0;
      end
    join
    core_rx_ready <= 1'b1;
    starving = 1'b0;

    // Place each event against the reset
    in_window = 0;
    nearest = NO_EVENT;
    offsets = "";
    for (int index = first; index < lane_event_log.size(); index++) begin
      int position;
      if (lane_event_log[index].kind != kind) continue;
      position = int'(lane_event_log[index].at_edge - reset_edge);
      offsets = {offsets, $sformatf(" %0d", position)};
      if (position >= -1 && position <= 2) offsets_reached[kind][position + 1] = 1'b1;
      if (position <= 2 &&
          (nearest == NO_EVENT || distance(position, target) < distance(nearest, target))) begin
        nearest = position;
      end
      if (position >= 0 && position <= 2) begin
        in_window++;
      end else if (position > 2) begin
        $display("FAIL: %s: event %0d edges into the reset", label, position);
        errors++;
      end
    end
    if (offsets == "") offsets = " none";
    $display("%s: reset sampled at lane edge %0d, events at offsets%s", label, reset_edge,
             offsets);

    // A fresh event after retraining is reported
    train("retraining");
    make_event(kind, label, fresh_latency);
    wait_cycles(300);
    disturbed = 1'b0;

    for (int other = 0; other < 3; other++) begin
      made = lane_events[other] - events_before[other];
      reported = pulses[other] - pulses_before[other];
      if (reported > made) begin
        $display("FAIL: %s: %0d %s reported for %0d made", label, reported,
                 event_names[other], made);
        errors++;
      end
      if (other == kind) begin
        $display("%s: %0d made, %0d in the window, %0d reported", label, made, in_window,
                 reported);
        if (reported < made - in_window) begin
          $display("FAIL: %s: %0d events outside the window not reported", label,
                   made - in_window - reported);
          errors++;
        end
      end
    end
  endtask

  // Aim the reset until an event falls at a target offset. The latency from the trigger
  // varies by an edge or two, so each miss corrects the aim by what it missed by.
  task automatic aim_reset_edge(int kind, int target, longint latency, int delay_ps,
                                int reset_cycles, inout int correction, output bit reached);
    int nearest;
    reached = 1'b0;
    for (int attempt = 0; attempt < 4 && !reached; attempt++) begin
      reset_edge_step(kind, target + correction, target, latency, delay_ps, reset_cycles,
                      nearest);
      if (nearest == target) begin
        reached = 1'b1;
      end else if (nearest == NO_EVENT) begin
        correction--;
      end else begin
        correction += target - nearest;
      end
    end
  endtask

  // Bring each event from three edges before the reset to the last edge of the window, with
  // the reset driven in mid-cycle. Then repeat the edge before the reset with the reset
  // driven just before a core edge and late in the cycle, because the core side samples the
  // reset and the toggle at its own phase.
  task automatic reset_edge_test(bit [2:0] kinds, int reset_cycles);
    longint latency;
    int     correction;
    bit     reached;
    for (int kind = 0; kind < 3; kind++) begin
      if (!kinds[kind]) continue;
      make_event(kind, "latency", latency);
      wait_cycles(300);
      if (kind == UNDERRUN) latency = 2 * UNDERRUN_PERIOD;
      $display("%s: aimed %0d lane edges after the bench's trigger", event_names[kind], latency);
      offsets_reached[kind] = '0;
      correction = 0;
      for (int target = -3; target <= 2; target++) begin
        aim_reset_edge(kind, target, latency, lane_period_ps / 2, reset_cycles, correction,
                       reached);
      end
      foreach (RESET_DELAYS_PS[index]) begin
        aim_reset_edge(kind, -1, latency, RESET_DELAYS_PS[index], reset_cycles, correction,
                       reached);
        if (!reached) begin
          $display("FAIL: %s: offset -1 not reached with the reset %s", event_names[kind],
                   reset_point(RESET_DELAYS_PS[index]));
          errors++;
        end
      end
      $display("%s: offsets 2 to -1 reached: %b", event_names[kind], offsets_reached[kind]);
      if (offsets_reached[kind] != 4'b1111) begin
        $display("FAIL: %s: the sweep missed an offset from -1 to 2", event_names[kind]);
        errors++;
      end
    end
  endtask

  // Log the core edge of every overflow pulse, in a reset or not
  longint overflow_pulse_edges[$];

  always @(posedge core_clk) begin
    if (core_sts_rx_overflow === 1'b1) overflow_pulse_edges.push_back(core_edge());
  end

  function automatic int pulses_after(longint edge_number);
    int count;
    count = 0;
    foreach (overflow_pulse_edges[index]) begin
      if (overflow_pulse_edges[index] > edge_number) count++;
    end
    return count;
  endfunction

  // Log each overflow by lane edge and time, for placing it against the end of the data state
  typedef struct {
    longint at_edge;
    longint at_ps;
  } overflow_t;

  overflow_t overflow_log[$];

  always @(negedge tx_clk) begin
    if (dut.u_rx_buffer.overflow && dut.rx_core_reset_n) begin
      overflow_log.push_back('{lane_edge + 1, longint'($time) + lane_period_ps / 2});
    end
  end

  // Log the core edges at which the pulse register samples a change of the synchronized toggle
  longint overflow_change_edges[$];

  always @(negedge core_clk) begin
    if (dut.u_rx_buffer.overflow_core !== dut.u_rx_buffer.overflow_core_last) begin
      overflow_change_edges.push_back(core_edge() + 1);
    end
  end

  // Mark the end of each data state: the core edge that ends it, and the lane edge at which
  // the write side's synchronizer first samples it low
  longint data_state_end_edge;
  longint data_state_end_ps;
  longint data_state_lane_edge;
  bit     data_state_was;
  bit     data_state_meta_was;

  always @(negedge core_clk) begin
    if (data_state_was && !dut.data_state) begin
      data_state_end_edge = core_edge();
      data_state_end_ps = longint'($time) - core_period_ps / 2;
    end
    data_state_was = dut.data_state;
  end

  always @(negedge tx_clk) begin
    if (data_state_meta_was && !dut.u_rx_buffer.u_data_state_sync.meta) begin
      data_state_lane_edge = lane_edge;
    end
    data_state_meta_was = dut.u_rx_buffer.u_data_state_sync.meta;
  end

  // Follow the read count of the data state, which the read side clears when it leaves, so
  // that a full buffer seen against the cleared pointer can be told from a real one
  int shadow_read_count;
  bit read_side_running;

  always @(negedge core_clk) begin
    if (read_side_running) shadow_read_count = int'(dut.u_rx_buffer.read_count);
    read_side_running = dut.u_rx_buffer.core_rst_n && dut.data_state;
  end

  int false_overflows;

  always @(negedge tx_clk) begin
    int stored;
    stored = int'(fifo_pointer_pkg::occupancy(
        fifo_pointer_pkg::pointer_t'(dut.u_rx_buffer.write_count),
        fifo_pointer_pkg::pointer_t'(shadow_read_count), FIFO_DEPTH));
    if (dut.u_rx_buffer.overflow && dut.rx_core_reset_n && !dut.data_state && stored != FIFO_DEPTH) begin
      false_overflows++;
      $display("False full buffer at lane edge %0d: write count %0d, read count %0d before the clear",
               lane_edge + 1, dut.u_rx_buffer.write_count, shadow_read_count);
    end
  end

  // The core side takes no entry outside the data state
  bit valid_watch;

  always @(posedge core_clk) begin
    if (valid_watch && core_rx_valid === 1'b1 && core_sts_state != LANE_DATA) begin
      $display("FAIL: core_rx_valid high at core edge %0d in state %b", core_edge(), core_sts_state);
      errors++;
    end
  end

  // Hold the levels that end the data state on the lane side (the data state, receive enable
  // and framing enable) for extra lane cycles after their synchronizers drop them. A level path
  // of one lane period and a synchronizer that resolves a cycle late let the cleared read
  // pointer arrive first by that much, with entries still coming in. Each force changes just
  // after a rising edge, so that the monitors at the falling edge see what the next rising
  // edge takes.
  task automatic delay_data_state_fall(int cycles);
    @(negedge dut.u_rx_buffer.data_state_rx);
    #1;
    force dut.u_rx_buffer.data_state_rx = 1'b1;
    force dut.receive_enable_rx = 1'b1;
    force dut.framing_enable_rx = 1'b1;
    repeat (cycles) @(posedge tx_clk);
    #1;
    force dut.u_rx_buffer.data_state_rx = 1'b0;
    force dut.receive_enable_rx = 1'b0;
    force dut.framing_enable_rx = 1'b0;
    @(negedge tx_clk);
    release dut.u_rx_buffer.data_state_rx;
    release dut.receive_enable_rx;
    release dut.framing_enable_rx;
  endtask

  // Hold back every change of the core side's overflow synchronizer by one core cycle, as a
  // first stage that resolves to the old value would. It is forced to the old value for one
  // cycle and to the new one for the next, so that the release finds the flop in step. The
  // forces change just after a rising edge, away from the monitors at the falling edge.
  bit   overflow_sync_late;
  logic overflow_sync_value;

  initial begin
    overflow_sync_late = $test$plusargs("overflow_sync_late");
    if (overflow_sync_late) begin
      @(posedge core_clk);
      #1;
      overflow_sync_value = dut.u_rx_buffer.overflow_core;
      forever begin
        @(posedge core_clk);
        #1;
        if (dut.u_rx_buffer.overflow_core !== overflow_sync_value) begin
          if (overflow_sync_value) force dut.u_rx_buffer.overflow_core = 1'b1;
          else force dut.u_rx_buffer.overflow_core = 1'b0;
          @(posedge core_clk);
          #1;
          overflow_sync_value = ~overflow_sync_value;
          if (overflow_sync_value) force dut.u_rx_buffer.overflow_core = 1'b1;
          else force dut.u_rx_buffer.overflow_core = 1'b0;
          @(posedge core_clk);
          #1;
          release dut.u_rx_buffer.overflow_core;
        end
      end
    end
  end

  // Stall the top until the elastic buffer overflows, and leave it stalled
  task automatic fill_to_overflow(string label);
    int events_at_start;
    int waited;
    events_at_start = lane_events[OVERFLOW];
    checking = 1'b0;
    core_rx_ready <= 1'b0;
    waited = 0;
    while (lane_events[OVERFLOW] == events_at_start && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (lane_events[OVERFLOW] == events_at_start) begin
      $display("FAIL: %s: no overflow in %0d cycles of stall", label, waited);
      errors++;
    end
  endtask

  // Leave the stall and let the lane leave DATA
  task automatic wait_left_data();
    while (core_sts_state == LANE_DATA) @(posedge core_clk);
    sending = 1'b0;
    checking = 1'b0;
  endtask

  // After retraining, entries must arrive again, each in order
  task automatic check_traffic(string label);
    int waited;
    int errors_before;
    errors_before = errors;
    waited = 0;
    while (received < 4 * BLOCK_ENTRIES && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    if (received < 4 * BLOCK_ENTRIES) begin
      $display("FAIL: %s: %0d entries received after retraining", label, received);
      errors++;
    end else begin
      $display("%s: %0d entries received after retraining, %0d of them wrong", label, received,
               errors - errors_before);
    end
  endtask

  // Compare the overflows made and reported since the snapshot. False ones must not be
  // reported, and every other one must be reported once.
  task automatic check_overflows(string label, int false_before, int expected_made);
    int made;
    int false_made;
    int reported;
    made = lane_events[OVERFLOW] - events_before[OVERFLOW];
    false_made = false_overflows - false_before;
    reported = pulses[OVERFLOW] - pulses_before[OVERFLOW];
    $display("%s: %0d overflows made, %0d of them false, %0d reported", label, made, false_made,
             reported);
    if (expected_made >= 0 && made - false_made != expected_made) begin
      $display("FAIL: %s: %0d real overflows made, %0d expected", label, made - false_made,
               expected_made);
      errors++;
    end
    if (reported != made - false_made) begin
      $display("FAIL: %s: %0d overflows reported for %0d real ones", label, reported,
               made - false_made);
      errors++;
    end
  endtask

  // Check the overflow pulse in the first cycle after a reset ends at the core side
  task automatic check_first_cycle(string label, string reset_name);
    @(posedge core_clk);
    $display("%s: first cycle after %s: core_sts_rx_overflow %b", label, reset_name,
             core_sts_rx_overflow);
    if (core_sts_rx_overflow !== 1'b0) begin
      $display("FAIL: %s: overflow pulse in the first cycle after %s", label, reset_name);
      errors++;
    end
  endtask

  // Receive reset in mid-traffic, with the elastic buffer full after its overflows. Nothing
  // is reported after the reset begins, and traffic and events come back after retraining.
  task automatic overflow_receive_reset_round(int overflows, int delay_ps, int reset_cycles);
    string  label;
    int     false_before;
    longint reset_core_edge;
    longint latency;
    label = $sformatf("receive reset %s, full buffer after %0d overflows", reset_point(delay_ps),
                      overflows);
    take_snapshot();
    false_before = false_overflows;

    // Overflow, then keep the buffer full
    for (int index = 1; index <= overflows; index++) begin
      fill_to_overflow(label);
      if (index < overflows) begin
        core_rx_ready <= 1'b1;
        wait_cycles(300);
      end
    end
    wait_cycles(300);
    $display("%s: toggle %b, %0d reported before the reset", label,
             dut.u_rx_buffer.overflow_toggle, pulses[OVERFLOW] - pulses_before[OVERFLOW]);

    // Reset the receive side while the buffer is full and the stream runs
    disturbance = "receive reset";
    disturbance_edge = core_edge();
    disturbed = 1'b1;
    begin_lane_reset(OVERFLOW, lane_edge + 3, delay_ps);
    reset_core_edge = core_edge();
    fork
      begin
        repeat (reset_cycles) @(negedge tx_clk);
        rx_rst_n = 1'b1;
        wait (dut.rx_reset_core_n === 1'b1);
        check_first_cycle(label, "the receive reset");
      end
      wait_left_data();
    join
    if (pulses_after(reset_core_edge) != 0) begin
      $display("FAIL: %s: %0d overflow pulses after the reset began", label,
               pulses_after(reset_core_edge));
      errors++;
    end
    core_rx_ready <= 1'b1;

    // Traffic comes back, and a fresh overflow is reported once
    train("retraining");
    if (pulses_after(reset_core_edge) != 0) begin
      $display("FAIL: %s: overflow pulse between the reset and the data state", label);
      errors++;
    end
    check_traffic(label);
    make_event(OVERFLOW, label, latency);
    wait_cycles(300);
    disturbed = 1'b0;
    check_overflows(label, false_before, overflows + 1);
  endtask

  task automatic overflow_receive_reset_test(int reset_cycles);
    valid_watch = 1'b1;
    overflow_receive_reset_round(1, lane_period_ps / 2, reset_cycles);
    overflow_receive_reset_round(2, 0, reset_cycles);
  endtask

  // Core reset and receive reset in one step, with the toggle set and the buffer full. The
  // clear of the toggle must not be reported, and the pulse and status stay low throughout.
  task automatic overflow_core_reset_round(int delay_ps, int reset_cycles);
    string  label;
    int     false_before;
    longint reset_core_edge;
    longint latency;
    label = $sformatf("core and receive reset %s, full buffer, toggle set", reset_point(delay_ps));
    take_snapshot();
    false_before = false_overflows;

    // Overflow until the toggle is set, then keep the buffer full
    for (int attempt = 0; attempt < 2; attempt++) begin
      fill_to_overflow(label);
      wait_cycles(10);
      if (dut.u_rx_buffer.overflow_toggle === 1'b1) break;
      core_rx_ready <= 1'b1;
      wait_cycles(300);
    end
    wait_cycles(300);
    if (dut.u_rx_buffer.overflow_toggle !== 1'b1) begin
      $display("FAIL: %s: toggle not set", label);
      errors++;
    end
    check_overflows({label, ", before the reset"}, false_before, -1);
    take_snapshot();

    // Both resets in the same time step, held with the lane clock running
    disturbance = "core and receive reset";
    disturbance_edge = core_edge();
    disturbed = 1'b1;
    begin_lane_reset(OVERFLOW, lane_edge + 3, delay_ps);
    core_rst_n = 1'b0;
    reset_core_edge = core_edge();
    sending = 1'b0;
    checking = 1'b0;
    repeat (reset_cycles) @(negedge tx_clk);
    $display("%s: at the release: toggle %b, pulse %b, core_sts_rx_overflow %b, state %b", label,
             dut.u_rx_buffer.overflow_toggle, dut.rx_overflow, core_sts_rx_overflow,
             core_sts_state);
    if (dut.u_rx_buffer.overflow_toggle !== 1'b0 || dut.rx_overflow !== 1'b0 ||
        core_sts_rx_overflow !== 1'b0 || core_sts_state !== LANE_IDLE) begin
      $display("FAIL: %s: toggle, pulse, status or state not cleared by the reset", label);
      errors++;
    end
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    check_first_cycle(label, "the core reset pin");
    wait (dut.core_reset_n === 1'b1);
    check_first_cycle(label, "the synchronized core reset");
    core_rx_ready <= 1'b1;

    // Nothing is reported for the clear, and traffic and events come back
    train("training after the core reset");
    if (pulses_after(reset_core_edge) != 0) begin
      $display("FAIL: %s: %0d overflow pulses between the reset and the data state", label,
               pulses_after(reset_core_edge));
      errors++;
    end
    check_traffic(label);
    make_event(OVERFLOW, label, latency);
    wait_cycles(300);
    disturbed = 1'b0;
    check_overflows(label, false_before, 1);
  endtask

  // Core and receive reset in one step, aimed at an overflow whose pulse is on its way. It
  // may be reported before the core reset takes hold at the core side, and never after.
  task automatic overflow_core_reset_edge(int aim, longint latency, int delay_ps, int reset_cycles);
    string  label;
    longint trigger;
    longint reset_edge;
    longint hold_edge;
    longint fresh_latency;
    int     first;
    int     made;
    int     reported;
    string  offsets;
    label = $sformatf("core and receive reset %s, aimed at offset %0d", reset_point(delay_ps), aim);
    take_snapshot();
    first = overflow_log.size();
    @(posedge core_clk);
    checking = 1'b0;
    core_rx_ready <= 1'b0;
    wait_nearly_full(label, trigger);
    reset_edge = trigger + latency - aim;
    disturbance = "core and receive reset";
    disturbance_edge = core_edge();
    disturbed = 1'b1;
    begin_lane_reset(OVERFLOW, reset_edge, delay_ps);
    core_rst_n = 1'b0;
    sending = 1'b0;
    while (dut.core_reset_n !== 1'b0) @(negedge core_clk);
    hold_edge = core_edge() + 1;
    repeat (reset_cycles) @(negedge tx_clk);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    core_rx_ready <= 1'b1;
    wait (dut.core_reset_n === 1'b1);
    check_first_cycle(label, "the synchronized core reset");

    offsets = "";
    for (int index = first; index < overflow_log.size(); index++) begin
      offsets = {offsets, $sformatf(" %0d", overflow_log[index].at_edge - reset_edge)};
    end
    if (offsets == "") offsets = " none";
    made = lane_events[OVERFLOW] - events_before[OVERFLOW];
    reported = pulses_after(disturbance_edge);
    $display("%s: reset sampled at lane edge %0d, overflows at offsets%s, %0d reported", label,
             reset_edge, offsets, reported);
    if (pulses_after(hold_edge) != 0) begin
      $display("FAIL: %s: overflow pulse after the core reset took hold at core edge %0d", label,
               hold_edge);
      errors++;
    end
    if (reported > made) begin
      $display("FAIL: %s: %0d pulses for %0d overflows", label, reported, made);
      errors++;
    end

    // A fresh overflow after training is reported once
    train("training after the core reset");
    take_snapshot();
    make_event(OVERFLOW, label, fresh_latency);
    wait_cycles(300);
    disturbed = 1'b0;
    check_overflows({label, ", after training"}, false_overflows, 1);
  endtask

  task automatic overflow_core_reset_test(int reset_cycles);
    longint latency;
    valid_watch = 1'b1;
    overflow_core_reset_round(lane_period_ps / 2, reset_cycles);
    overflow_core_reset_round(0, reset_cycles);
    make_event(OVERFLOW, "latency", latency);
    wait_cycles(300);
    $display("overflow: aimed %0d lane edges after the bench's trigger", latency);
    for (int aim = -1; aim <= 0; aim++) begin
      overflow_core_reset_edge(aim, latency, 0, reset_cycles);
      overflow_core_reset_edge(aim, latency, lane_period_ps / 2, reset_cycles);
    end
  endtask

  // Retrain with the elastic buffer full after an overflow: one pulse, no false one
  task automatic overflow_retrain_full(string label);
    int     false_before;
    longint request_edge;
    longint latency;
    take_snapshot();
    false_before = false_overflows;
    fill_to_overflow(label);
    wait_cycles(300);
    request_edge = core_edge();
    core_ctl_retrain <= 1'b1;
    @(posedge core_clk);
    core_ctl_retrain <= 1'b0;
    wait_left_data();
    wait_cycles(100);
    core_rx_ready <= 1'b1;
    train("retraining");
    if (pulses_after(request_edge) != 0) begin
      $display("FAIL: %s: %0d overflow pulses after the retrain request", label,
               pulses_after(request_edge));
      errors++;
    end
    check_traffic(label);
    make_event(OVERFLOW, label, latency);
    wait_cycles(300);
    check_overflows(label, false_before, 2);
  endtask

  // Watch the write side between the end of the core data state and its own exit. The read
  // pointer must not reach it cleared while it can still write, and an entry that arrives with
  // the write count a whole buffer ahead of zero is the case in which a cleared pointer would
  // show a full buffer.
  int early_clears;
  int exposed_entries;
  int last_write_count;

  always @(negedge tx_clk) begin
    if (dut.rx_core_reset_n && dut.u_rx_buffer.data_state_rx && !dut.data_state) begin
      if (dut.u_rx_buffer.read_count_rx == '0 && shadow_read_count != 0) begin
        early_clears++;
        $display("Cleared read pointer at the write side at lane edge %0d, write count %0d, before the write side left the data state",
                 lane_edge + 1, dut.u_rx_buffer.write_count);
      end
      if (dut.u_rx_buffer.desc_valid && int'(dut.u_rx_buffer.write_count) == FIFO_DEPTH) exposed_entries++;
    end
    if (dut.rx_core_reset_n && dut.u_rx_buffer.data_state_rx) last_write_count = int'(dut.u_rx_buffer.write_count);
  end

  // Leave the data state with the write count a whole buffer ahead of zero, and the data state
  // held at the write side for extra lane cycles. The write side must keep its read pointer
  // until it leaves, so it sees no full buffer that is not and flips no toggle.
  task automatic false_full_step(int target, int lag, output int write_seen, output bit made);
    string  label;
    int     false_before;
    int     clears_before;
    int     exposed_before;
    int     changes_before;
    int     waited;
    longint latency;
    label = $sformatf("retrain at write count %0d, data state held %0d lane cycles at the write side",
                      target, lag);
    take_snapshot();
    false_before = false_overflows;
    clears_before = early_clears;
    exposed_before = exposed_entries;
    changes_before = overflow_change_edges.size();
    wait_cycles(200);

    // Request the retrain when the write count reaches the target
    waited = 0;
    while (int'(dut.u_rx_buffer.write_count) != target && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    fork
      delay_data_state_fall(lag);
    join_none
    core_ctl_retrain <= 1'b1;
    @(posedge core_clk);
    core_ctl_retrain <= 1'b0;
    wait_left_data();
    wait_cycles(100);
    write_seen = last_write_count;
    made = exposed_entries > exposed_before;
    $display("%s: data state ended at core edge %0d, write side left at lane edge %0d with write count %0d, %0d entries arrived a buffer ahead of zero, %0d early clears, %0d false overflows",
             label, data_state_end_edge, data_state_lane_edge, write_seen, exposed_entries - exposed_before,
             early_clears - clears_before, false_overflows - false_before);
    for (int index = changes_before; index < overflow_change_edges.size(); index++) begin
      $display("%s: toggle change at the pulse register at core edge E+%0d, E ending the data state",
               label, overflow_change_edges[index] - data_state_end_edge);
    end
    if (early_clears != clears_before || false_overflows != false_before) begin
      $display("FAIL: %s: the write side saw a cleared read pointer while in the data state", label);
      errors++;
    end

    // No pulse, then traffic comes back
    train("retraining");
    check_traffic(label);
    check_overflows(label, false_before, 0);
  endtask

  // Entries arrive in pairs, so when a full count meets a gap in the window, aim one lower
  // so that the first entry of a pair fills the buffer and the second finds it full
  task automatic overflow_retrain_test(int lag);
    int write_seen;
    bit made;
    int target;
    int wanted;
    valid_watch = 1'b1;
    overflow_retrain_full("retrain with a full buffer after an overflow");
    core_rx_ready <= 1'b1;
    target = FIFO_DEPTH - 2;
    wanted = FIFO_DEPTH;
    made = 1'b0;
    for (int attempt = 0; attempt < 8 && !made; attempt++) begin
      false_full_step(target, lag, write_seen, made);
      if (!made) begin
        if (write_seen == wanted) wanted = wanted == FIFO_DEPTH ? FIFO_DEPTH + 1 : FIFO_DEPTH;
        target = (target + wanted - write_seen + 2 * FIFO_DEPTH) % (2 * FIFO_DEPTH);
      end
    end
    if (!made) begin
      $display("FAIL: no entry arrived a buffer ahead of zero after the data state in eight retrains");
      errors++;
    end
  endtask

  // Retrain aimed so that an overflow falls a number of lane edges from the lane edge at
  // which the write side first samples the end of the data state. Every overflow is reported
  // once: before the last core cycle of the data state, in it, and at the write side's last
  // edges after it.
  localparam int BEFORE_LAST_CYCLE = 0;
  localparam int IN_LAST_CYCLE     = 1;
  localparam int AFTER_END         = 2;

  string    timing_names[3] = '{"more than a core cycle before the end", "in the last core cycle",
                                "after the end"};
  bit [4:0] retrain_offsets_reached;
  int       timing_made[3];
  int       timing_reported[3];

  task automatic retrain_edge_step(int aim, int target, longint latency, int lead, int delay_cycles,
                                   output int nearest);
    string  label;
    longint trigger;
    longint overflow_edge;
    longint request_edge;
    longint fresh_latency;
    int     first;
    int     reported;
    int     false_before;
    label = $sformatf("overflow, retrain aimed at offset %0d, %0d cycles late", aim, delay_cycles);
    take_snapshot();
    false_before = false_overflows;
    first = overflow_log.size();
    @(posedge core_clk);
    checking = 1'b0;
    core_rx_ready <= 1'b0;
    wait_nearly_full(label, trigger);
    overflow_edge = trigger + latency;
    request_edge = overflow_edge - aim - lead;
    while (lane_edge < request_edge) @(posedge core_clk);
    wait_cycles(delay_cycles);
    disturbance = "retrain request";
    disturbance_edge = core_edge();
    disturbed = 1'b1;
    core_ctl_retrain <= 1'b1;
    @(posedge core_clk);
    core_ctl_retrain <= 1'b0;
    wait_left_data();
    wait_cycles(100);
    core_rx_ready <= 1'b1;
    reported = pulses[OVERFLOW] - pulses_before[OVERFLOW];

    // Place each overflow against the end of the data state
    nearest = NO_EVENT;
    for (int index = first; index < overflow_log.size(); index++) begin
      int     position;
      longint before_end;
      int     timing;
      string  verdict;
      position = int'(overflow_log[index].at_edge - data_state_lane_edge);
      before_end = data_state_end_ps - overflow_log[index].at_ps;
      timing = before_end > core_period_ps ? BEFORE_LAST_CYCLE : (before_end > 0 ? IN_LAST_CYCLE : AFTER_END);
      timing_made[timing]++;
      if (reported > 0) timing_reported[timing]++;
      if (position >= -3 && position <= 1) retrain_offsets_reached[position + 3] = 1'b1;
      if (nearest == NO_EVENT || distance(position, target) < distance(nearest, target)) begin
        nearest = position;
      end
      verdict = "lost";
      if (reported > 0) verdict = "reported";
      $display("%s: overflow at offset %0d, %0d ps before the data state ended at core edge %0d, %s: %s",
               label, position, before_end, data_state_end_edge, timing_names[timing], verdict);
      if (reported == 0) begin
        $display("FAIL: %s: overflow %s not reported", label, timing_names[timing]);
        errors++;
      end
    end
    if (reported != overflow_log.size() - first) begin
      $display("FAIL: %s: %0d pulses for %0d overflows", label, reported, overflow_log.size() - first);
      errors++;
    end

    // A fresh overflow after retraining is reported once
    train("retraining");
    take_snapshot();
    make_event(OVERFLOW, label, fresh_latency);
    wait_cycles(300);
    disturbed = 1'b0;
    check_overflows({label, ", after retraining"}, false_before, 1);
  endtask

  // Sweep each offset with the request on every core edge of two lane cycles, so that the
  // overflow also falls in the last core cycle of the data state
  task automatic overflow_retrain_edge_test();
    longint latency;
    int     correction;
    int     nearest;
    bit     reached;
    make_event(OVERFLOW, "latency", latency);
    wait_cycles(300);
    $display("overflow: aimed %0d lane edges after the bench's trigger", latency);
    retrain_offsets_reached = '0;
    timing_made = '{0, 0, 0};
    timing_reported = '{0, 0, 0};
    correction = 0;
    for (int target = -3; target <= 1; target++) begin
      for (int delay_cycles = 0; delay_cycles <= (2 * lane_period_ps - 1) / core_period_ps; delay_cycles++) begin
        reached = 1'b0;
        for (int attempt = 0; attempt < 4 && !reached; attempt++) begin
          retrain_edge_step(target + correction, target, latency, 2, delay_cycles, nearest);
          if (nearest == target) begin
            reached = 1'b1;
          end else if (nearest == NO_EVENT) begin
            correction--;
          end else begin
            correction += target - nearest;
          end
        end
      end
    end
    $display("overflow at a retrain: offsets 1 to -3 reached: %b", retrain_offsets_reached);
    for (int timing = 0; timing < 3; timing++) begin
      $display("overflow at a retrain, %s: %0d made, %0d reported", timing_names[timing],
               timing_made[timing], timing_reported[timing]);
      if (timing_made[timing] == 0) begin
        $display("FAIL: the retrain sweep made no overflow %s", timing_names[timing]);
        errors++;
      end
      if (timing_reported[timing] != timing_made[timing]) begin
        $display("FAIL: %0d overflows %s lost", timing_made[timing] - timing_reported[timing],
                 timing_names[timing]);
        errors++;
      end
    end
    if (retrain_offsets_reached[3:0] != 4'b1111) begin
      $display("FAIL: the retrain sweep missed an offset from -3 to 0");
      errors++;
    end
  endtask

  // Hold the data state late at the write side by a delay within its synchronizer's bound. The
  // bench runs its own two flops on the delayed level and forces the write side's copy just
  // after each rx_clk edge.
  int   data_state_delay_ps = 0;
  bit   data_state_late_on = 1'b0;
  logic data_state_late = 1'b0;
  logic data_state_late_meta = 1'b0;
  logic data_state_late_out = 1'b0;

  always @(dut.data_state) data_state_late <= #(data_state_delay_ps) dut.data_state;

  always @(posedge rx_clk) begin
    data_state_late_meta <= data_state_late;
    data_state_late_out <= data_state_late_meta;
  end

  initial begin
    wait (data_state_late_on);
    forever begin
      @(posedge rx_clk);
      #1;
      if (data_state_late_out) force dut.u_rx_buffer.data_state_rx = 1'b1;
      else force dut.u_rx_buffer.data_state_rx = 1'b0;
    end
  end

  // Count the write side's edges at which it still holds its data state and its count, and its
  // synchronized read pointer shows the read side's clear. Its own reset does not stop the
  // comparison in that edge, since the count clears only at the edge.
  int cleared_compares = 0;

  always @(negedge tx_clk) begin
    if (data_state_late_on && dut.u_rx_buffer.data_state_rx && dut.u_rx_buffer.write_count != '0 &&
        !dut.data_state &&
        dut.u_rx_buffer.read_count_rx == '0 && shadow_read_count != 0) begin
      if (cleared_compares < 5) begin
        $display("Write side at lane edge %0d compares write count %0d with the cleared read pointer",
                 lane_edge + 1, dut.u_rx_buffer.write_count);
      end
      cleared_compares++;
    end
  end

  // Train again without a report, and restart the stream
  task automatic train_quietly(string label);
    wait_state(LANE_TS2, 40000, label);
    wait (core_sts_train_done);
    core_ctl_data_go <= 1'b1;
    wait_state(LANE_DATA, 10, label);
    core_ctl_data_go <= 1'b0;
    sent.delete();
    sent_index.delete();
    credits = 0;
    sequence_number = 0;
    received = 0;
    sending = 1'b1;
    checking = 1'b1;
  endtask

  // Receive resets alone in mid-traffic, each aimed near the write count that a cleared read
  // pointer would show as a full buffer, at a random lane phase and data-state delay. The top
  // is always ready, so no overflow is real and none may be reported.
  task automatic receive_reset_late_test(int rounds, int reset_cycles);
    int write_events_before;
    valid_watch = 1'b1;
    data_state_late_on = 1'b1;
    write_events_before = lane_events[OVERFLOW];
    for (int round = 1; round <= rounds; round++) begin
      string label;
      int    target;
      int    phase_ps;
      int    waited;
      target = FIFO_DEPTH - 3 + $urandom_range(0, 4);
      phase_ps = $urandom_range(0, lane_period_ps - 1);
      data_state_delay_ps = $urandom_range(300, 1400);
      label = $sformatf("receive reset %0d", round);

      // Let the stream run through the buffer, then wait for the target write count
      waited = 0;
      while ((received < 2 * FIFO_DEPTH || int'(dut.u_rx_buffer.write_count) != target) &&
             waited < 20000) begin
        @(negedge tx_clk);
        waited++;
      end
      if (waited >= 20000) begin
        $display("FAIL: %s: write count %0d not reached, %0d entries received", label, target, received);
        errors++;
        break;
      end

      // Reset the receive side alone for reset_cycles rx_clk cycles
      #(phase_ps);
      disturbance = "receive reset";
      disturbance_edge = core_edge();
      disturbed = 1'b1;
      checking = 1'b0;
      rx_rst_n = 1'b0;
      repeat (reset_cycles) @(posedge rx_clk);
      rx_rst_n = 1'b1;
      while (core_sts_state == LANE_DATA) @(posedge core_clk);
      sending = 1'b0;
      train_quietly(label);
      disturbed = 1'b0;
      if (round % 250 == 0 || round == rounds) begin
        $display("receive reset %0d of %0d: last aimed at write count %0d, data state %0d ps late; %0d full buffers seen by the write side, %0d overflow pulses so far",
                 round, rounds, target, data_state_delay_ps, lane_events[OVERFLOW] - write_events_before,
                 pulses[OVERFLOW]);
        $display("receive reset %0d of %0d: %0d write-side edges compared with a cleared read pointer so far",
                 round, rounds, cleared_compares);
      end
    end
    if (pulses[OVERFLOW] != 0) begin
      $display("FAIL: %0d overflow pulses after receive resets with the top always ready",
               pulses[OVERFLOW]);
      errors++;
    end
    if (cleared_compares != 0) begin
      $display("FAIL: the write side compared its count with a cleared read pointer at %0d edges",
               cleared_compares);
      errors++;
    end
    if (lane_events[OVERFLOW] != write_events_before) begin
      $display("FAIL: the write side flipped its overflow toggle %0d times without a full buffer",
               lane_events[OVERFLOW] - write_events_before);
      errors++;
    end
  endtask

  // Run the disturbance tests of one reset or a retrain
  task automatic disturbance_test(string test, int reset_cycles);
    // One seed disagreement, then an odd number of underruns
    wait_skip_ends(2, "seed error");
    starve_to_odd_underruns();
    wait_skip_ends(3, "recovery");
    wait_cycles(300);
    check_events("before the disturbance");

    // No further event may be reported across the disturbance and the next training
    disturb(test, reset_cycles);
    train("retraining");
    wait_skip_ends(skip_ends_seen + 3, "traffic after retraining");
    wait_cycles(300);
    checking = 1'b0;
    sending = 1'b0;
    if (received < 4 * BLOCK_ENTRIES) begin
      $display("FAIL: %0d entries received after retraining", received);
      errors++;
    end
    check_events($sformatf("after the %s", disturbance));
  endtask

  // Stop the clock at every point from the whole reset to after the clear
  task automatic clock_stop_test(int reset_cycles);
    for (int stop_edges = 0; stop_edges <= 4; stop_edges++) begin
      clock_stop_step(stop_edges, reset_cycles);
    end
  endtask

  initial begin
    string test;
    string title;
    int    reset_cycles;
    int    data_state_lag;
    int    rounds;
    bit    gen2;
    errors = 0;
    skip_ends_seen = 0;
    skip_end_to_corrupt = 2;
    seeds_corrupted = 0;
    pulses = '{0, 0, 0};
    lane_events = '{0, 0, 0};
    lane_edge = 0;
    disturbed = 1'b0;
    credits = 0;
    sending = 1'b0;
    starving = 1'b0;
    checking = 1'b0;
    idle_entries = 0;
    line = '0;
    line_idle = '1;
    if (!$value$plusargs("test=%s", test)) test = "receive";
    // Hold a reset for 20 tx_clk cycles, above the 16-cycle minimum of the slowest clock
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 20;
    if (!$value$plusargs("data_state_lag=%d", data_state_lag)) data_state_lag = 2;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 600;
    if (test == "overflow_receive_reset_late") watchdog_ps += longint'(rounds) * 64'd8_000_000;
    gen2 = $test$plusargs("gen2");
    case (test)
      "core":          title = "core reset";
      "receive":       title = "receive reset";
      "transmit":      title = "transmit reset";
      "retrain":       title = "retrain";
      "clock_stop":    title = "lane clock stop in a core reset";
      "reset_edge":    title = "lane reset at a seed mismatch or an underrun";
      "overflow_edge": title = "receive reset at an overflow";
      "overflow_receive_reset": title = "receive reset with a full elastic buffer";
      "overflow_retrain":       title = "retrain with a full or a falsely full elastic buffer";
      "overflow_core_reset":    title = "core and receive reset together at a full elastic buffer";
      "overflow_retrain_edge":  title = "retrain at an overflow";
      "overflow_receive_reset_late": title = "receive reset with the data state late at the write side";
      default: begin
        $display("FAIL brubru_lane_events_tb: unknown test %s", test);
        $finish;
      end
    endcase
    $display("Lane status events across a %s", title);

    // Only the overflow tests run at Gen 2, because the line monitor matches Gen 3 SKIP_ENDs
    if (gen2) begin
      if (test.substr(0, 7) != "overflow") begin
        $display("FAIL brubru_lane_events_tb: test %s does not run at Gen 2", test);
        $finish;
      end
      core_ctl_rate = 1'b0;
      $display("Lanes at Gen 2, lane clock period %0d ps", 2 * LANE_PERIOD_PS);
    end

    // Corrupt no SKIP_END unless the test asks for one
    if (test == "clock_stop" || test == "reset_edge" || test.substr(0, 7) == "overflow") begin
      skip_end_to_corrupt = -1;
    end

    repeat (20) @(posedge tx_clk);
    core_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    tx_rst_n <= 1'b1;
    core_ctl_enable <= 1'b1;
    train("first training");

    case (test)
      "clock_stop":    clock_stop_test(reset_cycles);
      "reset_edge":    reset_edge_test(3'b101, reset_cycles);
      "overflow_edge": reset_edge_test(3'b010, reset_cycles);
      "overflow_receive_reset": overflow_receive_reset_test(reset_cycles);
      "overflow_retrain":       overflow_retrain_test(data_state_lag);
      "overflow_core_reset":    overflow_core_reset_test(reset_cycles);
      "overflow_retrain_edge":  overflow_retrain_edge_test();
      "overflow_receive_reset_late": receive_reset_late_test(rounds, reset_cycles);
      default:         disturbance_test(title, reset_cycles);
    endcase

    if (errors == 0) begin
      $display("PASS brubru_lane_events_tb");
    end else begin
      $display("FAIL brubru_lane_events_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog, longer for the runs of many receive resets
  longint watchdog_ps = 64'd500_000_000;

  initial begin
    #1;
    #(watchdog_ps);
    $display("FAIL brubru_lane_events_tb: watchdog expired");
    $finish;
  end

endmodule
