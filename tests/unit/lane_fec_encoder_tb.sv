// FEC encoder unit bench

`timescale 1ps / 1ps

module lane_fec_encoder_tb;
  import brubru_pkg::*;

  int core_period_ps = bench_clock_pkg::core_period_ps();
  localparam int BLOCKS    = 400;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] core_tx_data = '0;
  logic [1:0]  core_tx_tag = TAG_CONTROL;
  logic        core_tx_valid = 1'b0;
  logic        core_tx_block_start = 1'b0;
  logic [63:0] encoded_data;
  logic [1:0]  encoded_tag;
  logic        encoded_valid;

  lane_fec_encoder dut (.*);

  always #(core_period_ps / 2) core_clk = ~core_clk;

  // Field tables built from the field polynomial, kept apart from the design's arithmetic
  int exp_table[510];
  int log_table[256];

  function automatic void build_tables();
    int value;
    value = 1;
    for (int exponent = 0; exponent < 255; exponent++) begin
      exp_table[exponent] = value;
      exp_table[exponent + 255] = value;
      log_table[value] = exponent;
      value = value << 1;
      if (value >= 256) value = value ^ 'h11D;
    end
  endfunction

  function automatic int field_product(int left, int right);
    if (left == 0 || right == 0) return 0;
    return exp_table[log_table[left] + log_table[right]];
  endfunction

  // Entries sent and entries expected at the output, in order
  logic [65:0] sent[$];
  logic [63:0] block_data[24];
  logic [1:0]  block_tags[24];
  int          errors;
  int          codeword_errors;
  int          checked_blocks;
  int          out_index;

  // Evaluate codeword c of an output block at x = 1 and at x = alpha
  task automatic check_block(int block_number);
    int codeword_bytes[99];
    int syndrome_one;
    int syndrome_alpha;
    for (int c = 0; c < 2; c++) begin
      int n;
      n = 0;
      for (int e = 0; e < 24; e++) begin
        for (int k = c; k < 8; k += 2) begin
          codeword_bytes[n] = int'(block_data[e][8*k +: 8]);
          n++;
        end
      end
      for (int t = c; t < 6; t += 2) begin
        logic [7:0] tag_byte;
        for (int m = 0; m < 4; m++) begin
          tag_byte[2*m +: 2] = block_tags[4*t + m];
        end
        codeword_bytes[n] = int'(tag_byte);
        n++;
      end
      syndrome_one = 0;
      syndrome_alpha = 0;
      for (int i = 0; i < 99; i++) begin
        syndrome_one = syndrome_one ^ codeword_bytes[i];
        syndrome_alpha = field_product(syndrome_alpha, 2) ^ codeword_bytes[i];
      end
      if (syndrome_one != 0 || syndrome_alpha != 0) begin
        if (errors < 10) begin
          $display("FAIL: block %0d codeword %0d has C(1) = %02h, C(alpha) = %02h", block_number, c,
                   syndrome_one, syndrome_alpha);
        end
        errors++;
        codeword_errors++;
      end
    end
  endtask

  // Check every output entry against what was sent, then each complete block
  always @(posedge core_clk) begin
    if (core_rst_n && encoded_valid) begin
      logic [65:0] expected;
      if (sent.size() == 0) begin
        $display("FAIL: output entry with nothing sent");
        errors++;
      end else begin
        expected = sent.pop_front();
        if (out_index == 23) begin
          if (encoded_data[31:0] != expected[33:2] || encoded_tag != expected[1:0]) begin
            $display("FAIL: E23 payload changed to %h", encoded_data[31:0]);
            errors++;
          end
        end else if ({encoded_data, encoded_tag} != expected) begin
          if (errors < 10) begin
            $display("FAIL: E%0d is %h/%b, sent %h/%b", out_index, encoded_data, encoded_tag,
                     expected[65:2], expected[1:0]);
          end
          errors++;
        end
        block_data[out_index] = encoded_data;
        block_tags[out_index] = encoded_tag;
        if (out_index == 23) begin
          check_block(checked_blocks);
          checked_blocks++;
          out_index = 0;
        end else begin
          out_index++;
        end
      end
    end
  end

  // Send one entry, after a random gap
  task automatic send(logic [63:0] data, logic [1:0] tag, logic start, int gap_limit);
    repeat ($urandom_range(0, gap_limit)) @(posedge core_clk);
    core_tx_data <= data;
    core_tx_tag <= tag;
    core_tx_valid <= 1'b1;
    core_tx_block_start <= start;
    sent.push_back({data, tag});
    @(posedge core_clk);
    core_tx_valid <= 1'b0;
    core_tx_block_start <= 1'b0;
    core_tx_data <= {$urandom(), $urandom()};
  endtask

  task automatic send_block(int gap_limit, int pattern);
    for (int e = 0; e < 24; e++) begin
      logic [63:0] data;
      logic [1:0]  tag;
      case (pattern)
        0:       data = {$urandom(), $urandom()};
        1:       data = '0;
        default: data = '1;
      endcase
      tag = ($urandom_range(0, 3) == 0) ? TAG_CONTROL : TAG_DATA;
      if (e == 23) data[63:32] = '0;
      send(data, tag, e == 0, gap_limit);
    end
  endtask

  initial begin
    errors = 0;
    codeword_errors = 0;
    checked_blocks = 0;
    out_index = 0;
    build_tables();
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (2) @(posedge core_clk);

    $display("Encoder bench: back-to-back blocks");
    for (int b = 0; b < BLOCKS / 2; b++) send_block(0, b < 2 ? b + 1 : 0);
    $display("Encoder bench: blocks with gaps between entries");
    for (int b = 0; b < BLOCKS / 2; b++) send_block(3, 0);

    // Abandon a block after 10 entries; the next E0 must restart the sums
    $display("Encoder bench: block cut short");
    for (int e = 0; e < 10; e++) send({$urandom(), $urandom()}, TAG_DATA, e == 0, 1);
    repeat (3) @(posedge core_clk);
    out_index = 0;
    for (int b = 0; b < 8; b++) send_block(1, 0);

    repeat (4) @(posedge core_clk);
    if (checked_blocks != BLOCKS + 8) begin
      $display("FAIL: %0d blocks checked, expected %0d", checked_blocks, BLOCKS + 8);
      errors++;
    end
    $display("Encoder bench: %0d blocks checked, %0d codewords with C(1) or C(alpha) nonzero", checked_blocks,
             codeword_errors);
    if (errors == 0) begin
      $display("PASS lane_fec_encoder_tb");
    end else begin
      $display("FAIL lane_fec_encoder_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'(core_period_ps) * 64'd200_000);
    $display("FAIL lane_fec_encoder_tb: watchdog expired");
    $finish;
  end

endmodule
