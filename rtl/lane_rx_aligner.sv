// Receive block aligner

module lane_rx_aligner
  import brubru_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rate,

  input  logic [31:0] phy_rx_data,
  input  logic        phy_rx_valid,

  output logic [63:0] align_data,
  output logic [1:0]  align_tag,
  output logic        align_valid,
  output logic        align_second,

  output logic        block_lock,
  output logic        polarity,
  output logic        activity
);

  typedef enum logic [1:0] {
    SEARCH      = 2'd0,
    HEADER_LOCK = 2'd1,
    LOCKED      = 2'd2
  } lock_state_t;

  // At least six of eight bytes hold the code
  function automatic logic six_of_eight(input logic [63:0] data, input logic [7:0] code);
    logic [3:0] hits;
    hits = '0;
    for (int i = 0; i < 8; i++) begin
      hits = hits + 4'(data[8*i +: 8] == code);
    end
    return hits >= 4'd6;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1, PHY input register

  logic [31:0] word;
  logic        word_valid;

  always_ff @(posedge rx_clk) begin
    word <= phy_rx_data;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= phy_rx_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2, chunk extraction

  // The window is the input word above the three words before it, earliest bit lowest.
  // position is the window index of the next unused bit, less 31. A 66-bit chunk is taken
  // whenever the window holds one, which never happens in two cycles running.
  logic [95:0]  history;
  logic [127:0] window;
  logic [6:0]   position;
  logic [6:0]   position_next;
  logic         extract;
  logic         slip;
  logic [65:0]  chunk;
  logic         chunk_valid;

  assign window = {word, history};
  assign extract = word_valid & (position[6:5] == 2'b00);

  // Step past the chunk and the new word. A slip from stage 3 always arrives in the cycle
  // after an extraction, so it moves the next chunk one bit later and never a chunk in flight.
  always_comb begin
    position_next = position;
    if (extract) begin
      position_next = position + 7'd34;
    end else if (word_valid) begin
      position_next = position - 7'd32;
    end
    position_next = position_next + 7'(slip);
  end

  always_ff @(posedge rx_clk) begin
    if (word_valid) begin
      history <= window[127:32];
    end
    if (extract) begin
      chunk <= window[31 + 32'(position[4:0]) +: 66] ^ {66{polarity}};
    end
  end

  // Start with an empty window
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      position    <= 7'd65;
      chunk_valid <= 1'b0;
    end else begin
      position    <= position_next;
      chunk_valid <= extract;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3, header checks and lock

  // A Gen 3 block is two chunks. The first holds both tags and 62 bits of entry 0.
  logic        rate_last;
  logic        second_chunk;
  logic [65:0] first_chunk;
  logic        block_first;
  logic        block_last;
  logic        header_valid;
  logic [1:0]  sync_tag;
  logic        sync_found;
  logic        sync_inverted_found;

  assign block_first = ~rate | ~second_chunk;
  assign block_last  = ~rate | second_chunk;
  assign header_valid = rate ? ((chunk[0] ^ chunk[1]) & (chunk[2] ^ chunk[3])) : (chunk[0] ^ chunk[1]);

  // Check for SYNC in the last 64 data bits of a block at both rates. An inverted SYNC
  // reads as TS1 bytes, so the tag tells the two apart.
  assign sync_tag = rate ? first_chunk[3:2] : chunk[1:0];

  // At Gen 3 both entries of an ordered set block carry the tag
  logic [1:0] first_tag;

  assign first_tag = rate ? first_chunk[1:0] : chunk[1:0];

  // The first two data bytes after the header must hold the code as well. An offset one or two
  // bytes early (or half a byte, against the inverted code) puts the block's real header into
  // one of them, where it never reads as the code.
  logic [15:0] head_bytes;

  assign head_bytes = rate ? first_chunk[19:4] : chunk[17:2];
  assign sync_found = six_of_eight(chunk[65:2], OS_SYNC) & (head_bytes == {2{OS_SYNC}}) & (sync_tag == TAG_CONTROL) & (first_tag == TAG_CONTROL);
  assign sync_inverted_found = six_of_eight(chunk[65:2], ~OS_SYNC) & (head_bytes == {2{~OS_SYNC}}) & (sync_tag == TAG_DATA) & (first_tag == TAG_DATA);

  lock_state_t state;
  lock_state_t state_next;
  logic [3:0]  block_count;
  logic [3:0]  block_count_next;
  logic        polarity_next;
  logic [63:0] error_history;
  logic [6:0]  error_count;
  logic [6:0]  error_count_next;
  logic        header_error;
  logic        lock_lost;

  // Count invalid headers over the last 64 blocks
  assign header_error = ~header_valid;
  assign error_count_next = error_count + 7'(header_error) - 7'(error_history[63]);
  assign lock_lost = error_count_next >= 7'd16;

  always_comb begin
    state_next       = state;
    block_count_next = block_count;
    polarity_next    = polarity;
    slip             = 1'b0;
    if (rate != rate_last) begin
      state_next       = SEARCH;
      block_count_next = '0;
      polarity_next    = 1'b0;
    end else if (chunk_valid) begin
      case (state)
        SEARCH: begin
          if (block_first & ~header_valid) begin
            slip             = 1'b1;
            block_count_next = '0;
          end else if (block_last) begin
            block_count_next = block_count + 4'd1;
            if (block_count == 4'd7) begin
              state_next       = HEADER_LOCK;
              block_count_next = '0;
            end
          end
        end
        HEADER_LOCK: begin
          if (block_first & ~header_valid) begin
            slip             = 1'b1;
            state_next       = SEARCH;
            block_count_next = '0;
          end else if (block_last & (sync_found | sync_inverted_found)) begin
            state_next    = LOCKED;
            polarity_next = sync_inverted_found;
          end else if (block_last) begin
            block_count_next = block_count + 4'd1;
            if (block_count == 4'd15) begin
              slip             = 1'b1;
              state_next       = SEARCH;
              block_count_next = '0;
            end
          end
        end
        LOCKED: begin
          if (block_first & lock_lost) begin
            state_next       = SEARCH;
            block_count_next = '0;
            polarity_next    = 1'b0;
          end
        end
        default: begin
          state_next       = SEARCH;
          block_count_next = '0;
        end
      endcase
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rate_last    <= 1'b0;
      state        <= SEARCH;
      block_count  <= '0;
      polarity     <= 1'b0;
      block_lock   <= 1'b0;
      second_chunk <= 1'b0;
    end else begin
      rate_last   <= rate;
      state       <= state_next;
      block_count <= block_count_next;
      polarity    <= polarity_next;
      block_lock  <= state_next == LOCKED;
      if (slip | (rate != rate_last)) begin
        second_chunk <= 1'b0;
      end else if (chunk_valid & rate) begin
        second_chunk <= ~second_chunk;
      end
    end
  end

  // Clear the error window on every new lock
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      error_history <= '0;
      error_count   <= '0;
    end else if (state != LOCKED) begin
      error_history <= '0;
      error_count   <= '0;
    end else if (chunk_valid & block_first) begin
      error_history <= {error_history[62:0], header_error};
      error_count   <= error_count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3, entries

  // Entry 1 of a Gen 3 block leaves in the cycle after entry 0
  logic [63:0] pending_data;
  logic [1:0]  pending_tag;
  logic        pending_valid;
  logic        send_entry;
  logic        send_pair;

  assign send_entry = chunk_valid & (state == LOCKED) & block_last;
  assign send_pair  = send_entry & rate;

  always_ff @(posedge rx_clk) begin
    if (chunk_valid & rate & ~second_chunk) begin
      first_chunk <= chunk;
    end
    if (send_pair) begin
      pending_data <= chunk[65:2];
      pending_tag  <= first_chunk[3:2];
    end
    if (pending_valid) begin
      align_data <= pending_data;
      align_tag  <= pending_tag;
    end else if (send_pair) begin
      align_data <= {chunk[1:0], first_chunk[65:4]};
      align_tag  <= first_chunk[1:0];
    end else if (send_entry) begin
      align_data <= chunk[65:2];
      align_tag  <= chunk[1:0];
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      pending_valid <= 1'b0;
      align_valid   <= 1'b0;
      align_second  <= 1'b0;
    end else begin
      pending_valid <= send_pair;
      align_valid   <= send_entry | pending_valid;
      align_second  <= pending_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Receive clock activity

  logic [2:0] activity_count;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      activity_count <= '0;
    end else begin
      activity_count <= activity_count + 3'd1;
    end
  end

  assign activity = activity_count[2];

endmodule
