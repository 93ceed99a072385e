// Aligner unit bench

`timescale 1ps / 1ps

module lane_rx_aligner_tb;
  import brubru_pkg::*;

  localparam int PERIOD_PS    = 1600;
  localparam int LOCK_CYCLES  = 8000;
  localparam int CHECK_BLOCKS = 48;

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        rate = 1'b1;
  logic [31:0] phy_rx_data = '0;
  logic        phy_rx_valid = 1'b0;
  logic [63:0] align_data;
  logic [1:0]  align_tag;
  logic        align_valid;
  logic        align_second;
  logic        block_lock;
  logic        polarity;
  logic        activity;

  lane_rx_aligner dut (.*);

  always #(PERIOD_PS / 2) rx_clk = ~rx_clk;

  // Line model state
  logic        line_bits[$];
  logic [65:0] expected[$];
  int          block_number;
  logic        invert;
  int          corrupt_blocks[$];
  int          cycle;
  int          errors;
  int          block_start_index[int];
  bit          payload_sync;
  bit          payload_running;
  int          payload_start;

  always @(posedge rx_clk) cycle <= cycle + 1;

  function automatic logic [65:0] random_entry();
    logic [63:0] data;
    logic [1:0]  tag;
    data = {$urandom(), $urandom()};
    tag  = ($urandom_range(0, 1) == 1) ? TAG_DATA : TAG_CONTROL;
    return {data, tag};
  endfunction

  // Append one block and note its entries. Until lock the line carries SYNC and three
  // SLOS1 blocks, as in training, and then payload without SYNC. With +payload_sync the
  // line carries payload with a SYNC in every fourth block throughout.
  task automatic add_block();
    logic [65:0] entry[2];
    int          count;
    bit          corrupt;
    bit          payload;
    count = rate ? 2 : 1;
    payload = payload_sync ? (block_number % 4 != 0) : block_lock;
    if (payload && !payload_running) begin
      payload_start = expected.size();
    end
    payload_running = payload;
    for (int e = 0; e < count; e++) begin
      if (payload) begin
        entry[e] = random_entry();
      end else if (block_number % 4 == 0) begin
        entry[e] = {{8{OS_SYNC}}, TAG_CONTROL};
      end else begin
        entry[e] = {{8{OS_SLOS1}}, TAG_CONTROL};
      end
    end
    corrupt = 1'b0;
    foreach (corrupt_blocks[i]) begin
      if (corrupt_blocks[i] == block_number) corrupt = 1'b1;
    end
    if (corrupt) begin
      entry[count - 1][1:0] = ($urandom_range(0, 1) == 1) ? 2'b00 : 2'b11;
    end
    block_start_index[block_number] = expected.size();
    for (int e = 0; e < count; e++) begin
      line_bits.push_back(entry[e][0] ^ invert);
      line_bits.push_back(entry[e][1] ^ invert);
    end
    for (int e = 0; e < count; e++) begin
      for (int b = 2; b < 66; b++) begin
        line_bits.push_back(entry[e][b] ^ invert);
      end
      expected.push_back(entry[e]);
    end
    block_number++;
  endtask

  // Drive words, with about one idle cycle in eight
  initial begin
    forever begin
      @(posedge rx_clk);
      #1;
      if (!rx_rst_n || $urandom_range(0, 7) == 0) begin
        phy_rx_valid = 1'b0;
        phy_rx_data  = $urandom();
      end else begin
        while (line_bits.size() < 32) add_block();
        for (int b = 0; b < 32; b++) phy_rx_data[b] = line_bits.pop_front();
        phy_rx_valid = 1'b1;
      end
    end
  end

  // Match entries against the line once locked, and note where the line stood when lock
  // dropped
  int   last_output_index;
  int   drop_count;
  int   drop_last_index;
  logic drop_polarity;
  logic lock_last;

  int  match_index;
  bit  matching;
  int  checked;
  bit  lock_dropped;
  logic second_expected;

  always @(posedge rx_clk) begin
    if (rx_rst_n && align_valid && (block_lock || matching)) begin
      if (!matching && (align_data == {8{OS_SYNC}} || align_data == {8{OS_SLOS1}})) begin
        // Skip training blocks, which cannot be placed in the line
      end else if (!matching) begin
        match_index = -1;
        for (int i = payload_start; i < expected.size(); i++) begin
          if (expected[i] == {align_data, align_tag}) begin
            match_index = i;
            break;
          end
        end
        if (match_index < 0) begin
          $display("FAIL: entry %h/%b after lock is not on the line", align_data, align_tag);
          errors++;
        end else begin
          matching = 1'b1;
          second_expected = 1'b0;
        end
      end
      if (matching) begin
        if (expected[match_index] != {align_data, align_tag}) begin
          if (errors < 10) begin
            $display("FAIL: entry %0d is %h/%b, expected %h/%b", match_index, align_data,
                     align_tag, expected[match_index][65:2], expected[match_index][1:0]);
          end
          errors++;
        end
        if (rate && align_second != second_expected) begin
          $display("FAIL: entry %0d half flag %b", match_index, align_second);
          errors++;
        end
        second_expected = rate ? ~second_expected : 1'b0;
        last_output_index = match_index;
        match_index++;
        checked++;
      end
    end
    if (rx_rst_n && lock_last && !block_lock) begin
      drop_count++;
      drop_last_index = last_output_index;
      drop_polarity = polarity;
    end
    lock_last = block_lock;
    if (!block_lock) matching = 1'b0;
  end

  always @(negedge block_lock) if (rx_rst_n) lock_dropped = 1'b1;

  // Start a fresh line at a given rate, offset and polarity
  task automatic restart(input logic gen3, input int offset, input logic inverted);
    rx_rst_n = 1'b0;
    repeat (3) @(posedge rx_clk);
    rate = gen3;
    invert = inverted;
    line_bits.delete();
    expected.delete();
    corrupt_blocks.delete();
    block_start_index.delete();
    drop_count = 0;
    last_output_index = -1;
    block_number = 0;
    payload_running = 1'b0;
    payload_start = 0;
    matching = 1'b0;
    checked = 0;
    for (int b = 0; b < offset; b++) line_bits.push_back(1'($urandom()));
    repeat (2) @(posedge rx_clk);
    #1;
    rx_rst_n = 1'b1;
    lock_dropped = 1'b0;
  endtask

  task automatic wait_lock(input string label);
    int waited;
    waited = 0;
    while (!block_lock && waited < LOCK_CYCLES) begin
      @(posedge rx_clk);
      waited++;
    end
    if (!block_lock) begin
      $display("FAIL: %s: no block lock after %0d cycles", label, LOCK_CYCLES);
      errors++;
    end
  endtask

  task automatic check_entries(input string label, input int blocks);
    int start_count;
    start_count = checked;
    repeat (blocks * 5) @(posedge rx_clk);
    if (checked - start_count < blocks) begin
      $display("FAIL: %s: %0d entries checked", label, checked - start_count);
      errors++;
    end
    if (polarity != invert) begin
      $display("FAIL: %s: polarity flag %b", label, polarity);
      errors++;
    end
    if (lock_dropped) begin
      $display("FAIL: %s: lock dropped on a clean line", label);
      errors++;
    end
  endtask

  // Every bit offset at both rates and polarities, as many times as asked
  task automatic sweep_offsets(input int passes);
    for (int pass = 0; pass < passes; pass++)
    for (int gen3 = 1; gen3 >= 0; gen3--) begin
      int block_bits;
      block_bits = gen3 ? 132 : 66;
      for (int inverted = 0; inverted < 2; inverted++) begin
        int errors_before;
        errors_before = errors;
        for (int offset = 0; offset < block_bits; offset++) begin
          string label;
          label = $sformatf("Gen %0d offset %0d inverted %0d", gen3 ? 3 : 2, offset, inverted);
          restart(1'(gen3), offset, 1'(inverted));
          wait_lock(label);
          check_entries(label, CHECK_BLOCKS);
        end
        $display("Gen %0d, polarity %s: %0d offsets %s", gen3 ? 3 : 2,
                 inverted ? "inverted" : "normal", block_bits,
                 errors == errors_before ? "locked and aligned" : "FAILED");
      end
    end
  endtask

  // Keep lock with 15 bad headers in every 64-block window, then lose it at exactly the
  // sixteenth. Gen 3 drops the rest of the failing block, Gen 2 sends it.
  task automatic loss_of_lock(input logic gen3);
    string label;
    int    first;
    int    fatal;
    int    last_expected;
    label = $sformatf("Gen %0d loss of lock", gen3 ? 3 : 2);
    restart(gen3, 17, 1'b1);
    wait_lock(label);
    check_entries(label, 8);
    first = block_number + 4;
    for (int i = 0; i < 15; i++) corrupt_blocks.push_back(first + i);
    corrupt_blocks.push_back(first + 64);
    for (int i = 72; i < 86; i++) corrupt_blocks.push_back(first + i);
    fatal = first + 86;
    corrupt_blocks.push_back(fatal);
    while (block_number <= fatal + 4) @(posedge rx_clk);
    repeat (40) @(posedge rx_clk);
    last_expected = gen3 ? block_start_index[fatal] - 1 : block_start_index[fatal];
    if (drop_count != 1) begin
      $display("FAIL: %s: lock dropped %0d times, expected once", label, drop_count);
      errors++;
    end else if (drop_last_index != last_expected) begin
      $display("FAIL: %s: lock dropped after entry %0d, expected after entry %0d", label,
               drop_last_index, last_expected);
      errors++;
    end
    if (drop_polarity) begin
      $display("FAIL: %s: polarity flag kept after loss of lock", label);
      errors++;
    end
    lock_dropped = 1'b0;
    wait_lock({label, ", relock"});
    check_entries({label, ", relock"}, CHECK_BLOCKS);
    $display("%s: held at 15 bad headers, lost at 16, locked again", label);
  endtask

  // Pass a corrupted header through without losing lock
  task automatic corrupted_header(input logic gen3);
    string label;
    int    start_count;
    label = $sformatf("Gen %0d corrupted header", gen3 ? 3 : 2);
    restart(gen3, 5, 1'b0);
    wait_lock(label);
    check_entries(label, 4);
    corrupt_blocks.push_back(block_number + 3);
    corrupt_blocks.push_back(block_number + 9);
    start_count = errors;
    check_entries(label, 24);
    $display("%s: %s", label, errors == start_count ? "entries passed with their tags" : "FAILED");
  endtask

  int passes;

  initial begin
    errors = 0;
    cycle = 0;
    payload_sync = $test$plusargs("payload_sync");
    if (!$value$plusargs("passes=%d", passes)) passes = 1;
    $display("Aligner bench: every offset, both rates, both polarities");
    sweep_offsets(passes);
    $display("Aligner bench: header errors");
    corrupted_header(1'b1);
    corrupted_header(1'b0);
    loss_of_lock(1'b1);
    loss_of_lock(1'b0);
    if (errors == 0) begin
      $display("PASS lane_rx_aligner_tb");
    end else begin
      $display("FAIL lane_rx_aligner_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'(PERIOD_PS) * 64'd4_000_000);
    $display("FAIL lane_rx_aligner_tb: watchdog expired");
    $finish;
  end

endmodule
