// Line format for the testbench

package line_format;

  // Entry tags
  localparam bit [1:0] TAG_DATA    = 2'b01;
  localparam bit [1:0] TAG_CONTROL = 2'b10;

  // Ordered set codes
  localparam bit [7:0] CODE_SYNC     = 8'hE1;
  localparam bit [7:0] CODE_SLOS1    = 8'h4B;
  localparam bit [7:0] CODE_SLOS2    = 8'h2D;
  localparam bit [7:0] CODE_TS1      = 8'h1E;
  localparam bit [7:0] CODE_TS2      = 8'h3C;
  localparam bit [7:0] CODE_SKIP     = 8'h99;
  localparam bit [7:0] CODE_SKIP_END = 8'h78;

  // Ordered set kinds as recognized by a receiver
  typedef enum int {
    SET_NONE, SET_SYNC, SET_SLOS1, SET_SLOS2, SET_TS1, SET_TS2, SET_SKIP, SET_SKIP_END
  } set_kind_t;

  // FEC block framing
  localparam int BLOCK_ENTRIES  = 24;
  localparam int SKIP_INTERVAL  = 16;
  localparam int PAYLOAD_BYTES  = 188;
  localparam bit [22:0] LFSR_START = 23'h7FFFFF;

  // Line block lengths in bits
  localparam int GEN3_BLOCK_BITS = 132;
  localparam int GEN2_BLOCK_BITS = 66;

  typedef struct packed {
    bit [1:0]  tag;
    bit [63:0] data;
  } entry_t;

  // What a line block holds, for the channel and the measurements
  typedef enum int {
    LINE_IDLE, LINE_TRAIN, LINE_SKIP, LINE_SKIP_END, LINE_FEC
  } line_kind_t;

  typedef struct packed {
    line_kind_t kind;
    int         bits;
    longint     serial;
    int         entry;
    int         skip_index;
  } line_info_t;

  // One LFSR step, output taken from s[22]
  function automatic bit [22:0] lfsr_step(bit [22:0] state);
    return {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
  endfunction

  // Scramble or descramble 64 data bits, advancing the state by 64 steps
  function automatic bit [63:0] scramble(inout bit [22:0] state, input bit [63:0] data);
    for (int i = 0; i < 64; i++) begin
      data[i] = data[i] ^ state[22];
      state = lfsr_step(state);
    end
    return data;
  endfunction

  // Multiply by alpha in GF(2^8), field polynomial 0x11D
  function automatic bit [7:0] gf_times_alpha(bit [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    bit [7:0] product = 0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= a;
      a = gf_times_alpha(a);
    end
    return product;
  endfunction

  function automatic bit [7:0] gf_inverse(bit [7:0] value);
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_mul(value, candidate[7:0]) == 8'h01) return candidate[7:0];
    end
    return 8'h00;
  endfunction

  function automatic bit [7:0] tag_byte(entry_t entries[BLOCK_ENTRIES], int index);
    return {entries[4*index+3].tag, entries[4*index+2].tag, entries[4*index+1].tag, entries[4*index].tag};
  endfunction

  // Collect codeword c (0 or 1): its 96 data bytes, then its 3 tag bytes
  function automatic void codeword(input entry_t entries[BLOCK_ENTRIES], input int c, output bit [7:0] bytes[99]);
    int n = 0;
    for (int e = 0; e < BLOCK_ENTRIES; e++) begin
      for (int k = c; k < 8; k += 2) begin
        bytes[n] = entries[e].data[8*k +: 8];
        n++;
      end
    end
    for (int t = c; t < 6; t += 2) begin
      bytes[n] = tag_byte(entries, t);
      n++;
    end
  endfunction

  // S0 = C(1) and S1 = C(alpha), byte n being the coefficient of x^(98-n)
  function automatic void syndromes(input bit [7:0] bytes[99], output bit [7:0] s0, output bit [7:0] s1);
    s0 = 0;
    s1 = 0;
    for (int n = 0; n < 99; n++) begin
      s0 ^= bytes[n];
      s1 = gf_times_alpha(s1) ^ bytes[n];
    end
  endfunction

  // Fill the parity bytes 4 to 7 of E23
  function automatic void fec_encode(inout entry_t entries[BLOCK_ENTRIES]);
    bit [7:0] bytes[99];
    bit [7:0] s0, s1, high, low;

    // Solve a*x^4 + b*x^3 for C(1) = C(alpha) = 0
    entries[23].data[63:32] = 0;
    for (int c = 0; c < 2; c++) begin
      codeword(entries, c, bytes);
      syndromes(bytes, s0, s1);
      high = gf_mul(s1 ^ gf_mul(s0, 8'h08), gf_inverse(8'h18));
      low = s0 ^ high;
      entries[23].data[8*(4+c) +: 8] = high;
      entries[23].data[8*(6+c) +: 8] = low;
    end
  endfunction

  // Both syndromes of both codewords are zero
  function automatic bit fec_clean(entry_t entries[BLOCK_ENTRIES]);
    bit [7:0] bytes[99];
    bit [7:0] s0, s1;
    for (int c = 0; c < 2; c++) begin
      codeword(entries, c, bytes);
      syndromes(bytes, s0, s1);
      if (s0 != 0 || s1 != 0) return 0;
    end
    return 1;
  endfunction

  // Count the bytes of an entry that equal a code
  function automatic int code_count(bit [63:0] data, bit [7:0] code, bit skip_byte_one);
    int count = 0;
    for (int k = 0; k < 8; k++) begin
      if (skip_byte_one && k == 1) continue;
      if (data[8*k +: 8] == code) count++;
    end
    return count;
  endfunction

  // Recognize an ordered set by byte counts, ignoring the tag
  function automatic set_kind_t recognize(bit [63:0] data);
    int end_count = 0;
    if (code_count(data, CODE_SYNC, 0) >= 6) return SET_SYNC;
    if (code_count(data, CODE_SLOS1, 0) >= 6) return SET_SLOS1;
    if (code_count(data, CODE_SLOS2, 0) >= 6) return SET_SLOS2;
    if (code_count(data, CODE_TS1, 1) >= 6) return SET_TS1;
    if (code_count(data, CODE_TS2, 1) >= 6) return SET_TS2;
    if (code_count(data, CODE_SKIP, 0) >= 6) return SET_SKIP;
    for (int k = 0; k < 8; k++) begin
      if ((k < 2 || k > 4) && data[8*k +: 8] == CODE_SKIP_END) end_count++;
    end
    if (end_count >= 4) return SET_SKIP_END;
    return SET_NONE;
  endfunction

  // Entry data of an ordered set
  function automatic bit [63:0] set_data(set_kind_t kind, int lane, bit [22:0] seed);
    bit [7:0] code;
    bit [63:0] data;
    case (kind)
      SET_SYNC:     code = CODE_SYNC;
      SET_SLOS1:    code = CODE_SLOS1;
      SET_SLOS2:    code = CODE_SLOS2;
      SET_TS1:      code = CODE_TS1;
      SET_TS2:      code = CODE_TS2;
      SET_SKIP:     code = CODE_SKIP;
      default:      code = CODE_SKIP_END;
    endcase
    data = {8{code}};
    if (kind == SET_TS1 || kind == SET_TS2) data[15:8] = {7'b0, lane[0]};
    if (kind == SET_SKIP_END) data[39:16] = {1'b0, seed};
    return data;
  endfunction

  // A header is valid when each 2-bit tag in it is 01 or 10
  function automatic bit header_valid(bit [3:0] header, bit gen3);
    return (header[0] != header[1]) && (!gen3 || header[2] != header[3]);
  endfunction

  // Pack entries into a line block, bit 0 first on the line
  function automatic bit [131:0] pack_block(entry_t first, entry_t second, bit gen3);
    if (gen3) return {second.data, first.data, second.tag, first.tag};
    return {66'b0, first.data, first.tag};
  endfunction

  function automatic entry_t unpack_entry(bit [131:0] bits, int index, bit gen3);
    entry_t entry;
    if (!gen3) begin
      entry.tag = bits[1:0];
      entry.data = bits[65:2];
    end else if (index == 0) begin
      entry.tag = bits[1:0];
      entry.data = bits[67:4];
    end else begin
      entry.tag = bits[3:2];
      entry.data = bits[131:68];
    end
    return entry;
  endfunction

  // Line bit of data bit 0 of an entry within its block
  function automatic int data_offset(int index, bit gen3);
    if (!gen3) return 2;
    return index == 0 ? 4 : 68;
  endfunction

  // Payload word with its own check half. The sequence number is masked by the check half,
  // so that every data bit of an entry toggles and not only the low bits of a count.
  function automatic bit [31:0] payload_mask(bit [31:0] check);
    return {check[12:0], check[31:13]} ^ 32'h6D2B_79F5;
  endfunction

  function automatic bit [63:0] payload_word(int port, bit from_dut, longint seq);
    bit [31:0] check = {seq[31:0]} ^ {port[1:0], from_dut, 29'h0A5C3E1};
    check = check ^ (check << 13);
    check = check ^ (check >> 17);
    check = check ^ (check << 5);
    return {check, seq[31:0] ^ payload_mask(check)};
  endfunction

  // Sequence number of a payload word
  function automatic longint payload_seq(bit [63:0] word);
    return longint'(word[31:0] ^ payload_mask(word[63:32]));
  endfunction

endpackage
