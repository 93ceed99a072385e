// Lane partition bench

`timescale 1ps / 1fs

module brubru_lane_bench_tb;
  import brubru_pkg::*;

  // Kinds of SKIP ordered set that the far end sends
  localparam int SET_INTACT            = 0;
  localparam int SET_SEED_ERROR        = 1;
  localparam int SET_SKIP_REPLACED     = 2;
  localparam int SET_SKIP_END_REPLACED = 3;

  localparam int INTERVAL_ENTRIES = SKIP_INTERVAL * BLOCK_ENTRIES;

  logic                        rx_clk = 1'b0;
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

  string test;
  int    errors;
  bit    gen3;

  function automatic void fail(input string message);
    if (errors < 20) $display("FAIL: %0d ps: %s", $time, message);
    errors++;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  // The lane clocks run up to 300 ppm from their rate, each with its own offset
  int  core_half_ps = 470;
  int  lane_half_ps = 800;
  real core_half;
  real rx_half;
  real tx_half;
  int  seed;

  initial begin
    real period_ns;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half = period_ns * 500.0;
    core_half_ps = int'(core_half);
    gen3 = !$test$plusargs("gen2");
    lane_half_ps = gen3 ? 800 : 1600;
    rx_half = lane_half_ps * (1.0 + $itor($urandom_range(0, 600)) * 1.0e-6 - 300.0e-6);
    tx_half = lane_half_ps * (1.0 + $itor($urandom_range(0, 600)) * 1.0e-6 - 300.0e-6);
    fork
      forever #(core_half) core_clk = ~core_clk;
      begin
        #($urandom_range(1, 1600));
        forever #(rx_half) rx_clk = ~rx_clk;
      end
      begin
        #($urandom_range(1, 1600));
        forever #(tx_half) tx_clk = ~tx_clk;
      end
    join_none
  end

  // ---------------------------------------------------------------------------
  // Scrambler model

  function automatic logic [22:0] lfsr_step(input logic [22:0] state);
    return {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
  endfunction

  function automatic logic [63:0] keystream(input logic [22:0] state);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = state[22];
      state = lfsr_step(state);
    end
    return result;
  endfunction

  function automatic logic [22:0] lfsr_advance(input logic [22:0] state);
    for (int i = 0; i < 64; i++) state = lfsr_step(state);
    return state;
  endfunction

  // Count the bytes of an entry that hold a code
  function automatic int code_bytes(input logic [63:0] data, input logic [7:0] code, input logic [7:0] mask);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) if (mask[i] && data[8*i +: 8] == code) count++;
    return count;
  endfunction

  function automatic logic [63:0] skip_end_entry(input logic [22:0] seed);
    logic [63:0] entry;
    entry = {8{OS_SKIP_END}};
    entry[39:16] = {1'b0, seed};
    return entry;
  endfunction

  // ---------------------------------------------------------------------------
  // Top logic around the lane, as for a port in single-lane operation. The start count follows
  // the lane's block count until the bench raises core_ctl_data_go, and holds from then on.

  bit data_go_given;

  always @(posedge core_clk) begin
    core_ctl_start_go <= core_sts_start_ready;
    if (!data_go_given) core_ctl_start_count <= core_sts_block_count;
  end

  // Count the status pulses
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

  // ---------------------------------------------------------------------------
  // Far end: quiet while the lane sends electrical idle, SYNC and three TS2 blocks while it
  // trains, and SKIP ordered sets and scrambled FEC blocks once the bench asks for data

  typedef struct {
    int          interval;
    int          position;
    logic [65:0] entry;
  } expected_t;

  expected_t   rx_expected[$];
  int          set_kind[$];
  int          schedule[int];
  logic [65:0] line_entries[$];
  logic [22:0] far_lfsr;
  logic [263:0] far_bits;
  int          far_held;
  int          far_blocks;
  bit          far_on;
  bit          far_data_request;
  bit          far_data;
  int          far_interval;
  int          crafted;
  int          tag_errors_sent;

  function automatic logic [131:0] set_block(input logic [63:0] entry);
    if (gen3) return {entry, entry, TAG_CONTROL, TAG_CONTROL};
    return {66'b0, entry, TAG_CONTROL};
  endfunction

  function automatic logic [63:0] random_data();
    return {$urandom(), $urandom()};
  endfunction

  // Queue one set block of line entries: two at Gen 3, one at Gen 2
  function automatic void queue_set_block(input logic [63:0] entry, input bit random_block);
    for (int i = 0; i < (gen3 ? 2 : 1); i++) begin
      line_entries.push_back({random_block ? random_data() : entry, TAG_CONTROL});
    end
  endfunction

  // Queue one SKIP ordered set and the sixteen FEC blocks after it, and record what the lane must
  // deliver. Two FEC entries of an early interval carry line images of a SKIP and a SKIP_END, and one
  // entry of each interval arrives with tag 2'b00.
  function automatic void queue_interval();
    int          kind;
    int          bad_tag_place;
    logic [22:0] seed;
    kind = schedule.exists(far_interval) ? schedule[far_interval] : SET_INTACT;
    seed = far_lfsr ^ (kind == SET_SEED_ERROR ? 23'h000200 << $urandom_range(0, 8) : 23'h0);
    queue_set_block({8{OS_SKIP}}, kind == SET_SKIP_REPLACED);
    queue_set_block({8{OS_SKIP}}, 1'b0);
    queue_set_block(skip_end_entry(seed), kind == SET_SKIP_END_REPLACED);
    set_kind.push_back(kind);
    bad_tag_place = $urandom_range(1, INTERVAL_ENTRIES - 2);
    for (int position = 0; position < INTERVAL_ENTRIES; position++) begin
      logic [63:0] plain;
      logic [63:0] line;
      logic [63:0] key;
      logic [1:0]  tag;
      logic [1:0]  received_tag;
      expected_t   item;
      key = keystream(far_lfsr);
      tag = ($urandom_range(0, 3) == 0) ? TAG_CONTROL : TAG_DATA;
      plain = (tag == TAG_CONTROL && $urandom_range(0, 1) == 0) ? 64'h0 : random_data();
      line = plain ^ key;
      if (far_interval == 0 && position == 3 * BLOCK_ENTRIES + 8) begin
        line = {8{OS_SKIP}};
        tag = TAG_CONTROL;
        crafted++;
      end
      if (far_interval == 1 && position == 5 * BLOCK_ENTRIES + 9) begin
        line = random_data();
        line[7:0] = OS_SKIP_END;
        line[15:8] = OS_SKIP_END;
        line[47:40] = OS_SKIP_END;
        line[55:48] = OS_SKIP_END;
        line[63:56] = OS_SKIP_END;
        tag = TAG_DATA;
        crafted++;
      end
      plain = line ^ key;
      received_tag = tag;
      if (position == bad_tag_place && kind != SET_SKIP_END_REPLACED) begin
        tag = TAG_MARKER;
        received_tag = TAG_NONE;
        tag_errors_sent++;
      end
      line_entries.push_back({line, tag});
      item.interval = far_interval;
      item.position = position;
      item.entry = {plain, received_tag};
      rx_expected.push_back(item);
      far_lfsr = lfsr_advance(far_lfsr);
    end
    far_interval++;
  endfunction

  function automatic logic [131:0] next_far_block();
    logic [65:0] first;
    logic [65:0] second;
    if (!far_data && far_data_request && far_blocks % 4 == 0) begin
      far_data = 1'b1;
      far_interval = 0;
      far_lfsr = 23'($urandom()) | 23'h1;
      line_entries.delete();
    end
    far_blocks++;
    if (!far_data) begin
      logic [63:0] entry;
      entry = {8{OS_TS2}};
      entry[15:8] = 8'h00;
      if (far_blocks % 4 == 1) entry = {8{OS_SYNC}};
      return set_block(entry);
    end
    if (line_entries.size() < 2) queue_interval();
    first = line_entries.pop_front();
    if (!gen3) return {66'b0, first[65:2], first[1:0]};
    second = line_entries.pop_front();
    return {second[65:2], first[65:2], second[1:0], first[1:0]};
  endfunction

  always @(posedge rx_clk) begin
    if (!far_on) begin
      far_held = 0;
      far_blocks = 0;
      far_data = 1'b0;
      phy_rx_data <= '0;
      phy_rx_signal <= 1'b0;
    end else begin
      while (far_held < 32) begin
        far_bits[far_held +: 132] = next_far_block();
        far_held += gen3 ? 132 : 66;
      end
      phy_rx_data <= far_bits[31:0];
      phy_rx_signal <= 1'b1;
      far_bits = far_bits >> 32;
      far_held -= 32;
    end
  end

  // Follow the lane's own transmitter, a few lane cycles late
  logic [3:0] lane_sending;

  always @(posedge rx_clk) begin
    lane_sending <= {lane_sending[2:0], !phy_tx_idle};
    far_on <= lane_sending[3] && lane_sending[0];
  end

  // ---------------------------------------------------------------------------
  // Receive check: every entry that core_rx_* delivers equals what the far end sent, from the first
  // SKIP ordered set after DATA on. Behind a set corrupted past recognition, entries are taken as
  // they come until the next marker.

  typedef enum int {WAIT_FIRST, STRICT, LOST} rx_mode_t;

  rx_mode_t rx_mode;
  int       rx_matched;
  int       rx_lost;
  int       rx_junk;
  int       rx_last_interval;
  int       ready_low;
  bit       ready_stalls;

  function automatic void rx_check(input expected_t item);
    if ({core_rx_data, core_rx_tag} != item.entry) begin
      fail($sformatf("interval %0d entry %0d (E%0d): received %h/%b, sent %h/%b", item.interval,
                     item.position, item.position % BLOCK_ENTRIES, core_rx_data, core_rx_tag,
                     item.entry[65:2], item.entry[1:0]));
    end
    if (core_rx_block_start != (item.position % BLOCK_ENTRIES == 0)) begin
      fail($sformatf("interval %0d entry %0d: core_rx_block_start %b", item.interval, item.position,
                     core_rx_block_start));
    end
    if (core_rx_after_skip != (item.position == 0)) begin
      fail($sformatf("interval %0d entry %0d: core_rx_after_skip %b", item.interval, item.position,
                     core_rx_after_skip));
    end
    rx_matched++;
    rx_last_interval = item.interval;
  endfunction

  // Drop expectations up to the first entry after the next marker that the far end sent
  function automatic void rx_resume();
    while (rx_expected.size() != 0 &&
           !(rx_expected[0].position == 0 && set_kind[rx_expected[0].interval] != SET_SKIP_END_REPLACED)) begin
      void'(rx_expected.pop_front());
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && core_rx_valid) begin
      if (ready_low > 2) fail($sformatf("entry sent %0d cycles after core_rx_ready fell", ready_low));
      case (rx_mode)
        WAIT_FIRST: begin
          if (!core_rx_after_skip) begin
            fail($sformatf("entry %h delivered before the first SKIP ordered set", core_rx_data));
          end else if (rx_expected.size() == 0 || rx_expected[0].interval != 0) begin
            fail("first marker before the far end's first SKIP ordered set");
          end else begin
            rx_check(rx_expected.pop_front());
            rx_mode = STRICT;
          end
        end
        STRICT: begin
          if (rx_expected.size() == 0) begin
            fail($sformatf("entry %h delivered beyond what was sent", core_rx_data));
          end else if (rx_expected[0].position != 0) begin
            rx_check(rx_expected.pop_front());
          end else begin
            case (set_kind[rx_expected[0].interval])
              SET_SKIP_END_REPLACED: begin
                rx_mode = LOST;
                rx_lost++;
                void'(rx_expected.pop_front());
                rx_resume();
              end
              SET_SKIP_REPLACED: begin
                if (core_rx_after_skip) begin
                  rx_check(rx_expected.pop_front());
                end else begin
                  rx_junk++;
                  if (rx_junk > 2) fail("more than one block delivered in place of a SKIP block");
                end
              end
              default: rx_check(rx_expected.pop_front());
            endcase
          end
        end
        default: begin
          if (core_rx_after_skip) begin
            rx_mode = STRICT;
            rx_check(rx_expected.pop_front());
          end else begin
            rx_lost++;
          end
        end
      endcase
    end
  end

  // Take entries with short stalls of core_rx_ready
  always @(posedge core_clk) begin
    if (ready_stalls && $urandom_range(0, 15) == 0) core_rx_ready <= !core_rx_ready;
    if (ready_stalls && !core_rx_ready && $urandom_range(0, 2) == 0) core_rx_ready <= 1'b1;
    if (!ready_stalls) core_rx_ready <= 1'b1;
    ready_low <= core_rx_ready ? 0 : ready_low + 1;
  end

  // ---------------------------------------------------------------------------
  // Transmit feed: answer each credit with the next entry of a stream of FEC blocks

  int          credits;
  int          tx_sequence;
  logic [65:0] tx_sent[$];

  always @(posedge core_clk) begin
    core_tx_valid <= 1'b0;
    core_tx_block_start <= 1'b0;
    if (!core_rst_n || core_sts_state != LANE_DATA) begin
      credits = 0;
      tx_sequence = 0;
    end else begin
      if (core_tx_ready) credits++;
      if (credits > 0) begin
        logic [63:0] data;
        logic [1:0]  tag;
        int          index;
        index = tx_sequence % BLOCK_ENTRIES;
        tag = ($urandom_range(0, 3) == 0) ? TAG_CONTROL : TAG_DATA;
        data = (tag == TAG_CONTROL) ? 64'h0 : random_data();
        if (index == BLOCK_ENTRIES - 1) data[63:32] = '0;
        core_tx_data <= data;
        core_tx_tag <= tag;
        core_tx_valid <= 1'b1;
        core_tx_block_start <= index == 0;
        tx_sent.push_back({data, tag});
        tx_sequence++;
        credits--;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Transmit line check: cut phy_tx_data into blocks from the start of the pattern, check the
  // training sets, the first read, the SKIP schedule, the seeds and every FEC entry

  typedef enum int {LINE_TRAINING, LINE_SKIP, LINE_FEC} line_mode_t;

  line_mode_t  line_mode;
  logic [263:0] line_bits;
  int          line_held;
  int          line_block;
  int          line_entry;
  int          line_skips;
  int          line_sets;
  int          line_ends;
  int          line_total;
  int          line_checked;
  logic [22:0] line_lfsr;
  bit          line_live;
  bit          line_hold;
  longint      block_time[$];
  int          first_read_block;
  longint      first_read_time;
  logic [BLOCK_COUNT_BITS-1:0] start_count_given;

  function automatic void line_training_entry(input logic [65:0] entry);
    logic [63:0] data;
    bit          known;
    data = entry[65:2];
    known = code_bytes(data, OS_SYNC, 8'hFF) >= 6 || code_bytes(data, OS_SLOS1, 8'hFF) >= 6 ||
            code_bytes(data, OS_SLOS2, 8'hFF) >= 6;
    if (code_bytes(data, OS_TS1, 8'hFD) >= 6 || code_bytes(data, OS_TS2, 8'hFD) >= 6) begin
      known = 1'b1;
      if (data[15:8] != {7'b0, core_ctl_lane}) fail($sformatf("training set %h with the wrong lane", data));
    end
    if (!known || entry[1:0] != TAG_CONTROL) begin
      fail($sformatf("line block %0d: %h/%b is no training set", line_block, data, entry[1:0]));
    end
    if (line_block == 0 && code_bytes(data, OS_SYNC, 8'hFF) != 8) begin
      fail($sformatf("pattern starts with %h, not SYNC", data));
    end
  endfunction

  // Take one entry of a SKIP ordered set; a SKIP_END starts the next sixteen FEC blocks
  function automatic void line_set_entry(input logic [65:0] entry);
    logic [63:0] data;
    data = entry[65:2];
    if (entry[1:0] != TAG_CONTROL) fail($sformatf("line block %0d: set tag %b", line_block, entry[1:0]));
    if (code_bytes(data, OS_SKIP, 8'hFF) == 8) begin
      line_skips++;
    end else if (code_bytes(data, OS_SKIP_END, 8'hE3) == 5) begin
      if (line_skips != SKIP_BLOCKS_SENT * (gen3 ? 2 : 1)) begin
        fail($sformatf("SKIP ordered set with %0d SKIP entries", line_skips));
      end
      if (line_sets == 0 && data[39:16] != {1'b0, LFSR_START}) begin
        fail($sformatf("first seed %h, not the scrambler's start", data[38:16]));
      end
      if (line_sets != 0 && data[39:16] != {1'b0, line_lfsr}) begin
        fail($sformatf("seed %h, scrambler at %h", data[38:16], line_lfsr));
      end
      line_lfsr = data[38:16];
      line_sets++;
      line_ends++;
      if (!gen3 || line_ends == 2) begin
        line_mode = LINE_FEC;
        line_entry = 0;
      end
    end else begin
      fail($sformatf("line block %0d: %h where a SKIP ordered set is due", line_block, data));
    end
  endfunction

  function automatic void line_fec_entry(input logic [65:0] entry);
    logic [63:0] data;
    logic [65:0] expected;
    data = entry[65:2] ^ keystream(line_lfsr);
    line_lfsr = lfsr_advance(line_lfsr);
    if (line_hold) begin
    end else if (tx_sent.size() == 0) begin
      fail($sformatf("line entry %h sent before the lane took it", data));
    end else begin
      expected = tx_sent.pop_front();
      if (line_entry % BLOCK_ENTRIES == BLOCK_ENTRIES - 1) expected[65:34] = data[63:32];
      if ({data, entry[1:0]} != expected) begin
        fail($sformatf("line FEC entry E%0d is %h/%b, expected %h/%b", line_entry % BLOCK_ENTRIES, data,
                       entry[1:0], expected[65:2], expected[1:0]));
      end
      line_checked++;
    end
    line_entry++;
    if (line_entry == INTERVAL_ENTRIES) begin
      line_mode = LINE_SKIP;
      line_skips = 0;
      line_ends = 0;
    end
  endfunction

  function automatic void line_entry_take(input logic [65:0] entry);
    case (line_mode)
      LINE_TRAINING: begin
        if (entry[1:0] == TAG_CONTROL && code_bytes(entry[65:2], OS_SKIP, 8'hFF) == 8) begin
          first_read_block = line_block;
          first_read_time = block_time[line_block];
          line_mode = LINE_SKIP;
          line_skips = 0;
          line_ends = 0;
          line_set_entry(entry);
        end else begin
          line_training_entry(entry);
        end
      end
      LINE_SKIP: line_set_entry(entry);
      default:   line_fec_entry(entry);
    endcase
  endfunction

  // Cut words into blocks. A block's time is that of the edge that launches the word holding its
  // first bit.
  always @(posedge tx_clk) begin
    int block_bits;
    block_bits = gen3 ? 132 : 66;
    if (phy_tx_idle) begin
      line_live = 1'b0;
    end else begin
      if (!line_live) begin
        line_live = 1'b1;
        line_mode = LINE_TRAINING;
        line_held = 0;
        line_total = 0;
        line_block = 0;
        line_sets = 0;
        line_entry = 0;
        first_read_block = -1;
        line_hold = 1'b0;
        tx_sent.delete();
        block_time.delete();
      end
      while (block_time.size() * block_bits < line_total + 32) block_time.push_back($time);
      line_bits[line_held +: 32] = phy_tx_data;
      line_held += 32;
      line_total += 32;
      while (line_held >= block_bits) begin
        if (gen3) begin
          line_entry_take({line_bits[67:4], line_bits[1:0]});
          line_entry_take({line_bits[131:68], line_bits[3:2]});
        end else begin
          line_entry_take({line_bits[65:2], line_bits[1:0]});
        end
        line_bits = line_bits >> block_bits;
        line_held -= block_bits;
        line_block++;
      end
    end
  end

  // Record each step of core_sts_block_count while the pattern runs before its first read
  typedef struct {
    longint                      time_ps;
    logic [BLOCK_COUNT_BITS-1:0] count;
  } count_step_t;

  count_step_t count_steps[$];
  logic [BLOCK_COUNT_BITS-1:0] count_last;

  always @(posedge core_clk) begin
    count_last <= core_sts_block_count;
    if (core_rst_n && line_live && first_read_block < 0 && core_sts_block_count != count_last) begin
      count_step_t step;
      step.time_ps = $time;
      step.count = core_sts_block_count;
      count_steps.push_back(step);
      if (core_sts_block_count != count_last + 1'b1) begin
        fail($sformatf("core_sts_block_count steps from %0d to %0d", count_last, core_sts_block_count));
      end
    end
  end

  // The count shows the blocks requested so far, so it steps to v at the request of block v - 1,
  // which leads that block's first word on the line by two lane cycles. The step then crosses
  // through the Gray register, two synchronizer flops and the output register, which takes at
  // least one core cycle and at most one lane cycle and four core cycles.
  longint count_latency_min;
  longint count_latency_max;
  int     count_checked;

  task automatic check_block_count(input string label);
    longint earliest;
    longint latest;
    earliest = -4 * lane_half_ps + 2 * core_half_ps;
    latest = -2 * lane_half_ps + 8 * core_half_ps;
    count_latency_min = 64'd1 << 40;
    count_latency_max = -(64'd1 << 40);
    foreach (count_steps[i]) begin
      longint best;
      bit     found;
      found = 1'b0;
      best = 0;
      foreach (block_time[k]) begin
        if (k % 32 == 5'(count_steps[i].count - 1'b1)) begin
          longint latency;
          latency = count_steps[i].time_ps - block_time[k];
          if (!found || (latency < 0 ? -latency : latency) < (best < 0 ? -best : best)) best = latency;
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("%s: core_sts_block_count %0d with no such block on the line", label, count_steps[i].count));
      end else begin
        if (best < count_latency_min) count_latency_min = best;
        if (best > count_latency_max) count_latency_max = best;
        if (best < earliest || best > latest) begin
          fail($sformatf("%s: core_sts_block_count steps to %0d at %0d ps from its request's block on the line, outside %0d to %0d ps",
                         label, count_steps[i].count, best, earliest, latest));
        end
        count_checked++;
      end
    end
    $display("%s: %0d steps of core_sts_block_count, %0d to %0d ps after the line start of each requested block",
             label, count_steps.size(), count_latency_min, count_latency_max);
    count_steps.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Sequences

  longint data_time;

  task automatic wait_state(input logic [2:0] code, input int limit, input string label);
    int waited;
    waited = 0;
    while (core_sts_state != code && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (core_sts_state != code) fail($sformatf("%s: state %b not reached in %0d cycles, at %b", label, code, limit, core_sts_state));
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // The first read comes at the start count given plus 31 modulo 32, 31 to 32 request intervals
  // after the count was sampled a few core cycles before DATA (at least 203.2 ns at Gen 3 and
  // 201.6 ns at Gen 2, at most 211.2 ns). The line shows it up to two lane cycles after the read,
  // and DATA is seen here one core cycle late.
  task automatic check_first_read(input string label);
    longint earliest;
    longint latest;
    longint after_data;
    int     waited;
    waited = 0;
    while (first_read_block < 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (first_read_block < 0) begin
      fail($sformatf("%s: no SKIP ordered set on the line %0d cycles after DATA", label, waited));
      return;
    end
    after_data = first_read_time - data_time;
    earliest = 29 * 6600 - 4 * lane_half_ps - 2 * core_half_ps;
    latest = 31 * 6600 + 8 * lane_half_ps + 8 * core_half_ps;
    $display("%s: first read at line block %0d, %0d ps after DATA, start count given %0d", label,
             first_read_block, after_data, start_count_given);
    if (first_read_block % 32 != (int'(start_count_given) + START_LEAD_BLOCKS) % 32) begin
      fail($sformatf("%s: first read at block %0d, start count given %0d", label, first_read_block, start_count_given));
    end
    if (after_data < earliest || after_data > latest) begin
      fail($sformatf("%s: first read %0d ps after DATA, outside %0d to %0d ps", label, after_data, earliest, latest));
    end
    check_block_count(label);
  endtask

  // Train to DATA against the far end, then ask the far end for data
  task automatic train(input string label);
    rx_mode = WAIT_FIRST;
    core_ctl_enable <= 1'b1;
    wait_state(LANE_TS2, 60000, label);
    while (!core_sts_train_done && core_sts_state == LANE_TS2) @(posedge core_clk);
    data_go_given = 1'b1;
    core_ctl_data_go <= 1'b1;
    @(posedge core_clk);
    start_count_given = core_ctl_start_count;
    wait_state(LANE_DATA, 10, label);
    data_time = $time;
    core_ctl_data_go <= 1'b0;
    $display("%s: DATA, partner lane %0d, polarity %0d", label, core_sts_partner_lane, core_sts_polarity);
    if (core_sts_partner_lane != 1'b0 || core_sts_polarity || phy_rate != gen3) begin
      fail($sformatf("%s: partner lane, polarity or rate wrong", label));
    end
    wait_cycles(150);
    rx_expected.delete();
    set_kind.delete();
    far_data_request = 1'b1;
    check_first_read(label);
  endtask

  // Wait until the receive check has matched the first entry of an interval
  task automatic receive_until(input int interval, input string label);
    int waited;
    waited = 0;
    while ((rx_mode != STRICT || rx_last_interval < interval) && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    if (rx_last_interval < interval) fail($sformatf("%s: interval %0d not received", label, interval));
    else $display("%s: %0d entries received as sent, through interval %0d", label, rx_matched, interval);
  endtask

  // Leave traffic before a reset: stop the far end's data and the line comparison
  task automatic stop_traffic();
    far_data_request = 1'b0;
    data_go_given = 1'b0;
    rx_last_interval = -1;
  endtask

  task automatic check_counts(input string label, input int seed_mismatches);
    if (underruns != 0 || overflows != 0 || mismatches != seed_mismatches) begin
      fail($sformatf("%s: %0d underruns, %0d overflows, %0d seed mismatches (%0d expected)", label, underruns,
                     overflows, mismatches, seed_mismatches));
    end
  endtask

  // SKIP ordered sets corrupted past recognition, and seeds with one bit error in step
  task automatic receive_case();
    string label;
    label = gen3 ? "Gen 3 receive" : "Gen 2 receive";
    schedule[1] = SET_SEED_ERROR;
    schedule[3] = SET_SKIP_REPLACED;
    schedule[4] = SET_SKIP_END_REPLACED;
    schedule[6] = SET_SEED_ERROR;
    ready_stalls = 1'b1;
    train(label);
    receive_until(8, label);
    $display("%s: %0d crafted line images and %0d tags of 2'b00 delivered, %0d entries taken while framing was lost",
             label, crafted, tag_errors_sent, rx_lost + rx_junk);
    check_counts(label, 4);
    if (rx_lost == 0) fail($sformatf("%s: framing never lost", label));
  endtask

  // Reset the core in mid-traffic with core_ctl_enable low, then with it high
  task automatic core_reset_case();
    int    waited;
    int    retrains_before;
    string label;
    label = "core reset";
    train("before the core reset");
    receive_until(2, "before the core reset");
    for (int round = 0; round < 2; round++) begin
      wait_cycles($urandom_range(20, 300));
      line_hold = 1'b1;
      stop_traffic();
      core_rst_n <= 1'b0;
      core_ctl_enable <= round == 1;
      wait_cycles(4);
      for (int cycle = 0; cycle < 60; cycle++) begin
        if (core_tx_ready || core_rx_valid) fail("the lane takes or gives entries in core reset");
        @(posedge core_clk);
      end
      core_rst_n <= 1'b1;
      underruns = 0;
      overflows = 0;
      mismatches = 0;
      retrains_before = retrains;
      @(posedge core_clk);
      @(posedge core_clk);
      if (core_sts_state != LANE_IDLE) fail($sformatf("state %b in the first cycle after the core reset", core_sts_state));
      waited = 0;
      while (!core_sts_start_ready && waited < 600) begin
        if (core_sts_state != LANE_IDLE || core_sts_block_lock) fail("lane leaves IDLE or holds lock early after the core reset");
        @(posedge core_clk);
        waited++;
      end
      if (round == 0) begin
        if (core_sts_start_ready || core_sts_state != LANE_IDLE || line_live) begin
          fail("training starts with core_ctl_enable low");
        end
        $display("%s with core_ctl_enable low: IDLE and electrical idle for %0d cycles", label, waited);
        core_ctl_enable <= 1'b1;
        waited = 0;
        while (!core_sts_start_ready && waited < 40) begin
          @(posedge core_clk);
          waited++;
        end
        $display("%s: lane ready %0d cycles after enable", label, waited);
        if (waited > 20) fail($sformatf("%s: lane ready %0d cycles after enable", label, waited));
      end else begin
        $display("%s with core_ctl_enable high: lane ready %0d cycles after the reset", label, waited);
        if (waited < 256 || waited > 276) fail($sformatf("%s: IDLE held %0d cycles, 256 warm-reset cycles expected", label, waited));
      end
      if (retrains != retrains_before) fail($sformatf("%s: %0d retrains", label, retrains - retrains_before));
      train(label);
      receive_until(2, label);
      check_counts(label, 0);
    end
  endtask

  // Reset the receive side, then the transmit side, in mid-traffic
  task automatic lane_reset_case();
    int    retrains_before;
    string label;
    train("before the lane resets");
    receive_until(2, "before the lane resets");
    for (int domain = 0; domain < 2; domain++) begin
      label = domain == 0 ? "receive reset" : "transmit reset";
      wait_cycles($urandom_range(20, 300));
      retrains_before = retrains;
      line_hold = 1'b1;
      if (domain == 0) rx_rst_n <= 1'b0;
      else tx_rst_n <= 1'b0;
      wait_cycles(60);
      rx_rst_n <= 1'b1;
      tx_rst_n <= 1'b1;
      stop_traffic();
      wait_state(LANE_IDLE, 200, label);
      wait_cycles(100);
      if (retrains - retrains_before != 1) fail($sformatf("%s: %0d retrains", label, retrains - retrains_before));
      train(label);
      receive_until(2, label);
      check_counts(label, 0);
    end
  endtask

  // Start after the clocks have taken their seed and rate
  initial begin
    #1;
    errors = 0;
    retrains = 0;
    underruns = 0;
    overflows = 0;
    mismatches = 0;
    crafted = 0;
    tag_errors_sent = 0;
    rx_matched = 0;
    rx_lost = 0;
    rx_junk = 0;
    rx_last_interval = -1;
    rx_mode = WAIT_FIRST;
    far_data_request = 1'b0;
    data_go_given = 1'b0;
    ready_stalls = 1'b0;
    line_hold = 1'b0;
    count_checked = 0;
    if (!$value$plusargs("test=%s", test)) test = "receive";
    core_ctl_rate = gen3;
    $display("Lane partition bench, case %s at Gen %0d, seed %0d, lane clocks %.3f and %.3f ps", test,
             gen3 ? 3 : 2, seed, 2.0 * rx_half, 2.0 * tx_half);
    repeat (20) @(posedge rx_clk);
    core_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    tx_rst_n <= 1'b1;

    case (test)
      "receive":     receive_case();
      "core_reset":  core_reset_case();
      "lane_resets": lane_reset_case();
      default:       fail($sformatf("unknown case '%s'", test));
    endcase

    if (count_checked == 0) fail("core_sts_block_count never checked against the line");
    if (line_checked == 0) fail("no FEC entry checked on the line");
    if (rx_matched == 0) fail("no entry received");
    if (scan_out != '0) fail("scan_out is not tied low");
    $display("%0d entries received as sent, %0d FEC entries checked on the line", rx_matched, line_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd200_000_000);
    $display("BENCH FAIL watchdog expired");
    $finish;
  end

endmodule
