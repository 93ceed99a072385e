// Lane partition loopback bench

`timescale 1ps / 1ps

module brubru_lane_tb;
  import brubru_pkg::*;

  localparam int BLOCKS = 40;

  logic                        rx_clk;
  logic                        rx_rst_n = 1'b0;
  logic                        tx_clk = 1'b0;
  logic                        tx_rst_n = 1'b0;
  logic [31:0]                 phy_rx_data;
  logic                        phy_rx_valid;
  logic                        phy_rx_signal;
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
  logic [1:0]                  core_tx_tag = TAG_CONTROL;
  logic                        core_tx_valid = 1'b0;
  logic                        core_tx_block_start = 1'b0;
  logic                        core_tx_ready;
  logic                        core_ctl_enable = 1'b0;
  logic                        core_ctl_rate = 1'b1;
  logic                        core_ctl_short_timers = 1'b1;
  logic                        core_ctl_lane = 1'b1;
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

  // The transmitter drives the receiver of the same lane, on the same clock
  int tx_half_ps = 800;
  int core_period_ps = bench_clock_pkg::core_period_ps();

  initial forever #(core_period_ps / 2) core_clk = ~core_clk;
  initial forever #(tx_half_ps) tx_clk = ~tx_clk;

  assign rx_clk        = tx_clk;
  assign phy_rx_data   = phy_tx_data;
  assign phy_rx_valid  = 1'b1;
  assign phy_rx_signal = !phy_tx_idle;

  int errors;
  int retrains;
  int underruns;
  int overflows;
  int mismatches;

  always @(posedge core_clk) begin
    if (core_rst_n && core_sts_retrain) retrains++;
    if (core_rst_n && core_sts_tx_underrun) underruns++;
    if (core_rst_n && core_sts_rx_overflow) overflows++;
    if (core_rst_n && core_sts_seed_mismatch) mismatches++;
  end

  // Top: answer each credit with the next entry of a stream of FEC blocks
  int          credits;
  int          sequence_number;
  bit          sending;
  logic [65:0] sent[$];

  always @(posedge core_clk) begin
    core_tx_valid <= 1'b0;
    core_tx_block_start <= 1'b0;
    if (core_tx_ready) credits++;
    if (sending && credits > 0) begin
      logic [63:0] data;
      logic [1:0]  tag;
      int          index;
      index = sequence_number % BLOCK_ENTRIES;
      data = {$urandom(), $urandom()};
      tag = ($urandom_range(0, 3) == 0) ? TAG_CONTROL : TAG_DATA;
      if (index == BLOCK_ENTRIES - 1) data[63:32] = '0;
      core_tx_data <= data;
      core_tx_tag <= tag;
      core_tx_valid <= 1'b1;
      core_tx_block_start <= index == 0;
      sent.push_back({data, tag});
      sequence_number++;
      credits--;
    end
  end

  // Receive side: every entry in order, E23 with its parity, E0 flagged
  int received;
  bit checking;

  always @(posedge core_clk) begin
    if (checking && core_rx_valid) begin
      logic [65:0] expected;
      int          index;
      index = received % BLOCK_ENTRIES;
      if (sent.size() == 0) begin
        $display("FAIL: entry %h received before it was sent", core_rx_data);
        errors++;
      end else begin
        expected = sent.pop_front();
        if (index == BLOCK_ENTRIES - 1) begin
          expected[65:34] = core_rx_data[63:32];
        end
        if ({core_rx_data, core_rx_tag} != expected || core_rx_block_start != (index == 0)) begin
          if (errors < 10) begin
            $display("FAIL: entry %0d (E%0d) is %h/%b start %b, expected %h/%b", received, index,
                     core_rx_data, core_rx_tag, core_rx_block_start, expected[65:2], expected[1:0]);
          end
          errors++;
        end
      end
      received++;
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

  // Train to DATA with the lane looped back on itself
  task automatic train(string label);
    wait_state(LANE_TS2, 40000, label);
    wait (core_sts_train_done);
    core_ctl_data_go <= 1'b1;
    wait_state(LANE_DATA, 10, label);
    core_ctl_data_go <= 1'b0;
    wait_started(label);
  endtask

  // The start count leads the sampled block count by 31, so the first read comes 31 to 32 request
  // intervals after the sample, a few core cycles before DATA. 31 intervals take at least 203.2 ns
  // at Gen 3 and 201.6 ns at Gen 2, and 32 take 211.2 ns. The window is 29 to 31 blocks of 6.6 ns,
  // with two lane cycles either side for the gearbox and the started level's synchronizer.
  localparam int BLOCK_PS         = 6600;
  localparam int FIRST_READ_EARLY = 29;
  localparam int FIRST_READ_LATE  = 31;

  task automatic wait_started(string label);
    int     waited;
    longint started_ps;
    longint earliest_ps;
    longint latest_ps;
    waited = 0;
    while (!core_sts_tx_started && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    started_ps = longint'(waited) * core_period_ps;
    earliest_ps = FIRST_READ_EARLY * BLOCK_PS - 4 * tx_half_ps;
    latest_ps = FIRST_READ_LATE * BLOCK_PS + 4 * tx_half_ps + 4 * core_period_ps;
    if (!core_sts_tx_started) begin
      $display("FAIL: %s: transmit side not started %0d cycles after DATA", label, waited);
      errors++;
    end else begin
      $display("%s: transmit side started %0d cycles (%0d ps) after DATA, %0d to %0d ps expected",
               label, waited, started_ps, earliest_ps, latest_ps);
      if (started_ps < earliest_ps || started_ps > latest_ps) begin
        $display("FAIL: %s: first read %0d ps after DATA, outside %0d to %0d ps", label, started_ps,
                 earliest_ps, latest_ps);
        errors++;
      end
    end
  endtask

  // The started level crosses to tx_clk and back, so it falls up to about four lane cycles and
  // three core cycles after the lane leaves DATA
  int outside_data;
  int started_after_data;

  always @(posedge core_clk) begin
    outside_data = (core_rst_n && core_sts_state != LANE_DATA) ? outside_data + 1 : 0;
    if (outside_data > 0 && core_sts_tx_started && outside_data > started_after_data) begin
      started_after_data = outside_data;
    end
    if (outside_data > 16 && core_sts_tx_started) begin
      $display("FAIL: core_sts_tx_started high %0d cycles after DATA, in state %b", outside_data, core_sts_state);
      errors++;
    end
  end

  // Send and receive a number of FEC blocks
  task automatic traffic(string label, int blocks);
    int waited;
    received = 0;
    sent.delete();
    credits = 0;
    sequence_number = 0;
    sending = 1'b1;
    checking = 1'b1;
    waited = 0;
    while (received < blocks * BLOCK_ENTRIES && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    if (received < blocks * BLOCK_ENTRIES) begin
      $display("FAIL: %s: %0d entries received", label, received);
      errors++;
    end
  endtask

  task automatic stop_traffic();
    sending = 1'b0;
    checking = 1'b0;
  endtask

  task automatic loopback(bit gen3);
    string label;
    int    errors_before;
    label = $sformatf("Gen %0d loopback", gen3 ? 3 : 2);
    errors_before = errors;
    core_ctl_rate <= gen3;
    core_ctl_enable <= 1'b1;
    train(label);
    $display("%s: trained, partner lane %0d, polarity %0d", label, core_sts_partner_lane, core_sts_polarity);
    if (phy_rate != gen3 || !core_sts_partner_lane || core_sts_polarity) begin
      $display("FAIL: %s: rate or received lane status wrong", label);
      errors++;
    end
    traffic(label, BLOCKS);
    $display("%s: %0d entries received in order, %s", label, received,
             errors == errors_before ? "passed" : "FAILED");
  endtask

  // Reset one domain in mid-traffic. The lane must stop taking entries, retrain and carry
  // traffic again.
  task automatic reset_case(int domain);
    string label;
    int    errors_before;
    int    retrains_before;
    label = domain == 0 ? "core reset" : domain == 1 ? "receive reset" : "transmit reset";
    errors_before = errors;
    retrains_before = retrains;
    repeat ($urandom_range(50, 150)) @(posedge core_clk);
    stop_traffic();
    case (domain)
      0:       core_rst_n <= 1'b0;
      1:       rx_rst_n <= 1'b0;
      default: tx_rst_n <= 1'b0;
    endcase
    repeat (4) @(posedge core_clk);
    for (int cycle = 0; cycle < 60; cycle++) begin
      if ((domain != 1 && core_tx_ready) || (domain != 2 && core_rx_valid)) begin
        $display("FAIL: %s: the port takes or gives entries in reset", label);
        errors++;
      end
      @(posedge core_clk);
    end
    core_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    tx_rst_n <= 1'b1;
    train(label);
    if (domain != 0 && retrains - retrains_before != 1) begin
      $display("FAIL: %s: %0d retrains", label, retrains - retrains_before);
      errors++;
    end
    traffic(label, 8);
    $display("Loopback after a %s in mid-traffic: retrained, %0d entries received in order, %s", label,
             received, errors == errors_before ? "passed" : "FAILED");
  endtask

  initial begin
    errors = 0;
    retrains = 0;
    underruns = 0;
    overflows = 0;
    mismatches = 0;
    sending = 1'b0;
    checking = 1'b0;
    $display("Lane loopback bench");
    repeat (20) @(posedge tx_clk);
    core_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    tx_rst_n <= 1'b1;

    loopback(1'b1);
    for (int domain = 0; domain < 3; domain++) reset_case(domain);
    stop_traffic();
    core_ctl_enable <= 1'b0;
    wait_state(LANE_IDLE, 100, "disable");
    repeat (50) @(posedge core_clk);
    tx_half_ps = 1600;
    loopback(1'b0);
    stop_traffic();

    if (underruns != 0 || overflows != 0 || mismatches != 0) begin
      $display("FAIL: %0d underruns, %0d overflows, %0d seed mismatches", underruns, overflows, mismatches);
      errors++;
    end
    $display("core_sts_tx_started fell at most %0d cycles after DATA", started_after_data);
    if (scan_out != '0) begin
      $display("FAIL: scan_out is not tied low");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS brubru_lane_tb");
    end else begin
      $display("FAIL brubru_lane_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("FAIL brubru_lane_tb: watchdog expired");
    $finish;
  end

endmodule
