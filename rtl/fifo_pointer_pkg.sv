// Crossing FIFO pointer codes

package fifo_pointer_pkg;

  // Widest pointer, enough for depths up to 64
  localparam int POINTER_BITS_MAX = 7;

  typedef logic [POINTER_BITS_MAX-1:0] pointer_t;

  function automatic int pointer_bits(input int depth);
    return $clog2(2 * depth);
  endfunction

  // The 2 x depth codes are taken from the middle of the Gray sequence of the next
  // power of two. Its reflection makes the first and last of them differ in the top bit
  // alone, so the wrap is a one-bit step like every other.
  function automatic int code_offset(input int depth);
    return ((1 << pointer_bits(depth)) - 2 * depth) / 2;
  endfunction

  // Step a count modulo 2 x depth
  function automatic pointer_t count_next(input pointer_t count, input int depth);
    pointer_t last;
    last = pointer_t'(2 * depth - 1);
    if (count == last) begin
      return '0;
    end
    return count + 1'b1;
  endfunction

  // Convert a count to its code
  function automatic pointer_t count_to_code(input pointer_t count, input int depth);
    pointer_t binary;
    binary = count + pointer_t'(code_offset(depth));
    return binary ^ (binary >> 1);
  endfunction

  // Convert a code back to its count
  function automatic pointer_t code_to_count(input pointer_t code, input int depth);
    pointer_t binary;
    binary[POINTER_BITS_MAX-1] = code[POINTER_BITS_MAX-1];
    for (int i = POINTER_BITS_MAX - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ code[i];
    end
    return binary - pointer_t'(code_offset(depth));
  endfunction

  // Entries between two counts, modulo 2 x depth
  function automatic pointer_t occupancy(input pointer_t write_count, input pointer_t read_count,
                                         input int depth);
    if (write_count >= read_count) begin
      return write_count - read_count;
    end
    return write_count + pointer_t'(2 * depth) - read_count;
  endfunction

endpackage
