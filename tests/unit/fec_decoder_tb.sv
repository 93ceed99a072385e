// FEC decoder unit bench

`timescale 1ps / 1ps

module fec_decoder_tb;
  import gf256_pkg::*;

  int core_period_ps = bench_clock_pkg::core_period_ps();
  localparam int BLOCKS    = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush = 1'b0;
  logic        entry_valid = 1'b0;
  logic        entry_first = 1'b0;
  logic        entry_last = 1'b0;
  logic [63:0] entry_data = '0;
  logic [1:0]  entry_tag = '0;
  logic [5:0]  entry_address = '0;
  logic [1:0]  decode_corrected;
  logic        head_valid;
  logic        head_correctable;
  logic [5:0]  head_address;
  logic [23:0] head_payload;
  logic        head_pop = 1'b0;
  logic        read_enable = 1'b0;
  logic [4:0]  read_entry = '0;
  logic [63:0] read_data = '0;
  logic [1:0]  read_tag = '0;
  logic [63:0] corrected_data;
  logic [1:0]  corrected_tag;

  fec_decoder dut (.*);

  always #(core_period_ps / 2) clk = ~clk;

  // Reference blocks, as sent and as received
  typedef struct {
    logic [63:0] sent_data [24];
    logic [1:0]  sent_tag [24];
    logic [63:0] received_data [24];
    logic [1:0]  received_tag [24];
    logic [63:0] corrected_data [24];
    logic [1:0]  corrected_tag [24];
    bit          expect_correctable;
    int          expect_corrected;
    logic [6:0]  address;
  } block_t;

  block_t      pending[$];
  logic [63:0] memory_data [128];
  logic [1:0]  memory_tag [128];
  logic [6:0]  write_address;
  int          errors = 0;
  int          blocks_checked = 0;
  int          corrected_total = 0;
  int          expected_corrected_total = 0;
  int          single_errors = 0;
  int          double_errors = 0;
  int          tag_errors = 0;
  int          miscorrected = 0;
  int          uncorrectable = 0;
  int          payload_checked = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      corrected_total <= corrected_total + int'(decode_corrected);
    end
  end

  // Codeword byte n of a block, n from 0 to 98
  function automatic logic [7:0] code_byte(block_t block, int codeword, int n, bit received);
    logic [47:0] tags;
    int          entry;
    int          byte_index;
    for (int e = 0; e < 24; e++) begin
      tags[2 * e +: 2] = received ? block.received_tag[e] : block.sent_tag[e];
    end
    if (n < 96) begin
      entry = n / 4;
      byte_index = 2 * (n % 4) + codeword;
      return received ? block.received_data[entry][8 * byte_index +: 8]
                      : block.sent_data[entry][8 * byte_index +: 8];
    end
    return tags[8 * (codeword + 2 * (n - 96)) +: 8];
  endfunction

  function automatic logic [7:0] gf_inverse(logic [7:0] value);
    logic [7:0] result;
    result = 8'h01;
    for (int i = 0; i < 254; i++) begin
      result = gf_multiply(result, value);
    end
    return result;
  endfunction

  function automatic int gf_log(logic [7:0] value);
    for (int e = 0; e < 255; e++) begin
      if (gf_alpha_power(e) == value) return e;
    end
    return -1;
  endfunction

  // Syndromes by direct sums, independent of the RTL's Horner form
  function automatic void syndromes(block_t block, int codeword, bit received,
                                    output logic [7:0] s0, output logic [7:0] s1);
    s0 = 8'h00;
    s1 = 8'h00;
    for (int n = 0; n < 99; n++) begin
      s0 = s0 ^ code_byte(block, codeword, n, received);
      s1 = s1 ^ gf_multiply(code_byte(block, codeword, n, received), gf_alpha_power(98 - n));
    end
  endfunction

  // Fill parity bytes 94 and 95 of each codeword (bytes 4 to 7 of E23)
  function automatic void encode(ref block_t block);
    logic [7:0] sum;
    logic [7:0] weighted;
    logic [7:0] parity_94;
    logic [7:0] parity_95;
    for (int codeword = 0; codeword < 2; codeword++) begin
      block.sent_data[23][8 * (4 + codeword) +: 8] = 8'h00;
      block.sent_data[23][8 * (6 + codeword) +: 8] = 8'h00;
      syndromes(block, codeword, 1'b0, sum, weighted);
      parity_94 = gf_multiply(weighted ^ gf_multiply(sum, gf_alpha_power(3)),
                              gf_inverse(gf_alpha_power(4) ^ gf_alpha_power(3)));
      parity_95 = sum ^ parity_94;
      block.sent_data[23][8 * (4 + codeword) +: 8] = parity_94;
      block.sent_data[23][8 * (6 + codeword) +: 8] = parity_95;
    end
  endfunction

  // Decide from the received syndromes what the decoder must do; a double error may
  // decode as a single one elsewhere, which the decoder must then repeat exactly
  function automatic void expect_decode(ref block_t block);
    logic [7:0] s0;
    logic [7:0] s1;
    int         log_ratio;
    block.expect_correctable = 1'b1;
    block.expect_corrected = 0;
    block.corrected_data = block.received_data;
    block.corrected_tag = block.received_tag;
    for (int codeword = 0; codeword < 2; codeword++) begin
      syndromes(block, codeword, 1'b1, s0, s1);
      if (s0 == 8'h00 && s1 == 8'h00) continue;
      if (s0 != 8'h00 && s1 != 8'h00) begin
        log_ratio = (gf_log(s1) - gf_log(s0) + 255) % 255;
        if (log_ratio <= 98) begin
          block.expect_corrected++;
          add_error(block.corrected_data, block.corrected_tag, codeword, 98 - log_ratio, s0);
          continue;
        end
      end
      block.expect_correctable = 1'b0;
    end
    if (block.expect_correctable && block.corrected_data != block.sent_data) begin
      miscorrected++;
    end
  endfunction

  function automatic logic [1:0] random_tag();
    return ($urandom_range(0, 3) == 0) ? 2'b10 : 2'b01;
  endfunction

  // Add an error value to one code byte
  function automatic void add_error(ref logic [63:0] data [24], ref logic [1:0] tag [24],
                                    input int codeword, input int n, input logic [7:0] value);
    int group;
    if (n < 96) begin
      data[n / 4][8 * (2 * (n % 4) + codeword) +: 8] ^= value;
    end else begin
      group = codeword + 2 * (n - 96);
      for (int m = 0; m < 4; m++) begin
        tag[4 * group + m] ^= value[2 * m +: 2];
      end
    end
  endfunction

  // Flip one code byte of the received block
  function automatic void corrupt(ref block_t block, input int codeword, input int n);
    add_error(block.received_data, block.received_tag, codeword, n, 8'($urandom_range(1, 255)));
  endfunction

  function automatic block_t make_block(int kind);
    block_t block;
    int     n;
    for (int e = 0; e < 24; e++) begin
      block.sent_data[e] = {$urandom(), $urandom()};
      block.sent_tag[e] = random_tag();
    end
    encode(block);
    block.received_data = block.sent_data;
    block.received_tag = block.sent_tag;
    case (kind)
      1: begin
        // One byte error in each codeword, anywhere including the tag bytes
        for (int codeword = 0; codeword < 2; codeword++) begin
          n = $urandom_range(0, 98);
          if (n >= 96) tag_errors++;
          corrupt(block, codeword, n);
        end
        single_errors++;
      end
      2: begin
        // Two byte errors in one codeword
        n = $urandom_range(0, 97);
        corrupt(block, 0, n);
        corrupt(block, 0, $urandom_range(n + 1, 98));
        double_errors++;
      end
      3: begin
        // One error in a tag byte of codeword 1
        corrupt(block, 1, $urandom_range(96, 98));
        tag_errors++;
      end
      4: begin
        // Sixteen idle entries before the payload. A tag-byte error in each codeword turns
        // E12 into data and E16 into an idle entry, and only the correction puts them back.
        for (int e = 0; e < 16; e++) begin
          block.sent_data[e] = '0;
          block.sent_tag[e] = 2'b10;
        end
        for (int e = 16; e < 24; e++) begin
          block.sent_tag[e] = 2'b01;
        end
        encode(block);
        block.received_data = block.sent_data;
        block.received_tag = block.sent_tag;
        add_error(block.received_data, block.received_tag, 1, 97, 8'h03);
        add_error(block.received_data, block.received_tag, 0, 98, 8'h03);
        tag_errors += 2;
      end
      default: begin
      end
    endcase
    expect_decode(block);
    if (kind == 0 && (block.expect_corrected != 0 || !block.expect_correctable)) begin
      $display("ERROR: bench encoder left a nonzero syndrome");
      errors++;
    end
    if (!block.expect_correctable) begin
      uncorrectable++;
    end
    return block;
  endfunction

  // Write one block, with random gaps between entries; inputs change on the falling edge
  task automatic write_block(ref block_t block);
    block.address = write_address;
    for (int e = 0; e < 24; e++) begin
      repeat ($urandom_range(0, 2)) @(negedge clk);
      entry_valid   = 1'b1;
      entry_first   = e == 0;
      entry_last    = e == 23;
      entry_data    = block.received_data[e];
      entry_tag     = block.received_tag[e];
      entry_address = write_address[5:0];
      memory_data[write_address] = block.received_data[e];
      memory_tag[write_address] = block.received_tag[e];
      write_address = write_address + 7'd1;
      @(negedge clk);
      entry_valid = 1'b0;
    end
  endtask

  // Entries that the corrected block carries as data
  function automatic logic [23:0] payload_of(block_t block);
    logic [23:0] payload;
    for (int e = 0; e < 24; e++) begin
      payload[e] = block.corrected_tag[e] == 2'b01;
    end
    return payload;
  endfunction

  // Take the head result and read the block back through the correction
  task automatic read_block();
    block_t block;
    block = pending.pop_front();
    while (!head_valid) @(negedge clk);
    if (block.expect_correctable) begin
      payload_checked++;
      if (head_payload !== payload_of(block)) begin
        $display("ERROR: block %0d payload entries %h, expected %h", blocks_checked, head_payload,
                 payload_of(block));
        errors++;
      end
    end
    if (head_address !== block.address[5:0]) begin
      $display("ERROR: head address %0d, expected %0d", head_address, block.address);
      errors++;
    end
    if (head_correctable !== block.expect_correctable) begin
      $display("ERROR: block %0d correctable %b, expected %b", blocks_checked, head_correctable,
               block.expect_correctable);
      errors++;
    end
    expected_corrected_total += block.expect_corrected;
    head_pop    = 1'b1;
    read_enable = 1'b1;
    read_entry  = 5'd0;
    for (int e = 0; e < 24; e++) begin
      @(negedge clk);
      read_data   = memory_data[block.address + 7'(e)];
      read_tag    = memory_tag[block.address + 7'(e)];
      head_pop    = 1'b0;
      read_enable = e < 23;
      read_entry  = 5'(e + 1);
      #1;
      if (block.expect_correctable && (corrected_data !== block.corrected_data[e]
                                       || corrected_tag !== block.corrected_tag[e])) begin
        $display("ERROR: block %0d entry %0d read %h/%b, expected %h/%b", blocks_checked, e,
                 corrected_data, corrected_tag, block.corrected_data[e], block.corrected_tag[e]);
        errors++;
      end
    end
    blocks_checked++;
  endtask

  initial begin
    block_t block;
    int     backlog;

    write_address = 7'd0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Run blocks with up to three results queued before the first read
    $display("fec_decoder_tb: %0d blocks, clean, single, double and tag errors", BLOCKS);
    for (int b = 0; b < BLOCKS; b++) begin
      block = make_block($urandom_range(0, 3));
      write_block(block);
      pending.push_back(block);
      backlog = $urandom_range(1, 3);
      while (pending.size() >= backlog) begin
        repeat (4) @(negedge clk);
        read_block();
      end
      if (b % 100 == 99) begin
        $display("fec_decoder_tb: %0d blocks checked, %0d errors", blocks_checked, errors);
      end
    end
    while (pending.size() > 0) begin
      repeat (4) @(negedge clk);
      read_block();
    end

    // Leading idle entries with tag-byte errors, alone and queued behind other blocks
    $display("fec_decoder_tb: leading idle entries with tag-byte errors");
    for (int b = 0; b < 6; b++) begin
      block = make_block(4);
      if (payload_of(block) !== 24'hFF_0000) begin
        $display("ERROR: bench's idle block has payload entries %h", payload_of(block));
        errors++;
      end
      write_block(block);
      pending.push_back(block);
      if (b % 3 == 2 || b == 0) begin
        while (pending.size() > 0) begin
          repeat (4) @(negedge clk);
          read_block();
        end
      end
    end

    // Discard a half-written block and a queued one, then decode cleanly again
    $display("fec_decoder_tb: flush");
    block = make_block(0);
    write_block(block);
    block = make_block(1);
    for (int e = 0; e < 10; e++) begin
      entry_valid = 1'b1;
      entry_first = e == 0;
      entry_last  = 1'b0;
      entry_data  = block.received_data[e];
      entry_tag   = block.received_tag[e];
      @(negedge clk);
    end
    entry_valid = 1'b0;
    flush       = 1'b1;
    @(negedge clk);
    flush       = 1'b0;
    repeat (6) @(negedge clk);
    if (head_valid) begin
      $display("ERROR: result left after flush");
      errors++;
    end
    block = make_block(1);
    write_block(block);
    pending.push_back(block);
    repeat (4) @(negedge clk);
    read_block();

    repeat (4) @(negedge clk);
    if (corrected_total != expected_corrected_total) begin
      $display("ERROR: %0d codewords counted as corrected, expected %0d", corrected_total,
               expected_corrected_total);
      errors++;
    end
    $display("fec_decoder_tb: %0d blocks (%0d single, %0d double, %0d tag errors), %0d corrected",
             blocks_checked, single_errors, double_errors, tag_errors, corrected_total);
    $display("fec_decoder_tb: %0d uncorrectable, %0d double errors decoded as a single error elsewhere",
             uncorrectable, miscorrected);
    $display("fec_decoder_tb: payload entries checked on %0d blocks", payload_checked);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(core_period_ps * 200000);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
