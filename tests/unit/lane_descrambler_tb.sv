// Descrambler and training monitor unit bench

`timescale 1ps / 1ps

module lane_descrambler_tb;
  import brubru_pkg::*;

  localparam int PERIOD_PS = 1600;

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        rx_core_rst_n;
  assign rx_core_rst_n = rx_rst_n;
  logic        framing_enable = 1'b0;
  logic [63:0] align_data = '0;
  logic [1:0]  align_tag = '0;
  logic        align_valid = 1'b0;
  logic        align_second = 1'b0;
  logic        block_lock = 1'b0;
  logic [63:0] desc_data;
  logic [1:0]  desc_tag;
  logic        desc_valid;
  logic        desc_marker;
  logic        seed_mismatch_toggle;
  logic        slos2_seen;
  logic        ts1_seen;
  logic        ts2_seen;
  logic        partner_lane;

  lane_descrambler dut (.*);

  lane_rx_monitor u_monitor (.*);

  always #(PERIOD_PS / 2) rx_clk = ~rx_clk;

  // Expected output: a marker, an entry that must match, or one that must not
  typedef enum int {MARKER, MATCH, MISMATCH} kind_t;

  typedef struct {
    kind_t       kind;
    logic [1:0]  tag;
    logic [63:0] data;
  } expect_t;

  expect_t     expected[$];
  logic        gen3;
  logic [22:0] scrambler;
  int          errors;
  int          mismatches;
  int          outputs;

  // One LFSR step per data bit
  function automatic logic [63:0] scramble(input logic [63:0] data);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = data[i] ^ scrambler[22];
      scrambler = {scrambler[21:0], scrambler[22] ^ scrambler[20] ^ scrambler[15] ^
                   scrambler[7] ^ scrambler[4] ^ scrambler[1]};
    end
    return result;
  endfunction

  function automatic logic [63:0] set_bytes(input logic [7:0] code);
    return {8{code}};
  endfunction

  // Corrupt a number of distinct bytes
  function automatic logic [63:0] corrupt(input logic [63:0] data, input int count,
                                          input logic [7:0] keep_mask);
    int done;
    done = 0;
    for (int i = 0; i < 8 && done < count; i++) begin
      if (!keep_mask[i]) begin
        data[8*i +: 8] = ~data[8*i +: 8];
        done++;
      end
    end
    return data;
  endfunction

  // Drive one entry, with idle cycles between entries as the aligner leaves them
  task automatic drive(input logic [63:0] data, input logic [1:0] tag, input logic second);
    @(posedge rx_clk);
    align_valid  <= 1'b1;
    align_data   <= data;
    align_tag    <= tag;
    align_second <= second;
    @(posedge rx_clk);
    align_valid  <= 1'b0;
    align_data   <= {$urandom(), $urandom()};
    if (!gen3 || second) begin
      repeat ($urandom_range(0, 2)) @(posedge rx_clk);
    end
  endtask

  // One line block: one entry at Gen 2, the same entry twice at Gen 3
  task automatic send_set(input logic [63:0] data);
    drive(data, TAG_CONTROL, 1'b0);
    if (gen3) drive(data, TAG_CONTROL, 1'b1);
  endtask

  task automatic send_skip_set(input int skips, input logic [22:0] seed, input bit seed_error,
                               input bit marker_expected);
    logic [63:0] skip_end;
    expect_t     item;
    for (int i = 0; i < skips; i++) send_set(set_bytes(OS_SKIP));
    skip_end = set_bytes(OS_SKIP_END);
    skip_end[39:16] = {1'b0, seed ^ (seed_error ? 23'h000400 : 23'h0)};
    if (marker_expected) begin
      item.kind = MARKER;
      expected.push_back(item);
    end
    send_set(skip_end);
  endtask

  // One FEC block, scrambled, with the given check on each entry
  task automatic send_fec_block(input kind_t kind);
    expect_t item;
    for (int e = 0; e < BLOCK_ENTRIES; e++) begin
      item.kind = kind;
      item.tag = ($urandom_range(0, 3) == 0) ? TAG_CONTROL : TAG_DATA;
      item.data = {$urandom(), $urandom()};
      expected.push_back(item);
      drive(scramble(item.data), item.tag, gen3 && (e % 2 == 1));
    end
  endtask

  // The FEC blocks between two SKIP ordered sets
  task automatic send_interval(input kind_t kind);
    for (int b = 0; b < SKIP_INTERVAL; b++) send_fec_block(kind);
  endtask

  // Check every output against the expected list
  always @(posedge rx_clk) begin
    if (rx_rst_n && desc_valid) begin
      outputs++;
      if (expected.size() == 0) begin
        $display("FAIL: unexpected output %h marker %b", desc_data, desc_marker);
        errors++;
      end else begin
        expect_t item;
        item = expected.pop_front();
        if (desc_marker != (item.kind == MARKER)) begin
          $display("FAIL: marker %b where %s was expected", desc_marker, item.kind.name());
          errors++;
        end else if (item.kind == MATCH && {desc_tag, desc_data} != {item.tag, item.data}) begin
          if (errors < 10) begin
            $display("FAIL: entry %h/%b, expected %h/%b", desc_data, desc_tag, item.data, item.tag);
          end
          errors++;
        end else if (item.kind == MISMATCH && desc_data == item.data) begin
          $display("FAIL: entry descrambled before the LFSR was reloaded");
          errors++;
        end
      end
    end
  end

  always @(seed_mismatch_toggle) if (rx_rst_n) mismatches++;

  task automatic expect_flags(input string label, input logic slos2, input logic ts1,
                              input logic ts2);
    repeat (2) @(posedge rx_clk);
    if ({slos2_seen, ts1_seen, ts2_seen} != {slos2, ts1, ts2}) begin
      $display("FAIL: %s: seen flags %b%b%b, expected %b%b%b", label, slos2_seen, ts1_seen,
               ts2_seen, slos2, ts1, ts2);
      errors++;
    end
  endtask

  // Training status: counts of eight, byte-count recognition, partner lane, clear on loss
  task automatic training(input int partner);
    logic [63:0] ts1;
    logic [63:0] ts2;
    string       rate_label;
    rate_label = gen3 ? "Gen 3" : "Gen 2";
    ts1 = set_bytes(OS_TS1);
    ts2 = set_bytes(OS_TS2);
    ts1[15:8] = 8'(partner);
    ts2[15:8] = 8'(partner);
    block_lock = 1'b1;
    send_set(set_bytes(OS_SYNC));
    for (int i = 0; i < 3; i++) send_set(set_bytes(OS_SLOS1));
    for (int i = 0; i < 7; i++) send_set(corrupt(set_bytes(OS_SLOS2), i % 3, 8'h00));
    send_set(corrupt(set_bytes(OS_SLOS2), 3, 8'h00));
    expect_flags({rate_label, ", seven SLOS2 and a bad one"}, 1'b0, 1'b0, 1'b0);
    send_set(set_bytes(OS_SYNC));
    send_set(set_bytes(OS_SLOS2));
    expect_flags({rate_label, ", eight SLOS2"}, 1'b1, 1'b0, 1'b0);
    for (int i = 0; i < 4; i++) send_set(corrupt(ts1, 1, 8'h02));
    for (int i = 0; i < 3; i++) send_set(ts2);
    expect_flags({rate_label, ", seven TS1 or TS2"}, 1'b1, 1'b0, 1'b0);
    send_set(ts1);
    expect_flags({rate_label, ", eight TS1 or TS2"}, 1'b1, 1'b1, 1'b0);
    if (partner_lane != 1'(partner)) begin
      $display("FAIL: %s: partner lane %b, expected %0d", rate_label, partner_lane, partner);
      errors++;
    end
    for (int i = 0; i < 4; i++) send_set(ts2);
    expect_flags({rate_label, ", seven TS2"}, 1'b1, 1'b1, 1'b0);
    send_set(ts2);
    expect_flags({rate_label, ", eight TS2"}, 1'b1, 1'b1, 1'b1);
    @(posedge rx_clk);
    block_lock = 1'b0;
    expect_flags({rate_label, ", loss of lock"}, 1'b0, 1'b0, 1'b0);
    if (partner_lane) begin
      $display("FAIL: %s: partner lane kept after loss of lock", rate_label);
      errors++;
    end
    $display("%s training status: flags at the eighth block, cleared on loss of lock", rate_label);
  endtask

  // Framing, SKIP removal, descrambling and the reseed rule
  task automatic framing();
    string       rate_label;
    int          start_mismatches;
    logic [22:0] seed;
    rate_label = gen3 ? "Gen 3" : "Gen 2";
    block_lock = 1'b1;
    framing_enable = 1'b1;
    start_mismatches = mismatches;

    // Start on the first SKIP_END, after training blocks and a stray FEC block
    for (int i = 0; i < 4; i++) send_set(set_bytes(OS_TS2));
    scrambler = 23'h1234;
    for (int e = 0; e < BLOCK_ENTRIES; e++) drive(scramble({$urandom(), $urandom()}), TAG_DATA, gen3 && (e % 2 == 1));
    scrambler = LFSR_START;
    send_skip_set(2, scrambler, 1'b0, 1'b1);
    send_interval(MATCH);

    // Keep step through SKIP ordered sets of one to three SKIP blocks, one with two bad bytes
    for (int skips = 1; skips <= 3; skips++) begin
      send_skip_set(skips, scrambler, 1'b0, 1'b1);
      send_interval(MATCH);
    end
    send_set(corrupt(set_bytes(OS_SKIP), 2, 8'h00));
    send_skip_set(0, scrambler, 1'b0, 1'b1);
    send_interval(MATCH);
    if (mismatches != start_mismatches) begin
      $display("FAIL: %s: seed mismatch reported in step", rate_label);
      errors++;
    end
    $display("%s framing: SKIP ordered sets removed, one marker each, data descrambled", rate_label);

    // A single bad seed costs nothing
    send_skip_set(2, scrambler, 1'b1, 1'b1);
    send_interval(MATCH);
    send_skip_set(2, scrambler, 1'b0, 1'b1);
    send_interval(MATCH);
    if (mismatches != start_mismatches + 1) begin
      $display("FAIL: %s: %0d mismatches for one bad seed", rate_label, mismatches - start_mismatches);
      errors++;
    end

    // A new seed is taken at the second SKIP_END that disagrees
    seed = 23'h5A5A5;
    scrambler = seed;
    send_skip_set(2, scrambler, 1'b0, 1'b1);
    send_interval(MISMATCH);
    send_skip_set(2, scrambler, 1'b0, 1'b1);
    send_interval(MATCH);
    send_skip_set(2, scrambler, 1'b0, 1'b1);
    send_interval(MATCH);
    if (mismatches != start_mismatches + 3) begin
      $display("FAIL: %s: %0d mismatches, expected 3", rate_label, mismatches - start_mismatches);
      errors++;
    end
    $display("%s reseed: one bad seed ignored, reloaded at the second disagreement", rate_label);

    // Disabling framing stops the output until the next SKIP_END
    framing_enable = 1'b0;
    repeat (3) @(posedge rx_clk);
    framing_enable = 1'b1;
    for (int e = 0; e < 5; e++) drive(scramble({$urandom(), $urandom()}), TAG_DATA, gen3 && (e % 2 == 1));
    scrambler = 23'h0F0F0;
    send_skip_set(1, scrambler, 1'b0, 1'b1);
    send_fec_block(MATCH);
    repeat (10) @(posedge rx_clk);
    framing_enable = 1'b0;
    block_lock = 1'b0;
    repeat (3) @(posedge rx_clk);
    if (expected.size() != 0) begin
      $display("FAIL: %s: %0d outputs missing", rate_label, expected.size());
      errors++;
      expected.delete();
    end
  endtask

  initial begin
    errors = 0;
    mismatches = 0;
    outputs = 0;
    $display("Descrambler and training monitor bench");
    repeat (4) @(posedge rx_clk);
    rx_rst_n = 1'b1;
    for (int rate = 1; rate >= 0; rate--) begin
      gen3 = 1'(rate);
      training(rate);
      framing();
    end
    if (outputs == 0) begin
      $display("FAIL: no output");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS lane_descrambler_tb");
    end else begin
      $display("FAIL lane_descrambler_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'(PERIOD_PS) * 64'd200_000);
    $display("FAIL lane_descrambler_tb: watchdog expired");
    $finish;
  end

endmodule
