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

  // The known bytes at the end of a codeword are, in order: the Horner sum over bytes 0
  // to 91, the plain sum over the same, bytes 92 and 93, and the tag bytes 96 to 98.
  // These are their weights in C(alpha) and in C(1).
  function automatic logic [7:0] alpha_weight(input int term);
    case (term)
      0:       return alpha_power(7);
      1:       return 8'h00;
      2:       return alpha_power(6);
      3:       return alpha_power(5);
      4:       return alpha_power(2);
      5:       return alpha_power(1);
      default: return alpha_power(0);
    endcase
  endfunction

  function automatic logic [7:0] one_weight(input int term);
    return (term == 0) ? 8'h00 : 8'h01;
  endfunction

  // Bytes 94 (P) and 95 (Q) solve P + Q = R0 and P alpha^4 + Q alpha^3 = R1, where R0 and
  // R1 are the known part of C(1) and C(alpha). Then P = (R1 + alpha^3 R0) / (alpha^4 +
  // alpha^3) and Q = R0 + P, each a sum of constant multiples of the known bytes.
  localparam logic [7:0] DIVISOR_INVERSE = field_inverse(alpha_power(4) ^ alpha_power(3));

  function automatic logic [55:0] parity_mask(input logic [2:0] row, input bit second);
    logic [7:0]  factor;
    logic [55:0] mask;
    for (int term = 0; term < 7; term++) begin
      factor = alpha_weight(term) ^ field_multiply(alpha_power(3), one_weight(term));
      factor = field_multiply(factor, DIVISOR_INVERSE);
      if (second) begin
        factor = factor ^ one_weight(term);
      end
      mask[8*term +: 8] = product_column(factor, row);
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

  // Tags of E0 to E22, E0 lowest
  logic [45:0] tag_history;
  logic [47:0] block_tags;

  always_ff @(posedge core_clk) begin
    if (input_valid) begin
      tag_history <= {input_tag, tag_history[45:2]};
    end
  end

  assign block_tags = {input_tag, tag_history};

  // Sums and parity of each codeword
  logic [1:0][7:0] horner_sum;
  logic [1:0][7:0] plain_sum;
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
    logic [55:0] known_terms;

    // Take the codeword's bytes of the entry, highest power first
    assign byte0 = input_data[8*c +: 8];
    assign byte1 = input_data[8*(c+2) +: 8];
    assign byte2 = input_data[8*(c+4) +: 8];
    assign byte3 = input_data[8*(c+6) +: 8];

    // Start both sums afresh at E0
    assign horner_start = input_start ? 8'h00 : horner_sum[c];
    assign plain_start  = input_start ? 8'h00 : plain_sum[c];
    assign horner_terms = {byte3, byte2, byte1, byte0, horner_start};

    for (genvar j = 0; j < 8; j++) begin : g_horner_bit
      localparam logic [39:0] MASK = horner_mask(3'(j));
      assign horner_next[j] = ^(horner_terms & MASK);
    end

    always_ff @(posedge core_clk) begin
      if (input_valid) begin
        horner_sum[c] <= horner_next;
        plain_sum[c]  <= plain_start ^ byte0 ^ byte1 ^ byte2 ^ byte3;
      end
    end

    // Solve for bytes 94 and 95 from the sums after E22, E23's low bytes and the tags
    assign known_terms = {block_tags[8*(c+4) +: 8], block_tags[8*(c+2) +: 8], block_tags[8*c +: 8],
                          byte1, byte0, plain_sum[c], horner_sum[c]};

    for (genvar j = 0; j < 8; j++) begin : g_parity_bit
      localparam logic [55:0] FIRST_MASK  = parity_mask(3'(j), 1'b0);
      localparam logic [55:0] SECOND_MASK = parity_mask(3'(j), 1'b1);
      assign parity_first[c][j]  = ^(known_terms & FIRST_MASK);
      assign parity_second[c][j] = ^(known_terms & SECOND_MASK);
    end
  end

  // Fill bytes 4 to 7 of E23, and pass every other entry as it came
  assign encoded_data  = last_entry ? {parity_second[1], parity_second[0], parity_first[1], parity_first[0],
                                       input_data[31:0]}
                                    : input_data;
  assign encoded_tag   = input_tag;
  assign encoded_valid = input_valid;

endmodule
