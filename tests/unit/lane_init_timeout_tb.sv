// Training time-out bench

`timescale 1ps / 1ps

module lane_init_timeout_tb;
  import brubru_pkg::*;

  localparam int EXIT_MARGIN_CYCLES = 16;
  localparam int FEW_CYCLES         = 12;

  logic                        rx_clk;
  logic                        rx_rst_n = 1'b0;
  logic                        tx_clk = 1'b0;
  logic                        tx_rst_n = 1'b0;
  logic [31:0]                 phy_rx_data;
  logic                        phy_rx_valid = 1'b1;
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

  int core_period_ps = bench_clock_pkg::core_period_ps();
  int lane_period_ps = 1600;

  initial forever #(core_period_ps / 2) core_clk = ~core_clk;
  initial forever #(lane_period_ps / 2) tx_clk = ~tx_clk;

  assign rx_clk = tx_clk;

  // Far end frozen in one training state, silent while the lane is in IDLE
  bit         far_sending = 1'b0;
  logic [7:0] far_code = OS_SLOS1;

  training_far_end u_far_end (
    .clk        (tx_clk),
    .rate       (core_ctl_rate),
    .lane       (1'b0),
    .sending    (far_sending && core_sts_state != LANE_IDLE),
    .code       (far_code),
    .phy_data   (phy_rx_data),
    .phy_signal (phy_rx_signal)
  );

  // Top, as for a port in single-lane operation
  always @(posedge core_clk) begin
    core_ctl_start_go <= core_sts_start_ready;
    core_ctl_start_count <= core_sts_block_count;
    core_ctl_data_go <= core_sts_train_done;
  end

  int errors;
  int retrains;
  int cycle;
  int warm_reset_cycles;

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n && core_sts_retrain) retrains++;
  end

  // Line: the first and the last word of each stretch of training sets
  longint first_word_ps;
  longint last_word_ps;
  bit     sending_now;
  int     stretches;

  always @(negedge tx_clk) begin
    if (!phy_tx_idle) begin
      if (!sending_now) begin
        first_word_ps = longint'($time) - lane_period_ps / 2;
        stretches++;
      end
      last_word_ps = longint'($time) - lane_period_ps / 2;
    end
    sending_now = !phy_tx_idle;
  end

  // Status: the cycle of the entry into SLOS1 and of the first step back
  int  slos1_entry;
  int  training_exit;
  logic [2:0] state_last;

  always @(posedge core_clk) begin
    if (core_rst_n && core_sts_state == LANE_SLOS1 && state_last == LANE_IDLE) slos1_entry = cycle;
    if (core_rst_n && (core_sts_state == LANE_IDLE && state_last != LANE_IDLE ||
                       core_sts_state == LANE_SLOS1 && state_last == LANE_SLOS2 ||
                       core_sts_state == LANE_QUIET_B && state_last == LANE_TS2)) begin
      training_exit = cycle;
    end
    state_last = core_sts_state;
  end

  function automatic string far_name(bit sending, logic [7:0] code);
    if (!sending) return "silent";
    case (code)
      OS_SLOS1: return "SLOS1";
      OS_SLOS2: return "SLOS2";
      OS_TS1:   return "TS1";
      default:  return "TS2";
    endcase
  endfunction

  // Hold the lane in IDLE, freeze the far end in a state, and let the lane train against it
  task automatic start_against(bit sending, logic [7:0] code);
    core_ctl_enable <= 1'b0;
    repeat (10) @(posedge core_clk);
    while (core_sts_state != LANE_IDLE) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    far_sending = sending;
    far_code = code;
    stretches = 0;
    core_ctl_enable <= 1'b1;
  endtask

  // The lane must stop sending training sets within the time-out and a few cycles of its
  // entry into SLOS1, and must send them for the whole time-out
  task automatic timeout_case(bit sending, logic [7:0] code, int timeout);
    string  label;
    int     retrains_before;
    int     waited;
    longint line_ps;
    longint least_ps;
    longint most_ps;
    int     training;
    label = $sformatf("far end %s", far_name(sending, code));
    start_against(sending, code);
    retrains_before = retrains;
    waited = 0;
    while (stretches == 0 && waited < warm_reset_cycles + 2000) begin
      @(posedge core_clk);
      waited++;
    end
    waited = 0;
    while (!(stretches == 1 && phy_tx_idle && core_sts_state == LANE_IDLE) &&
           waited < timeout + EXIT_MARGIN_CYCLES + 2000) begin
      @(posedge core_clk);
      waited++;
    end
    core_ctl_enable <= 1'b0;
    line_ps = last_word_ps + lane_period_ps - first_word_ps;
    least_ps = longint'(timeout) * core_period_ps;
    most_ps = longint'(timeout + EXIT_MARGIN_CYCLES + FEW_CYCLES) * core_period_ps + lane_period_ps;
    training = training_exit - slos1_entry;
    $display("%s: training sets on the line for %0d ns, the lane left training %0d cycles after the entry into SLOS1, %0d retrains",
             label, line_ps / 1000, training, retrains - retrains_before);
    if (core_sts_state != LANE_IDLE || stretches != 1) begin
      $display("FAIL: %s: no time-out in %0d cycles, state %b", label, waited, core_sts_state);
      errors++;
    end else if (line_ps < least_ps || line_ps > most_ps) begin
      $display("FAIL: %s: training sets for %0d ps, expected %0d to %0d ps", label, line_ps, least_ps, most_ps);
      errors++;
    end
    if (retrains - retrains_before != 1) begin
      $display("FAIL: %s: %0d retrains", label, retrains - retrains_before);
      errors++;
    end
  endtask

  // A far end frozen in TS2 is not caught: the lane enters DATA and stays until software
  // asks for a retrain
  task automatic ts2_case(int timeout);
    string label;
    int    retrains_before;
    int    waited;
    int    data_cycles;
    label = "far end TS2";
    start_against(1'b1, OS_TS2);
    retrains_before = retrains;
    waited = 0;
    while (core_sts_state != LANE_DATA && waited < warm_reset_cycles + 20000) begin
      @(posedge core_clk);
      waited++;
    end
    data_cycles = 0;
    while (core_sts_state == LANE_DATA && data_cycles < timeout + 2000) begin
      @(posedge core_clk);
      if (phy_tx_idle) begin
        $display("FAIL: %s: electrical idle in DATA", label);
        errors++;
        break;
      end
      data_cycles++;
    end
    $display("%s: in DATA for %0d cycles with %0d retrains", label, data_cycles, retrains - retrains_before);
    if (data_cycles < timeout + 2000 || retrains != retrains_before) begin
      $display("FAIL: %s: the lane left DATA after %0d cycles", label, data_cycles);
      errors++;
    end
    core_ctl_retrain <= 1'b1;
    @(posedge core_clk);
    core_ctl_retrain <= 1'b0;
    waited = 0;
    while (core_sts_state == LANE_DATA && waited < 20) begin
      @(posedge core_clk);
      waited++;
    end
    if (core_sts_state == LANE_DATA || retrains - retrains_before != 1) begin
      $display("FAIL: %s: the retrain request did not end DATA", label);
      errors++;
    end else begin
      $display("%s: the retrain request ended DATA after %0d cycles", label, waited);
    end
  endtask

  initial begin
    bit gen3;
    bit normal;
    int timeout;
    errors = 0;
    retrains = 0;
    cycle = 0;
    gen3 = !$test$plusargs("gen2");
    normal = $test$plusargs("normal_timers");
    timeout = normal ? 262144 : 8192;
    warm_reset_cycles = normal ? 16384 : 256;
    lane_period_ps = gen3 ? 1600 : 3200;
    core_ctl_rate = gen3;
    core_ctl_short_timers = !normal;
    $display("Training time-out bench: Gen %0d, time-out %0d cycles, core period %0d ps", gen3 ? 3 : 2,
             timeout, core_period_ps);
    repeat (20) @(posedge tx_clk);
    core_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    tx_rst_n <= 1'b1;
    repeat (20) @(posedge core_clk);

    if (normal) begin
      timeout_case(1'b1, OS_SLOS1, timeout);
    end else begin
      timeout_case(1'b0, OS_SLOS1, timeout);
      timeout_case(1'b1, OS_SLOS1, timeout);
      timeout_case(1'b1, OS_SLOS2, timeout);
      timeout_case(1'b1, OS_TS1, timeout);
      ts2_case(timeout);
    end

    if (errors == 0) begin
      $display("PASS lane_init_timeout_tb");
    end else begin
      $display("FAIL lane_init_timeout_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd1_000_000_000);
    $display("FAIL lane_init_timeout_tb: watchdog expired");
    $finish;
  end

endmodule
