// FEC parity encoder

module lane_fec_encoder
  import brubru_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [63:0] core_tx_data,
  input  logic [1:0]  core_tx_tag,
  input  logic        core_tx_valid,
  input  logic        core_tx_block_start,

  output logic [63:0] encoded_data,
  output logic [1:0]  encoded_tag,
  output logic        encoded_valid
);

  localparam logic [7:0] FIELD_POLYNOMIAL = 8'h1D;

  // Multiply by alpha
  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? FIELD_POLYNOMIAL : 8'h00);
  endfunction

  // Multiply two field elements
  function automatic logic [7:0] field_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = left;
    for (int position = 0; position < 8; position++) begin
      if (right[position]) begin
        product = product ^ shifted;
      end
      shifted = times_alpha(shifted);
    end
    return product;
  endfunction

  // Raise alpha to a power
  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      value = times_alpha(value);
    end
    return value;
  endfunction

  // Invert a nonzero element as its 254th power
  function automatic logic [7:0] field_inverse(input logic [7:0] value);
    logic [7:0] result;
    result = 8'h01;
    for (int step = 0; step < 254; step++) begin
      result = field_multiply(result, value);
    end
    return result;
  endfunction

  // Input bits that feed one output bit of a product with a constant
  function automatic logic [7:0] product_column(input logic [7:0] factor, input logic [2:0] row);
    logic [7:0] column;
    logic [7:0] product;
    for (int position = 0; position < 8; position++) begin
      product = field_multiply(8'(1) << position, factor);
      column[position] = product[row];
    end
    return column;
  endfunction

  // Horner step over the four bytes of one codeword in an entry:
  // sum * alpha^4 + b0 * alpha^3 + b1 * alpha^2 + b2 * alpha + b3
  function automatic logic [39:0] horner_mask(input logic [2:0] row);
    logic [39:0] mask;
    for (int term = 0; term < 5; term++) begin
      mask[8*term +: 8] = product_column(alpha_power(4 - term), row);
    end
    return mask;
  endfunction

  // Bytes 94 (P) and 95 (Q) solve P + Q = R0 and P alpha^4 + Q alpha^3 = R1, where R0 and
  // R1 are the rest of C(1) and C(alpha). So P = (R1 + alpha^3 R0) / (alpha^4 + alpha^3)
  // and Q = R0 + P. A byte of weight w1 in C(1) and w in C(alpha) adds its multiple by
  // this factor.
  localparam logic [7:0] DIVISOR_INVERSE = field_inverse(alpha_power(4) ^ alpha_power(3));

  function automatic logic [7:0] parity_factor(input logic [7:0] alpha_weight, input bit one_weight,
                                               input bit second);
    logic [7:0] factor;
    factor = alpha_weight ^ (one_weight ? alpha_power(3) : 8'h00);
    factor = field_multiply(factor, DIVISOR_INVERSE);
    return second ? factor ^ {7'b0, one_weight} : factor;
  endfunction

  // Tag bit p belongs to tag byte t = p/8, which is byte 96 + t/2 of codeword t mod 2 and
  // weighs alpha^(2 - t/2) in C(alpha)
  function automatic logic tag_mask_bit(input int codeword, input logic [2:0] row, input bit second,
                                        input int position);
    int         tag_byte;
    logic [7:0] product;
    tag_byte = position / 8;
    product = field_multiply(8'(1) << (position % 8),
                             parity_factor(alpha_power(2 - (tag_byte - codeword) / 2), 1'b1, second));
    return tag_byte % 2 == codeword && product[row];
  endfunction

  // Parity of the tags of E0 to E21, kept as they arrive
  function automatic logic [43:0] tag_mask(input int codeword, input logic [2:0] row, input bit second);
    logic [43:0] mask;
    for (int position = 0; position < 44; position++) begin
      mask[position] = tag_mask_bit(codeword, row, second, position);
    end
    return mask;
  endfunction

  // Parity of everything but E23's own bytes, taken as the entry in hand were E22. Its terms
  // are the Horner and plain sums over E0 to E21, the entry's four bytes of the codeword
  // (byte 88 first, of weight alpha^10), the entry's tag and the tag parity so far.
  function automatic logic [57:0] early_mask(input int codeword, input logic [2:0] row, input bit second);
    logic [57:0] mask;
    mask[7:0]  = product_column(parity_factor(alpha_power(11), 1'b0, second), row);
    mask[15:8] = product_column(parity_factor(8'h00, 1'b1, second), row);
    for (int k = 0; k < 4; k++) begin
      mask[16 + 8*k +: 8] = product_column(parity_factor(alpha_power(10 - k), 1'b1, second), row);
    end
    mask[48]    = tag_mask_bit(codeword, row, second, 44);
    mask[49]    = tag_mask_bit(codeword, row, second, 45);
    mask[57:50] = 8'(1) << row;
    return mask;
  endfunction

  // E23 adds bytes 92 and 93 and, in codeword 1, its tag as bits 7:6 of tag byte 98
  function automatic logic [25:0] last_mask(input int codeword, input logic [2:0] row, input bit second);
    logic [25:0] mask;
    logic [7:0]  product;
    mask[7:0]   = 8'(1) << row;
    mask[15:8]  = product_column(parity_factor(alpha_power(6), 1'b1, second), row);
    mask[23:16] = product_column(parity_factor(alpha_power(5), 1'b1, second), row);
    for (int position = 6; position < 8; position++) begin
      product = field_multiply(8'(1) << position, parity_factor(alpha_power(0), 1'b1, second));
      mask[18 + position] = codeword == 1 && product[row];
    end
    return mask;
  endfunction

  // Input register
  logic [63:0] input_data;
  logic [1:0]  input_tag;
  logic        input_valid;
  logic        input_start;

  always_ff @(posedge core_clk) begin
    input_data  <= core_tx_data;
    input_tag   <= core_tx_tag;
    input_start <= core_tx_block_start;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= core_tx_valid;
    end
  end

  // Position in the block
  logic [4:0] entry_count;
  logic [4:0] entry_index;
  logic       last_entry;

  assign entry_index = input_start ? 5'd0 : entry_count;
  assign last_entry  = entry_index == 5'(BLOCK_ENTRIES - 1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_count <= '0;
    end else if (input_valid) begin
      entry_count <= last_entry ? 5'd0 : entry_index + 5'd1;
    end
  end

  // Tags so far, E0 lowest once E21 is in hand
  logic [41:0] tag_history;
  logic [43:0] tag_next;

  assign tag_next = {input_tag, tag_history};

  always_ff @(posedge core_clk) begin
    if (input_valid) begin
      tag_history <= tag_next[43:2];
    end
  end

  // Sums and parity of each codeword
  logic [1:0][7:0] horner_sum;
  logic [1:0][7:0] plain_sum;
  logic [1:0][7:0] tag_first;
  logic [1:0][7:0] tag_second;
  logic [1:0][7:0] early_first;
  logic [1:0][7:0] early_second;
  logic [1:0][7:0] parity_first;
  logic [1:0][7:0] parity_second;

  for (genvar c = 0; c < 2; c++) begin : g_codeword
    logic [7:0]  byte0;
    logic [7:0]  byte1;
    logic [7:0]  byte2;
    logic [7:0]  byte3;
    logic [7:0]  horner_start;
    logic [7:0]  plain_start;
    logic [7:0]  horner_next;
    logic [39:0] horner_terms;
    logic [7:0]  tag_first_next;
    logic [7:0]  tag_second_next;
    logic [57:0] early_first_terms;
    logic [57:0] early_second_terms;
    logic [7:0]  early_first_next;
    logic [7:0]  early_second_next;
    logic [25:0] first_terms;
    logic [25:0] second_terms;

    // Take the codeword's bytes of the entry, highest power first
    assign byte0 = input_data[8*c +: 8];
    assign byte1 = input_data[8*(c+2) +: 8];
    assign byte2 = input_data[8*(c+4) +: 8];
    assign byte3 = input_data[8*(c+6) +: 8];

    // Start both sums afresh at E0
    assign horner_start = input_start ? 8'h00 : horner_sum[c];
    assign plain_start  = input_start ? 8'h00 : plain_sum[c];
    assign horner_terms = {byte3, byte2, byte1, byte0, horner_start};
    assign early_first_terms  = {tag_first[c], input_tag, byte3, byte2, byte1, byte0, plain_start, horner_start};
    assign early_second_terms = {tag_second[c], input_tag, byte3, byte2, byte1, byte0, plain_start, horner_start};

    for (genvar j = 0; j < 8; j++) begin : g_bit
      localparam logic [39:0] HORNER_MASK       = horner_mask(3'(j));
      localparam logic [43:0] TAG_FIRST_MASK    = tag_mask(c, 3'(j), 1'b0);
      localparam logic [43:0] TAG_SECOND_MASK   = tag_mask(c, 3'(j), 1'b1);
      localparam logic [57:0] EARLY_FIRST_MASK  = early_mask(c, 3'(j), 1'b0);
      localparam logic [57:0] EARLY_SECOND_MASK = early_mask(c, 3'(j), 1'b1);
      assign horner_next[j]       = ^(horner_terms & HORNER_MASK);
      assign tag_first_next[j]    = ^(tag_next & TAG_FIRST_MASK);
      assign tag_second_next[j]   = ^(tag_next & TAG_SECOND_MASK);
      assign early_first_next[j]  = ^(early_first_terms & EARLY_FIRST_MASK);
      assign early_second_next[j] = ^(early_second_terms & EARLY_SECOND_MASK);
    end

    always_ff @(posedge core_clk) begin
      if (input_valid) begin
        horner_sum[c]   <= horner_next;
        plain_sum[c]    <= plain_start ^ byte0 ^ byte1 ^ byte2 ^ byte3;
        tag_first[c]    <= tag_first_next;
        tag_second[c]   <= tag_second_next;
        early_first[c]  <= early_first_next;
        early_second[c] <= early_second_next;
      end
    end

    // Finish the parity with E23's own bytes
    assign first_terms  = {input_tag, byte1, byte0, early_first[c]};
    assign second_terms = {input_tag, byte1, byte0, early_second[c]};

    for (genvar j = 0; j < 8; j++) begin : g_parity_bit
      localparam logic [25:0] FIRST_MASK  = last_mask(c, 3'(j), 1'b0);
      localparam logic [25:0] SECOND_MASK = last_mask(c, 3'(j), 1'b1);
      assign parity_first[c][j]  = ^(first_terms & FIRST_MASK);
      assign parity_second[c][j] = ^(second_terms & SECOND_MASK);
    end
  end

  // Fill bytes 4 to 7 of E23, and pass every other entry as it came
  assign encoded_data  = last_entry ? {parity_second[1], parity_second[0], parity_first[1], parity_first[0],
                                       input_data[31:0]}
                                    : input_data;
  assign encoded_tag   = input_tag;
  assign encoded_valid = input_valid;

endmodule
