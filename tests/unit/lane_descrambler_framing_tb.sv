// Receive framing unit bench

`timescale 1ps / 1ps

module lane_descrambler_framing_tb;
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
  logic [63:0] desc_data;
  logic [1:0]  desc_tag;
  logic        desc_valid;
  logic        desc_marker;
  logic        seed_mismatch_toggle;

  lane_descrambler dut (.*);

  always #(PERIOD_PS / 2) rx_clk = ~rx_clk;

  // Expected output: a marker, an entry that must match, or whatever framing lost gives up
  // to the next marker
  typedef enum int {MARKER, MATCH, ANY} kind_t;

  // Entries whose line image is built on purpose
  typedef enum int {PLAIN, SKIP_END_PAYLOAD, SKIP_PAYLOAD, IDLE_SKIP_END} image_t;

  typedef struct {
    kind_t       kind;
    logic [1:0]  tag;
    logic [63:0] data;
  } expect_t;

  expect_t     expected[$];
  string       test;
  logic        gen3;
  string       rate_label;
  logic [22:0] scrambler;
  int          errors;
  int          mismatches;
  int          outputs;
  int          lost_outputs;
  int          crafted;
  bit          unchecked;

  // ---------------------------------------------------------------------------
  // Scrambler model

  function automatic logic [22:0] lfsr_step(input logic [22:0] state);
    return {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
  endfunction

  function automatic logic [22:0] lfsr_back(input logic [22:0] state);
    return {state[0] ^ state[21] ^ state[16] ^ state[8] ^ state[5] ^ state[2], state[22:1]};
  endfunction

  function automatic logic [63:0] keystream(input logic [22:0] state);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = state[22];
      state = lfsr_step(state);
    end
    return result;
  endfunction

  // Scramble one entry and advance the model
  function automatic logic [63:0] scramble(input logic [63:0] data);
    logic [63:0] result;
    result = data ^ keystream(scrambler);
    for (int i = 0; i < 64; i++) scrambler = lfsr_step(scrambler);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Line drive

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

  // A control block of random data in place of an ordered set block
  task automatic send_random_block();
    drive({$urandom(), $urandom()}, TAG_CONTROL, 1'b0);
    if (gen3) drive({$urandom(), $urandom()}, TAG_CONTROL, 1'b1);
  endtask

  function automatic logic [63:0] skip_end_entry(input logic [22:0] seed);
    logic [63:0] entry;
    entry = {8{OS_SKIP_END}};
    entry[39:16] = {1'b0, seed};
    return entry;
  endfunction

  function automatic void expect_kind(input kind_t kind);
    expect_t item;
    item.kind = kind;
    expected.push_back(item);
  endfunction

  // Two SKIP blocks and a SKIP_END, its seed with one bit wrong on request
  task automatic send_skip_set(input bit seed_error);
    send_set({8{OS_SKIP}});
    send_set({8{OS_SKIP}});
    expect_kind(MARKER);
    send_set(skip_end_entry(scrambler ^ (seed_error ? 23'h000400 : 23'h0)));
  endtask

  // One FEC block, with a built line image at one entry
  task automatic send_fec_block(input image_t image, input int place);
    expect_t     item;
    logic [63:0] line;
    logic [63:0] key;
    for (int e = 0; e < BLOCK_ENTRIES; e++) begin
      item.kind = MATCH;
      item.tag  = ($urandom_range(0, 3) == 0) ? TAG_CONTROL : TAG_DATA;
      item.data = {$urandom(), $urandom()};
      if (e == place && image != PLAIN) begin
        key  = keystream(scrambler);
        line = {$urandom(), $urandom()};
        case (image)
          // Payload whose line image has the SKIP_END code in bytes 0, 1, 5 and 6
          SKIP_END_PAYLOAD: begin
            line[7:0]   = OS_SKIP_END;
            line[15:8]  = OS_SKIP_END;
            line[47:40] = OS_SKIP_END;
            line[55:48] = OS_SKIP_END;
            item.tag    = TAG_DATA;
          end
          SKIP_PAYLOAD: begin
            line     = {8{OS_SKIP}};
            item.tag = TAG_DATA;
          end
          // An idle E23 is zero in bytes 0 to 3 and carries parity in bytes 4 to 7. The
          // keystream puts the code into bytes 0 and 1, and the parity into bytes 5 and 6.
          IDLE_SKIP_END: begin
            line[31:0]  = key[31:0];
            line[47:40] = OS_SKIP_END;
            line[55:48] = OS_SKIP_END;
            item.tag    = TAG_CONTROL;
            if (key[15:0] != {2{OS_SKIP_END}}) begin
              $display("FAIL: %s: bench keystream %h does not hold the code", rate_label, key);
              errors++;
            end
          end
          default: ;
        endcase
        item.data = line ^ key;
        crafted++;
      end
      if (!unchecked) expected.push_back(item);
      drive(scramble(item.data), item.tag, gen3 && (e % 2 == 1));
    end
  endtask

  // Sixteen FEC blocks, one of them with a built entry
  task automatic send_interval(input image_t image, input int block, input int place);
    for (int b = 0; b < SKIP_INTERVAL; b++) begin
      send_fec_block(b == block ? image : PLAIN, place);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output check

  always @(posedge rx_clk) begin
    if (rx_rst_n && desc_valid) begin
      expect_t item;
      outputs++;
      if (expected.size() != 0 && expected[0].kind == ANY && desc_marker) begin
        void'(expected.pop_front());
      end
      if (expected.size() == 0) begin
        $display("FAIL: %s: unexpected output %h marker %b", rate_label, desc_data, desc_marker);
        errors++;
      end else if (expected[0].kind == ANY) begin
        lost_outputs++;
      end else begin
        item = expected.pop_front();
        if (desc_marker != (item.kind == MARKER)) begin
          if (errors < 10) begin
            $display("FAIL: %s: marker %b where %s %h/%b was expected", rate_label, desc_marker,
                     item.kind.name(), item.data, item.tag);
          end
          errors++;
        end else if (item.kind == MATCH && {desc_tag, desc_data} != {item.tag, item.data}) begin
          if (errors < 10) begin
            $display("FAIL: %s: entry %h/%b, expected %h/%b", rate_label, desc_data, desc_tag,
                     item.data, item.tag);
          end
          errors++;
        end
      end
    end
  end

  always @(seed_mismatch_toggle) if (rx_rst_n) mismatches++;

  // ---------------------------------------------------------------------------
  // Cases

  // Enable framing and start it at a SKIP ordered set after training blocks
  task automatic start_framing(input logic [22:0] seed);
    framing_enable = 1'b1;
    for (int i = 0; i < 4; i++) send_set({8{OS_TS2}});
    scrambler = seed;
    send_skip_set(1'b0);
  endtask

  task automatic stop_framing();
    repeat (20) @(posedge rx_clk);
    framing_enable = 1'b0;
    repeat (3) @(posedge rx_clk);
    if (expected.size() != 0) begin
      $display("FAIL: %s: %0d outputs missing, first %s", rate_label, expected.size(),
               expected[0].kind.name());
      errors++;
      expected.delete();
    end
  endtask

  task automatic expect_mismatches(input string label, input int count);
    repeat (4) @(posedge rx_clk);
    if (mismatches != count) begin
      $display("FAIL: %s: %s: %0d seed mismatch events, expected %0d", rate_label, label,
               mismatches, count);
      errors++;
    end
  endtask

  // Built line images inside FEC blocks of a lane in step: the described place, then any
  // place, first or second entry at Gen 3
  task automatic payload_images(input image_t image, input int place_gen3, input int place_gen2);
    int place;
    int crafted_before;
    int errors_before;
    crafted_before = crafted;
    errors_before = errors;
    place = gen3 ? place_gen3 : place_gen2;
    start_framing(23'($urandom()));
    send_interval(image, 3, place);
    send_skip_set(1'b0);
    for (int round = 0; round < 3; round++) begin
      send_interval(image, $urandom_range(0, SKIP_INTERVAL - 1), $urandom_range(1, BLOCK_ENTRIES - 1));
      send_skip_set(1'b0);
    end
    send_interval(PLAIN, 0, 0);
    send_skip_set(1'b0);
    stop_framing();
    expect_mismatches(image.name(), 0);
    if (errors == errors_before) begin
      $display("%s: %0d %s entries at E%0d and at random places: descrambled as sent, no marker, no mismatch",
               rate_label, crafted - crafted_before, image.name(), place);
    end
  endtask

  // An idle E23 whose line image meets the SKIP_END rule. The first seed is chosen so that
  // the keystream of E23 in block 5 starts with the code.
  task automatic idle_image();
    logic [22:0] state;
    int          errors_before;
    errors_before = errors;
    state[6:0] = 7'($urandom());
    for (int i = 0; i < 16; i++) state[22 - i] = OS_SKIP_END[i % 8];
    for (int i = 0; i < 64 * (5 * BLOCK_ENTRIES + BLOCK_ENTRIES - 1); i++) state = lfsr_back(state);
    start_framing(state);
    send_interval(IDLE_SKIP_END, 5, BLOCK_ENTRIES - 1);
    send_skip_set(1'b0);
    send_interval(PLAIN, 0, 0);
    send_skip_set(1'b0);
    stop_framing();
    expect_mismatches("idle E23", 0);
    if (errors == errors_before) $display("%s: idle E23 with a SKIP_END line image: no effect", rate_label);
  endtask

  // One SKIP ordered set corrupted past recognition. After framing returns, one seed with a
  // bit error must still cost nothing.
  task automatic corrupted_set(input bit skip_end_block);
    int    lost_before;
    int    errors_before;
    string replaced;
    errors_before = errors;
    replaced = skip_end_block ? "SKIP_END block" : "first SKIP block";
    start_framing(23'($urandom()));
    send_interval(PLAIN, 0, 0);
    lost_before = lost_outputs;
    expect_kind(ANY);
    if (skip_end_block) begin
      send_set({8{OS_SKIP}});
      send_set({8{OS_SKIP}});
      send_random_block();
      unchecked = 1'b1;
      send_interval(PLAIN, 0, 0);
      unchecked = 1'b0;
      send_skip_set(1'b0);
    end else begin
      send_random_block();
      send_set({8{OS_SKIP}});
      expect_kind(MARKER);
      send_set(skip_end_entry(scrambler));
    end
    send_interval(PLAIN, 0, 0);
    expect_mismatches("framing returned", 1);
    send_skip_set(1'b1);
    send_interval(PLAIN, 0, 0);
    send_skip_set(1'b0);
    send_interval(PLAIN, 0, 0);
    send_skip_set(1'b0);
    stop_framing();
    expect_mismatches("one bad seed after the return", 2);
    if (errors == errors_before) begin
      $display("%s: %s replaced by a random control block: %0d outputs while framing was lost, in step from the next SKIP_END",
               rate_label, replaced, lost_outputs - lost_before);
    end
  endtask

  initial begin
    errors = 0;
    mismatches = 0;
    outputs = 0;
    lost_outputs = 0;
    crafted = 0;
    unchecked = 1'b0;
    if (!$value$plusargs("test=%s", test)) test = "";
    $display("Receive framing bench, case %s", test);
    repeat (4) @(posedge rx_clk);
    rx_rst_n = 1'b1;
    for (int rate = 1; rate >= 0; rate--) begin
      gen3 = 1'(rate);
      rate_label = gen3 ? "Gen 3" : "Gen 2";
      mismatches = 0;
      $display("%s: framing started", rate_label);
      case (test)
        "skip_end_payload":  payload_images(SKIP_END_PAYLOAD, 8, 9);
        "skip_payload":      payload_images(SKIP_PAYLOAD, 12, 13);
        "idle_skip_end":     idle_image();
        "skip_replaced":     corrupted_set(1'b0);
        "skip_end_replaced": corrupted_set(1'b1);
        default: begin
          $display("FAIL: unknown case '%s'", test);
          errors++;
        end
      endcase
    end
    if (outputs == 0) begin
      $display("FAIL: no output");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS lane_descrambler_framing_tb %s", test);
    end else begin
      $display("FAIL lane_descrambler_framing_tb %s: %0d errors", test, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'(PERIOD_PS) * 64'd400_000);
    $display("FAIL lane_descrambler_framing_tb: watchdog expired");
    $finish;
  end

endmodule
