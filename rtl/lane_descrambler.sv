// Receive framing and descrambler

module lane_descrambler
  import brubru_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_core_rst_n,
  input  logic        framing_enable,

  input  logic [63:0] align_data,
  input  logic [1:0]  align_tag,
  input  logic        align_valid,
  input  logic        align_second,

  output logic [63:0] desc_data,
  output logic [1:0]  desc_tag,
  output logic        desc_valid,
  output logic        desc_marker,

  output logic        seed_mismatch_toggle
);

  // Flag the bytes that hold a code
  function automatic logic [7:0] byte_hits(input logic [63:0] data, input logic [7:0] code);
    logic [7:0] hits;
    for (int i = 0; i < 8; i++) begin
      hits[i] = data[8*i +: 8] == code;
    end
    return hits;
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] flags);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + 4'(flags[i]);
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // SKIP ordered set recognition

  logic [7:0]  skip_hits;
  logic [7:0]  skip_end_hits;
  logic [7:0]  seed_free_hits;
  logic        skip_found;
  logic        skip_end_found;
  logic [22:0] seed;

  assign skip_hits      = byte_hits(align_data, OS_SKIP);
  assign skip_end_hits  = byte_hits(align_data, OS_SKIP_END);
  assign skip_found     = count_ones(skip_hits) >= 4'd6;
  assign seed_free_hits = skip_end_hits & 8'b1110_0011;
  assign skip_end_found = count_ones(seed_free_hits) >= 4'd4;
  assign seed           = align_data[38:16];

  // ---------------------------------------------------------------------------
  // Keystream for one entry

  logic [22:0] lfsr;
  logic [22:0] lfsr_advanced;
  logic [63:0] keystream;

  always_comb begin
    lfsr_advanced = lfsr;
    for (int i = 0; i < 64; i++) begin
      keystream[i]  = lfsr_advanced[22];
      lfsr_advanced = {lfsr_advanced[21:0],
                       lfsr_advanced[22] ^ lfsr_advanced[20] ^ lfsr_advanced[15] ^
                       lfsr_advanced[7] ^ lfsr_advanced[4] ^ lfsr_advanced[1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Framing

  // Framing and the LFSR start together at the first SKIP_END. In step, a SKIP or SKIP_END is
  // taken only where a SKIP ordered set is due, after every 16th FEC block, and every other entry
  // belongs to an FEC block whatever it holds, since scrambled entries are random. At a block
  // boundary the second entry of a Gen 3 block is always the twin of an ordered set, so it is
  // dropped.
  logic       framed;
  logic       in_block;
  logic [4:0] entry_index;
  logic [4:0] block_index;
  logic       set_due;
  logic       lost;
  logic       seed_disagreed;
  logic       at_boundary;
  logic       control_set;
  logic       set_found;
  logic       start_framing;
  logic       skip_end_seen;
  logic       realign;
  logic       boundary_set;
  logic       framing_lost;
  logic       fec_entry;
  logic       marker;
  logic       seed_differs;
  logic       reload;

  assign at_boundary   = framed & ~in_block;
  assign set_due       = block_index == 5'(SKIP_INTERVAL);
  assign set_found     = skip_found | skip_end_found;
  assign control_set   = set_found & (align_tag == TAG_CONTROL);
  assign start_framing = align_valid & ~framed & ~align_second & skip_end_found;

  // Where a set is due, take it by byte counts alone. Once framing is lost, take a set from a
  // control entry at any place: inside a block it ends the block early, so that framing returns
  // at the next SKIP ordered set, and the top drops the short block.
  assign boundary_set  = at_boundary & ~align_second & (set_due ? set_found : lost & control_set);
  assign realign       = align_valid & in_block & ~align_second & lost & control_set;
  assign skip_end_seen = align_valid & ~align_second & skip_end_found & (boundary_set | realign);
  assign framing_lost  = align_valid & at_boundary & ~align_second & set_due & ~set_found;
  assign fec_entry     = align_valid & ((in_block & ~realign) | (at_boundary & ~align_second & ~boundary_set));
  assign marker        = start_framing | skip_end_seen;
  assign seed_differs  = seed != lfsr;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !framing_enable) begin
      framed         <= 1'b0;
      in_block       <= 1'b0;
      entry_index    <= '0;
      block_index    <= '0;
      lost           <= 1'b0;
      seed_disagreed <= 1'b0;
    end else begin
      if (start_framing) begin
        framed <= 1'b1;
      end
      if (realign) begin
        in_block    <= 1'b0;
        entry_index <= '0;
      end
      if (fec_entry) begin
        if (entry_index == 5'(BLOCK_ENTRIES - 1)) begin
          in_block    <= 1'b0;
          entry_index <= '0;
          block_index <= set_due ? 5'd1 : block_index + 5'd1;
        end else begin
          in_block    <= 1'b1;
          entry_index <= entry_index + 5'd1;
        end
      end
      if (skip_end_seen) begin
        block_index <= '0;
      end
      if (framing_lost) begin
        lost <= 1'b1;
      end else if (skip_end_seen) begin
        lost <= 1'b0;
      end
      if (skip_end_seen) begin
        seed_disagreed <= seed_differs & ~seed_disagreed & ~lost;
      end
    end
  end

  // Reload the LFSR on the first SKIP_END, on the SKIP_END at which lost framing returns, and
  // when two in a row disagree with it. In step, one bad seed then costs nothing.
  assign reload = start_framing | (skip_end_seen & (lost | (seed_differs & seed_disagreed)));

  always_ff @(posedge rx_clk) begin
    if (reload) begin
      lfsr <= seed;
    end else if (fec_entry) begin
      lfsr <= lfsr_advanced;
    end
  end

  // The event toggle is reset only by the core reset, which also resets the core side that
  // compares it with its last value. A receive reset or a retrain leaves it as it is, so
  // neither shows the core side a change that no mismatch made.
  always_ff @(posedge rx_clk) begin
    if (!rx_core_rst_n) begin
      seed_mismatch_toggle <= 1'b0;
    end else if (framing_enable & skip_end_seen & seed_differs) begin
      seed_mismatch_toggle <= ~seed_mismatch_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register

  always_ff @(posedge rx_clk) begin
    desc_data <= align_data ^ keystream;
    desc_tag  <= align_tag;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !framing_enable) begin
      desc_valid  <= 1'b0;
      desc_marker <= 1'b0;
    end else begin
      desc_valid  <= fec_entry | marker;
      desc_marker <= marker;
    end
  end

endmodule
