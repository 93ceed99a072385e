// Lane initialization state machine

module lane_init_fsm
  import brubru_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       rx_reset_n,
  input  logic       tx_reset_n,

  // Configuration from the top
  input  logic       core_ctl_enable,
  input  logic       core_ctl_rate,
  input  logic       core_ctl_short_timers,
  input  logic       core_ctl_lane,
  input  logic       core_ctl_retrain,
  input  logic       core_ctl_data_go,
  input  logic       core_ctl_start_go,
  input  logic [BLOCK_COUNT_BITS-1:0] core_ctl_start_count,

  // Receive status, on rx_clk or from the PHY
  input  logic       phy_rx_signal,
  input  logic       rx_block_lock,
  input  logic       rx_polarity,
  input  logic       rx_activity,
  input  logic       rx_slos2_seen,
  input  logic       rx_ts1_seen,
  input  logic       rx_ts2_seen,
  input  logic       rx_partner_lane,
  input  logic       rx_seed_mismatch_toggle,
  input  logic       rx_overflow,
  input  logic       rx_search_held,

  // Transmit status, on tx_clk
  input  logic       tx_underrun_toggle,

  // Lane control
  output logic [2:0] lane_state,
  output logic       lane_rate,
  output logic       lane_number,
  output logic       framing_enable,
  output logic       receive_enable,
  output logic       data_state,
  output logic       tx_write_run,
  output logic       tx_write_flush,
  output logic [BLOCK_COUNT_BITS-1:0] start_count,

  // Status to the top
  output logic [2:0] core_sts_state,
  output logic       core_sts_block_lock,
  output logic       core_sts_polarity,
  output logic       core_sts_partner_lane,
  output logic       core_sts_train_done,
  output logic       core_sts_start_ready,
  output logic       core_sts_rx_overflow,
  output logic       core_sts_tx_underrun,
  output logic       core_sts_seed_mismatch,
  output logic       core_sts_retrain
);

  // Timers in core cycles
  localparam int WARM_RESET_CYCLES       = 16384;
  localparam int WARM_RESET_SHORT_CYCLES = 256;
  localparam int TS2_HOLD_CYCLES         = 1024;
  localparam int TIMEOUT_CYCLES          = 262144;
  localparam int TIMEOUT_SHORT_CYCLES    = 8192;
  localparam int TIMEOUT_MARGIN_CYCLES   = 16;
  localparam int CODE_HOLD_CYCLES        = 4;
  localparam int QUIET_CYCLES            = 64;

  // The low three bits are the code sent to the transmit side. SLOS2 retrains through the
  // SLOS1 code, so that state needs a fourth bit.
  typedef enum logic [3:0] {
    STATE_IDLE       = {1'b0, LANE_IDLE},
    STATE_SLOS1      = {1'b0, LANE_SLOS1},
    STATE_SLOS2      = {1'b0, LANE_SLOS2},
    STATE_TS1        = {1'b0, LANE_TS1},
    STATE_TS2        = {1'b0, LANE_TS2},
    STATE_DATA       = {1'b0, LANE_DATA},
    STATE_QUIET_A    = {1'b0, LANE_QUIET_A},
    STATE_QUIET_B    = {1'b0, LANE_QUIET_B},
    STATE_SLOS1_EXIT = {1'b1, LANE_SLOS1}
  } state_t;

  state_t state;
  state_t next_state;

  // Register the configuration
  logic enable;
  logic rate;
  logic short_timers;
  logic retrain_request;
  logic data_go;
  logic start_go;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable          <= 1'b0;
      rate            <= 1'b1;
      short_timers    <= 1'b0;
      lane_number     <= 1'b0;
      retrain_request <= 1'b0;
      data_go         <= 1'b0;
      start_go        <= 1'b0;
    end else begin
      enable          <= core_ctl_enable;
      rate            <= core_ctl_rate;
      short_timers    <= core_ctl_short_timers;
      lane_number     <= core_ctl_lane;
      retrain_request <= core_ctl_retrain;
      data_go         <= core_ctl_data_go;
      start_go        <= core_ctl_start_go;
    end
  end

  // Synchronize the receive status and the PHY's signal detect
  logic block_lock;
  logic polarity;
  logic activity;
  logic slos2_seen;
  logic ts1_seen;
  logic ts2_seen;
  logic partner_lane;
  logic seed_mismatch_toggle;
  logic search_held;
  logic signal_present;
  logic underrun_toggle;

  sync_level #(.WIDTH(9)) u_rx_status_sync (
    .clk       (core_clk),
    .level_in  ({rx_block_lock, rx_polarity, rx_activity, rx_slos2_seen, rx_ts1_seen, rx_ts2_seen,
                 rx_partner_lane, rx_seed_mismatch_toggle, rx_search_held}),
    .level_out ({block_lock, polarity, activity, slos2_seen, ts1_seen, ts2_seen, partner_lane,
                 seed_mismatch_toggle, search_held})
  );

  sync_level u_signal_sync (
    .clk       (core_clk),
    .level_in  (phy_rx_signal),
    .level_out (signal_present)
  );

  sync_level u_underrun_sync (
    .clk       (core_clk),
    .level_in  (tx_underrun_toggle),
    .level_out (underrun_toggle)
  );

  // Detect a stopped receive clock
  logic       activity_last;
  logic [6:0] quiet_count;
  logic       rx_clock_stopped;

  always_ff @(posedge core_clk) begin
    activity_last <= activity;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || activity != activity_last) begin
      quiet_count <= '0;
    end else if (!rx_clock_stopped) begin
      quiet_count <= quiet_count + 7'd1;
    end
  end

  assign rx_clock_stopped = quiet_count == 7'(QUIET_CYCLES);

  // Time spent in the current state, and in TS2 since 8 TS2 blocks were received. The state time
  // stops at the warm-reset time in IDLE and at the code hold time elsewhere, and each count
  // loads only when it moves, so that the registers are clock-gated in the data state.
  logic [13:0] state_time;
  logic [13:0] state_time_limit;
  logic [10:0] ts2_time;
  logic        ts2_counting;
  logic        hold_done;
  logic        warm_reset_done;
  logic        train_ready;

  assign state_time_limit = (state == STATE_IDLE) ? 14'(WARM_RESET_CYCLES - 1) : 14'(CODE_HOLD_CYCLES - 1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_time <= '0;
    end else if (next_state != state) begin
      state_time <= '0;
    end else if (state_time < state_time_limit) begin
      state_time <= state_time + 14'd1;
    end
  end

  assign ts2_counting = state == STATE_TS2 && ts2_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ts2_time <= '0;
    end else if (ts2_counting && ts2_time != 11'(TS2_HOLD_CYCLES)) begin
      ts2_time <= ts2_time + 11'd1;
    end else if (!ts2_counting && ts2_time != '0) begin
      ts2_time <= '0;
    end
  end

  assign hold_done       = state_time >= 14'(CODE_HOLD_CYCLES - 1);
  assign warm_reset_done = short_timers ? state_time >= 14'(WARM_RESET_SHORT_CYCLES - 1)
                                        : state_time >= 14'(WARM_RESET_CYCLES - 1);
  assign train_ready     = ts2_time == 11'(TS2_HOLD_CYCLES);

  // Collect the retrain causes
  logic active;
  logic training;
  logic locked;
  logic lane_in_reset;
  logic retrain_cause;
  logic retrain_pending;
  logic leave;

  assign active        = state == STATE_SLOS1 || state == STATE_SLOS2 || state == STATE_TS1 ||
                         state == STATE_TS2 || state == STATE_DATA;
  assign training      = active && state != STATE_DATA;
  assign locked        = active && state != STATE_SLOS1;
  assign lane_in_reset = !rx_reset_n || !tx_reset_n;

  // Time the whole of training from the entry into SLOS1. The exit comes 16 cycles after the
  // time-out, past the transmit synchronizer, so that the line carries training sets for the
  // whole time-out. The lane leaves training within a few cycles of it, so the count never wraps.
  logic [18:0] training_time;
  logic        timed_out;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      training_time <= '0;
    end else if (training) begin
      training_time <= training_time + 19'd1;
    end else if (training_time != '0) begin
      training_time <= '0;
    end
  end

  assign timed_out = short_timers ? training_time >= 19'(TIMEOUT_SHORT_CYCLES + TIMEOUT_MARGIN_CYCLES)
                                  : training_time >= 19'(TIMEOUT_CYCLES + TIMEOUT_MARGIN_CYCLES);
  // Take signal and lock losses only from SLOS2 on. In SLOS1 the partner may still be
  // quiet, and the time-out ends the wait.
  assign retrain_cause = active && (lane_in_reset || retrain_request || !enable ||
                                    (locked && (!signal_present || rx_clock_stopped || !block_lock)) ||
                                    (training && timed_out));

  // Wait in IDLE until the partner has been seen quiet since the retrain began, so that
  // two partners never wait for each other's signal
  logic partner_quiet_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || active) begin
      partner_quiet_seen <= 1'b0;
    end else if (!signal_present) begin
      partner_quiet_seen <= 1'b1;
    end
  end

  // Wait until the receive side is seen held in reset after the retrain or core reset began. Its
  // reset is synchronized on rx_clk, so a receive clock that is stopped while the lane passes
  // through IDLE would otherwise leave the old lock and set counts. The report is read from the
  // fourth cycle of a state on, so that it was sampled after the retrain began. A receive side
  // whose last edge was held in reset keeps its reset state until its next edge.
  logic rx_reset_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || leave) begin
      rx_reset_seen <= 1'b0;
    end else if (!receive_enable && hold_done && search_held) begin
      rx_reset_seen <= 1'b1;
    end
  end

  // Take block lock in SLOS1 only once it has been seen low after that report, since the lock
  // and the report cross in separate synchronizer bits
  logic lock_dropped;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || leave) begin
      lock_dropped <= 1'b0;
    end else if (rx_reset_seen && !block_lock) begin
      lock_dropped <= 1'b1;
    end
  end

  // Hold a cause until the current code has been sent for long enough
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !active) begin
      retrain_pending <= 1'b0;
    end else if (retrain_cause) begin
      retrain_pending <= 1'b1;
    end
  end

  assign leave = active && hold_done && (retrain_pending || retrain_cause);

  // Leave IDLE on the top's start, which both lanes of a bonded port take in one cycle
  logic start_ready;

  assign start_ready = state == STATE_IDLE && hold_done && warm_reset_done && enable &&
                       partner_quiet_seen && !lane_in_reset;

  // Step along the code cycle, one bit at a time
  always_comb begin
    next_state = state;
    case (state)
      STATE_IDLE: begin
        if (start_ready && start_go) begin
          next_state = STATE_SLOS1;
        end
      end
      STATE_SLOS1: begin
        if (leave) begin
          next_state = STATE_IDLE;
        end else if (hold_done && block_lock && lock_dropped) begin
          next_state = STATE_SLOS2;
        end
      end
      STATE_SLOS2: begin
        if (leave) begin
          next_state = STATE_SLOS1_EXIT;
        end else if (hold_done && slos2_seen) begin
          next_state = STATE_TS1;
        end
      end
      STATE_TS1: begin
        if (leave) begin
          next_state = STATE_IDLE;
        end else if (hold_done && ts1_seen) begin
          next_state = STATE_TS2;
        end
      end
      STATE_TS2: begin
        if (leave) begin
          next_state = STATE_QUIET_B;
        end else if (hold_done && train_ready && data_go) begin
          next_state = STATE_DATA;
        end
      end
      STATE_DATA: begin
        if (leave) begin
          next_state = STATE_QUIET_A;
        end
      end
      STATE_QUIET_A: begin
        if (hold_done) begin
          next_state = STATE_QUIET_B;
        end
      end
      STATE_QUIET_B, STATE_SLOS1_EXIT: begin
        if (hold_done) begin
          next_state = STATE_IDLE;
        end
      end
      default: begin
        next_state = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= next_state;
    end
  end

  assign lane_state = state[2:0];

  // Take a new rate only while idle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_rate <= 1'b1;
    end else if (state == STATE_IDLE) begin
      lane_rate <= rate;
    end
  end

  // Hold the receive side in reset from the start of a retrain until SLOS1, and in SLOS1 until it
  // has been seen in reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      receive_enable <= 1'b0;
    end else begin
      receive_enable <= (next_state == STATE_SLOS1 && rx_reset_seen) || next_state == STATE_SLOS2 ||
                        next_state == STATE_TS1 || next_state == STATE_TS2 ||
                        next_state == STATE_DATA;
    end
  end

  // Enable receive framing from TS2 on
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      framing_enable <= 1'b0;
    end else begin
      framing_enable <= next_state == STATE_TS2 || next_state == STATE_DATA;
    end
  end

  // Run the FIFOs in the data state, and hold them empty from the second exit code on
  // Register the data state level, because the receive side synchronizes it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      data_state <= 1'b0;
    end else begin
      data_state <= next_state == STATE_DATA;
    end
  end

  assign tx_write_run   = data_state && tx_reset_n;
  assign tx_write_flush = state != STATE_DATA && state != STATE_QUIET_A;

  // Take the start count until the data state begins, so that both lanes of a port freeze one value
  // in the cycle in which they take core_ctl_data_go
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_count <= '0;
    end else if (!data_go && state != STATE_DATA) begin
      start_count <= core_ctl_start_count + BLOCK_COUNT_BITS'(START_LEAD_BLOCKS);
    end
  end

  // Status registers
  logic mismatch_last;
  logic underrun_last;

  always_ff @(posedge core_clk) begin
    mismatch_last <= seed_mismatch_toggle;
    underrun_last <= underrun_toggle;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_sts_state         <= LANE_IDLE;
      core_sts_block_lock    <= 1'b0;
      core_sts_polarity      <= 1'b0;
      core_sts_partner_lane  <= 1'b0;
      core_sts_train_done    <= 1'b0;
      core_sts_start_ready   <= 1'b0;
      core_sts_rx_overflow   <= 1'b0;
      core_sts_tx_underrun   <= 1'b0;
      core_sts_seed_mismatch <= 1'b0;
      core_sts_retrain       <= 1'b0;
    end else begin
      core_sts_state         <= state[2:0];
      core_sts_block_lock    <= block_lock;
      core_sts_polarity      <= polarity;
      core_sts_partner_lane  <= partner_lane;
      core_sts_train_done    <= state == STATE_TS2 && train_ready;
      core_sts_start_ready   <= start_ready;
      core_sts_rx_overflow   <= rx_overflow;
      core_sts_tx_underrun   <= underrun_toggle != underrun_last;
      core_sts_seed_mismatch <= seed_mismatch_toggle != mismatch_last;
      core_sts_retrain       <= leave;
    end
  end

endmodule
