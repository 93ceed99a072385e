// FEC decoder of one lane

module fec_decoder
  import gf256_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Entries as the lane writes them
  input  logic        entry_valid,
  input  logic        entry_first,
  input  logic        entry_last,
  input  logic [63:0] entry_data,
  input  logic [1:0]  entry_tag,
  input  logic [5:0]  entry_address,

  // Decode results
  output logic [1:0]  decode_corrected,
  output logic        head_valid,
  output logic        head_correctable,
  output logic [5:0]  head_address,
  output logic [23:0] head_payload,
  input  logic        head_pop,

  // Correction on read
  input  logic        read_enable,
  input  logic [4:0]  read_entry,
  input  logic [63:0] read_data,
  input  logic [1:0]  read_tag,
  output logic [63:0] corrected_data,
  output logic [1:0]  corrected_tag
);

  localparam int QUEUE_SLOTS = 3;

  // Location n of a byte error is 98 - log(S1/S0), found as (98 + log S0) - log S1 modulo 255
  localparam logic [2047:0] LOG_TABLE        = gf_log_table(0);
  localparam logic [2047:0] LOCATION_TABLE   = gf_log_table(98);
  localparam logic [7:0]    LAST_LOCATION    = 8'd98;
  localparam logic [7:0]    FIRST_TAG_BYTE   = 8'd96;

  // The data tag is repeated here because the decoder's bench builds without the top's package
  localparam logic [1:0]    TAG_DATA         = 2'b01;

  typedef struct packed {
    logic [1:0] error;
    logic [6:0] location_0;
    logic [6:0] location_1;
    logic [7:0] value_0;
    logic [7:0] value_1;
  } correction_t;

  typedef struct packed {
    logic        correctable;
    logic [5:0]  address;
    logic [23:0] payload;
    correction_t correction;
  } result_t;

  // Tags of the block so far, entry e at bits 2e+1:2e
  logic [45:0] tag_history;
  logic [47:0] block_tags;

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      tag_history <= {entry_tag, tag_history[45:2]};
    end
  end

  assign block_tags = {entry_tag, tag_history};

  // Accumulate both codewords' syndromes
  logic        block_open;
  logic [5:0]  block_address;
  logic [7:0]  partial_s0 [2];
  logic [7:0]  partial_s1 [2];
  logic [7:0]  base_s0 [2];
  logic [7:0]  base_s1 [2];
  logic [7:0]  next_s0 [2];
  logic [7:0]  next_s1 [2];
  logic [7:0]  final_s0 [2];
  logic [7:0]  final_s1 [2];

  always_comb begin
    for (int codeword = 0; codeword < 2; codeword++) begin
      logic [7:0] byte_0;
      logic [7:0] byte_1;
      logic [7:0] byte_2;
      logic [7:0] byte_3;
      logic [7:0] tag_0;
      logic [7:0] tag_1;
      logic [7:0] tag_2;

      // Take the codeword's bytes of this entry in order, then its tag bytes
      byte_0 = entry_data[8 * codeword +: 8];
      byte_1 = entry_data[8 * (codeword + 2) +: 8];
      byte_2 = entry_data[8 * (codeword + 4) +: 8];
      byte_3 = entry_data[8 * (codeword + 6) +: 8];
      tag_0  = block_tags[8 * codeword +: 8];
      tag_1  = block_tags[8 * (codeword + 2) +: 8];
      tag_2  = block_tags[8 * (codeword + 4) +: 8];

      base_s0[codeword] = entry_first ? 8'h00 : partial_s0[codeword];
      base_s1[codeword] = entry_first ? 8'h00 : partial_s1[codeword];

      // Horner step over four bytes
      next_s0[codeword] = base_s0[codeword] ^ byte_0 ^ byte_1 ^ byte_2 ^ byte_3;
      next_s1[codeword] = gf_multiply(base_s1[codeword], gf_alpha_power(4))
                        ^ gf_multiply(byte_0, gf_alpha_power(3))
                        ^ gf_multiply(byte_1, gf_alpha_power(2))
                        ^ gf_multiply(byte_2, gf_alpha_power(1))
                        ^ byte_3;

      // The last entry also brings in the three tag bytes
      final_s0[codeword] = next_s0[codeword] ^ tag_0 ^ tag_1 ^ tag_2;
      final_s1[codeword] = gf_multiply(base_s1[codeword], gf_alpha_power(7))
                         ^ gf_multiply(byte_0, gf_alpha_power(6))
                         ^ gf_multiply(byte_1, gf_alpha_power(5))
                         ^ gf_multiply(byte_2, gf_alpha_power(4))
                         ^ gf_multiply(byte_3, gf_alpha_power(3))
                         ^ gf_multiply(tag_0, gf_alpha_power(2))
                         ^ gf_multiply(tag_1, gf_alpha_power(1))
                         ^ tag_2;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      partial_s0 <= next_s0;
      partial_s1 <= next_s1;
    end
    if (entry_valid && entry_first) begin
      block_address <= entry_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      block_open <= 1'b0;
    end else if (entry_valid) begin
      block_open <= !entry_last;
    end
  end

  // Register the final syndromes
  logic        syndrome_valid;
  logic [5:0]  syndrome_address;
  logic [7:0]  syndrome_s0 [2];
  logic [7:0]  syndrome_s1 [2];
  logic [47:0] syndrome_tags;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= entry_valid && entry_last && block_open;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid && entry_last) begin
      syndrome_s0      <= final_s0;
      syndrome_s1      <= final_s1;
      syndrome_address <= block_address;
      syndrome_tags    <= block_tags;
    end
  end

  // Look up the logarithms
  logic       lookup_valid;
  logic [5:0] lookup_address;
  logic [7:0] lookup_value [2];
  logic [7:0] lookup_location [2];
  logic [7:0] lookup_log_s1 [2];
  logic       lookup_zero_s0 [2];
  logic       lookup_zero_s1 [2];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= syndrome_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      lookup_address <= syndrome_address;
      for (int codeword = 0; codeword < 2; codeword++) begin
        lookup_value[codeword]    <= syndrome_s0[codeword];
        lookup_location[codeword] <= LOCATION_TABLE[8 * syndrome_s0[codeword] +: 8];
        lookup_log_s1[codeword]   <= LOG_TABLE[8 * syndrome_s1[codeword] +: 8];
        lookup_zero_s0[codeword]  <= syndrome_s0[codeword] == 8'h00;
        lookup_zero_s1[codeword]  <= syndrome_s1[codeword] == 8'h00;
      end
    end
  end

  // Find each error location, modulo 255
  logic [7:0]  location [2];
  logic [1:0]  has_error;
  logic [1:0]  uncorrectable;
  logic [47:0] corrected_tags;
  result_t     new_result;

  always_comb begin
    for (int codeword = 0; codeword < 2; codeword++) begin
      logic [8:0] difference;
      logic [7:0] difference_less_one;
      difference          = {1'b0, lookup_location[codeword]} - {1'b0, lookup_log_s1[codeword]};
      difference_less_one = lookup_location[codeword] + ~lookup_log_s1[codeword];
      location[codeword]  = difference[8] ? difference_less_one : difference[7:0];

      has_error[codeword]     = !lookup_zero_s0[codeword] && !lookup_zero_s1[codeword]
                                && location[codeword] <= LAST_LOCATION;
      uncorrectable[codeword] = !has_error[codeword]
                                && !(lookup_zero_s0[codeword] && lookup_zero_s1[codeword]);
    end

    new_result.correctable           = uncorrectable == 2'b00;
    new_result.address               = lookup_address;
    new_result.correction.error      = has_error;
    new_result.correction.location_0 = location[0][6:0];
    new_result.correction.location_1 = location[1][6:0];
    new_result.correction.value_0    = lookup_value[0];
    new_result.correction.value_1    = lookup_value[1];

    // Mark the payload entries from the corrected tags. The tags come from the syndrome
    // stage, which holds them until the next block's last entry, more than 20 cycles on.
    corrected_tags = syndrome_tags;
    for (int codeword = 0; codeword < 2; codeword++) begin
      for (int group = 0; group < 3; group++) begin
        // Tag byte 2j + c is byte 96 + j of codeword c
        if (!lookup_zero_s0[codeword] && !lookup_zero_s1[codeword]
            && location[codeword] == FIRST_TAG_BYTE + 8'(group)) begin
          corrected_tags[8 * (2 * group + codeword) +: 8] ^= lookup_value[codeword];
        end
      end
    end

    for (int entry = 0; entry < 24; entry++) begin
      new_result.payload[entry] = corrected_tags[2 * entry +: 2] == TAG_DATA;
    end
  end

  // Queue results by block number, modulo three
  result_t    queue [QUEUE_SLOTS];
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [1:0] queue_count;
  logic       push;
  logic       pop;

  assign push = lookup_valid && (queue_count != 2'(QUEUE_SLOTS) || head_pop);
  assign pop  = head_pop && queue_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_slot  <= 2'd0;
      read_slot   <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        write_slot <= (write_slot == 2'(QUEUE_SLOTS - 1)) ? 2'd0 : write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= (read_slot == 2'(QUEUE_SLOTS - 1)) ? 2'd0 : read_slot + 2'd1;
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
      if (push && write_slot == 2'(slot)) begin
        queue[slot] <= new_result;
      end
    end
  end

  // Slot code 3 never occurs and reads slot 2
  result_t head;

  assign head             = read_slot[1] ? queue[2] : queue[{1'b0, read_slot[0]}];
  assign head_valid       = queue_count != 2'd0;
  assign head_correctable = head.correctable;
  assign head_address     = head.address;
  assign head_payload     = head.payload;

  // Report corrected codewords
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      decode_corrected <= 2'd0;
    end else begin
      decode_corrected <= push ? 2'(has_error[0]) + 2'(has_error[1]) : 2'd0;
    end
  end

  // Hold the result of the block being read
  correction_t current;
  correction_t reading;

  always_ff @(posedge clk) begin
    if (pop) begin
      current <= head.correction;
    end
  end

  assign reading = head_pop ? head.correction : current;

  // Build the correction masks one cycle ahead of the read data
  logic [63:0] data_mask;
  logic [1:0]  tag_mask;
  logic [63:0] next_data_mask;
  logic [1:0]  next_tag_mask;

  always_comb begin
    logic [6:0] location_of [2];
    logic [7:0] value_of [2];
    logic       data_hit;
    logic       tag_hit;

    location_of[0] = reading.location_0;
    location_of[1] = reading.location_1;
    value_of[0]    = reading.value_0;
    value_of[1]    = reading.value_1;

    next_data_mask = '0;
    next_tag_mask  = '0;
    for (int codeword = 0; codeword < 2; codeword++) begin
      // Bytes 96 to 98 are tag bytes 2j + c, the rest data bytes of entry n / 4
      data_hit = reading.error[codeword]
                 && location_of[codeword][6:5] != 2'b11
                 && location_of[codeword][6:2] == read_entry;
      tag_hit  = reading.error[codeword]
                 && location_of[codeword][6:5] == 2'b11
                 && read_entry[4:2] == {location_of[codeword][1:0], 1'(codeword)};

      for (int pair = 0; pair < 4; pair++) begin
        if (data_hit && location_of[codeword][1:0] == 2'(pair)) begin
          next_data_mask[8 * (2 * pair + codeword) +: 8] = value_of[codeword];
        end
      end
      if (tag_hit) begin
        next_tag_mask = next_tag_mask ^ value_of[codeword][2 * read_entry[1:0] +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      data_mask <= next_data_mask;
      tag_mask  <= next_tag_mask;
    end else begin
      data_mask <= '0;
      tag_mask  <= '0;
    end
  end

  assign corrected_data = read_data ^ data_mask;
  assign corrected_tag  = read_tag ^ tag_mask;

endmodule
