// GF(2^8) arithmetic

package gf256_pkg;

  // Field polynomial x^8 + x^4 + x^3 + x^2 + 1, without the x^8 term
  localparam logic [7:0] FIELD_POLY = 8'h1D;

  // Multiply by alpha
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? FIELD_POLY : 8'h00);
  endfunction

  // Power of alpha
  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      value = gf_times_alpha(value);
    end
    return value;
  endfunction

  // Multiply two elements, which reduces to XOR gates when one is constant
  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = left;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  // Logarithm table plus an offset, modulo 255, eight bits per element.
  // Element 0 has no logarithm and reads 0.
  function automatic logic [2047:0] gf_log_table(input int offset);
    logic [2047:0] table_bits;
    logic [7:0]    value;
    table_bits = '0;
    value = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_bits[8 * int'(value) +: 8] = 8'((exponent + offset) % 255);
      value = gf_times_alpha(value);
    end
    return table_bits;
  endfunction

endpackage
