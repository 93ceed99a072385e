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
  logic [2:0]                  core_sts_state;
  logic                        core_sts_block_lock;
  logic                        core_sts_polarity;
  logic                        core_sts_partner_lane;
  logic                        core_sts_train_done;
  logic                        core_sts_rx_overflow;
  logic                        core_sts_tx_underrun;
  logic                        core_sts_seed_mismatch;
  logic                        core_sts_retrain;
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  brubru_lane dut (.*);

  localparam int CORE_PERIOD_PS = 940;
  localparam int LANE_PERIOD_PS = 1600;

  // Times after a lane edge at which a lane reset is driven, none on a core clock edge. Zero
  // stands for just before the next core clock edge, so that the core side first sees the
  // reset and an event of that lane edge at the same edge.
  localparam int RESET_DELAYS_PS[2] = '{0, 1200};

  // The lane clock can be stopped, always while it is low
  logic lane_clock = 1'b0;
  bit   lane_clock_run = 1'b1;

  initial forever #(CORE_PERIOD_PS / 2) core_clk = ~core_clk;
  initial forever #(LANE_PERIOD_PS / 2) lane_clock = ~lane_clock;

  assign tx_clk = lane_clock & lane_clock_run;
  assign rx_clk = tx_clk;

  int errors;

  // Number the core clock edges from the first one, by time, so that every process agrees
  function automatic longint core_edge();
    return ($time - CORE_PERIOD_PS / 2) / CORE_PERIOD_PS;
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
      to_core_edge = CORE_PERIOD_PS - ($time - CORE_PERIOD_PS / 2) % CORE_PERIOD_PS;
      #(to_core_edge > 100 ? to_core_edge - 50 : to_core_edge / 2);
    end else begin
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
    #(reset_cycles * LANE_PERIOD_PS);
    core_rst_n = 1'b1;
    #(8 * LANE_PERIOD_PS);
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
        aim_reset_edge(kind, target, latency, LANE_PERIOD_PS / 2, reset_cycles, correction,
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
    case (test)
      "core":          title = "core reset";
      "receive":       title = "receive reset";
      "transmit":      title = "transmit reset";
      "retrain":       title = "retrain";
      "clock_stop":    title = "lane clock stop in a core reset";
      "reset_edge":    title = "lane reset at a seed mismatch or an underrun";
      "overflow_edge": title = "receive reset at an overflow";
      default: begin
        $display("FAIL brubru_lane_events_tb: unknown test %s", test);
        $finish;
      end
    endcase
    $display("Lane status events across a %s", title);

    // Corrupt no SKIP_END unless the test asks for one
    if (test == "clock_stop" || test == "reset_edge" || test == "overflow_edge") begin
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
      default:         disturbance_test(title, reset_cycles);
    endcase

    if (errors == 0) begin
      $display("PASS brubru_lane_events_tb");
    end else begin
      $display("FAIL brubru_lane_events_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd500_000_000);
    $display("FAIL brubru_lane_events_tb: watchdog expired");
    $finish;
  end

endmodule
