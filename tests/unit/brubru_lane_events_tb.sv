// Lane status event bench

`timescale 1ps / 1ps

module brubru_lane_events_tb;
  import brubru_pkg::*;

  logic                        rx_clk;
  logic                        rx_rst_n = 1'b0;
  logic                        tx_clk = 1'b0;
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

  initial forever #(CORE_PERIOD_PS / 2) core_clk = ~core_clk;
  initial forever #(800) tx_clk = ~tx_clk;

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
          $display("Line: seed of SKIP_END %0d corrupted at core edge %0d", skip_ends_seen, core_edge());
        end
      end
    end
    line <= window;
    line_idle <= {phy_tx_idle, line_idle[6:1]};
    phy_rx_data <= window[31:0];
    phy_rx_signal <= !line_idle[0];
  end

  // Count the status pulses, and place each one against the disturbance
  int     mismatch_pulses;
  int     underrun_pulses;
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
      mismatch_pulses++;
      report_pulse("core_sts_seed_mismatch");
    end
    if (core_rst_n && core_sts_tx_underrun) begin
      underrun_pulses++;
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
    if (mismatch_pulses != seeds_corrupted) begin
      $display("FAIL: %s: %0d core_sts_seed_mismatch pulses for %0d corrupted seeds", label,
               mismatch_pulses, seeds_corrupted);
      errors++;
    end
    if (underrun_pulses != underruns) begin
      $display("FAIL: %s: %0d core_sts_tx_underrun pulses for %0d underruns", label,
               underrun_pulses, underruns);
      errors++;
    end
    $display("%s: %0d seed mismatch pulses for %0d corrupted seeds, %0d underrun pulses for %0d underruns",
             label, mismatch_pulses, seeds_corrupted, underrun_pulses, underruns);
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

  initial begin
    string test;
    int    reset_cycles;
    errors = 0;
    skip_ends_seen = 0;
    skip_end_to_corrupt = 2;
    seeds_corrupted = 0;
    mismatch_pulses = 0;
    underrun_pulses = 0;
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
      "core":     test = "core reset";
      "receive":  test = "receive reset";
      "transmit": test = "transmit reset";
      "retrain":  test = "retrain";
      default: begin
        $display("FAIL brubru_lane_events_tb: unknown test %s", test);
        $finish;
      end
    endcase
    $display("Lane status events across a %s", test);

    repeat (20) @(posedge tx_clk);
    core_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    tx_rst_n <= 1'b1;
    core_ctl_enable <= 1'b1;
    train("first training");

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
