// Deskew buffer of one lane

module deskew_buffer
  import brubru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_up,

  // Entries from the partition
  input  logic [63:0] rx_data,
  input  logic [1:0]  rx_tag,
  input  logic        rx_valid,
  input  logic        rx_block_start,
  input  logic        rx_after_skip,
  output logic        rx_ready,

  // Restart of the port at the next marker on each lane
  output logic        resync_request,
  input  logic        discard,
  input  logic [4:0]  discard_keep,
  input  logic [5:0]  discard_address,

  // Entries as written, for the decoder
  output logic        entry_valid,
  output logic        entry_first,
  output logic        entry_last,
  output logic [63:0] entry_data,
  output logic [1:0]  entry_tag,
  output logic [5:0]  entry_address,

  // Read side
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  output logic [1:0]  read_tag,
  input  logic [4:0]  release_count
);

  localparam int         WORDS       = 64;
  localparam int         TAG_GROUPS  = 8;
  localparam int         LAST_ENTRY  = BLOCK_ENTRIES - 1;
  localparam logic [6:0] READY_LIMIT = 7'(WORDS - 2);

  // Register the partition's entry
  logic        in_valid;
  logic [63:0] in_data;
  logic [1:0]  in_tag;
  logic        in_block_start;
  logic        in_after_skip;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data        <= rx_data;
    in_tag         <= rx_tag;
    in_block_start <= rx_block_start;
    in_after_skip  <= rx_after_skip;
  end

  // Check the block framing against the SKIP schedule
  logic       running;
  logic [4:0] block_fill;
  logic [4:0] blocks_since_marker;
  logic       marker;
  logic       schedule_due;
  logic       framing_error;
  logic       write;
  logic [4:0] entry_index;

  assign marker       = in_valid && in_block_start && in_after_skip;
  assign schedule_due = blocks_since_marker == 5'(SKIP_INTERVAL);

  always_comb begin
    framing_error = 1'b0;
    if (running && marker) begin
      // A short block or a SKIP ordered set off its schedule
      framing_error = block_fill != 5'd0 || !schedule_due;
    end else if (running && in_valid) begin
      // A missing SKIP ordered set, or a block start the count did not expect
      framing_error = in_block_start != (block_fill == 5'd0) || (in_block_start && schedule_due);
    end
  end

  assign resync_request = framing_error;

  // A restart drops the entry in hand unless it follows a marker
  always_comb begin
    if (discard || !running) begin
      write = marker;
    end else begin
      write = in_valid;
    end
  end

  assign entry_index = marker ? 5'd0 : block_fill;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      running             <= 1'b0;
      block_fill          <= 5'd0;
      blocks_since_marker <= 5'd0;
    end else if (write) begin
      running             <= 1'b1;
      block_fill          <= (entry_index == 5'(LAST_ENTRY)) ? 5'd0 : entry_index + 5'd1;
      blocks_since_marker <= (marker ? 5'd0 : blocks_since_marker)
                             + 5'(entry_index == 5'(LAST_ENTRY));
    end else if (discard) begin
      running             <= 1'b0;
      block_fill          <= 5'd0;
      blocks_since_marker <= 5'd0;
    end
  end

  // Count the live words. A restart keeps only the unread rest of the pair on the port bus.
  logic [5:0] write_address;
  logic [5:0] write_base;
  logic [6:0] live;
  logic [6:0] live_base;
  logic [6:0] live_next;

  assign write_base = (discard && discard_keep != 5'd0) ? discard_address : write_address;
  assign live_base  = discard ? 7'(discard_keep) : live - 7'(release_count);
  assign live_next  = live_base + 7'(write);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      write_address <= 6'd0;
      live          <= 7'd0;
      rx_ready      <= 1'b0;
    end else begin
      write_address <= write_base + 6'(write);
      live          <= live_next;
      rx_ready      <= live_next + 7'(rx_valid) < READY_LIMIT;
    end
  end

  assign entry_valid   = write;
  assign entry_first   = entry_index == 5'd0;
  assign entry_last    = entry_index == 5'(LAST_ENTRY);
  assign entry_data    = in_data;
  assign entry_tag     = in_tag;
  assign entry_address = write_base;

  // Data words in the SRAM
  deskew_ram u_ram (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (write),
    .write_address(write_base),
    .write_data   (in_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // Tags in flops, one gated clock for each group of eight words
  localparam int GROUP_WORDS = WORDS / TAG_GROUPS;

  logic [2 * WORDS - 1:0] tag_bits;

  for (genvar group = 0; group < TAG_GROUPS; group++) begin : g_tag_group
    logic                         group_clk;
    logic [2 * GROUP_WORDS - 1:0] group_tags;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write && write_base[5:3] == 3'(group)),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int word = 0; word < GROUP_WORDS; word++) begin
        if (write_base[2:0] == 3'(word)) begin
          group_tags[2 * word +: 2] <= in_tag;
        end
      end
    end

    assign tag_bits[2 * GROUP_WORDS * group +: 2 * GROUP_WORDS] = group_tags;
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_tag <= tag_bits[2 * read_address +: 2];
    end
  end

endmodule
