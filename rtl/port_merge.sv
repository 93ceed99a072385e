// Receive merge of one port

module port_merge
  import brubru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Port state and configuration; link_next is what link_up will be in the next cycle
  input  logic        link_up,
  input  logic        link_next,
  input  logic        single_lane,
  input  logic        upper_lane,
  input  logic        reversed,
  input  logic        discard,

  // Port bus
  output logic [63:0] rx_data,
  output logic        rx_valid,
  input  logic        rx_ready,

  // Lower lane of the port
  input  logic        lower_head_valid,
  input  logic        lower_head_correctable,
  input  logic [5:0]  lower_head_address,
  input  logic [23:0] lower_head_payload,
  output logic        lower_head_pop,
  output logic        lower_read_enable,
  output logic [5:0]  lower_read_address,
  input  logic [63:0] lower_read_data,
  input  logic [1:0]  lower_read_tag,

  // Upper lane of the port
  input  logic        upper_head_valid,
  input  logic        upper_head_correctable,
  input  logic [5:0]  upper_head_address,
  input  logic [23:0] upper_head_payload,
  output logic        upper_head_pop,
  output logic        upper_read_enable,
  output logic [5:0]  upper_read_address,
  input  logic [63:0] upper_read_data,
  input  logic [1:0]  upper_read_tag,

  // Buffer space
  output logic [4:0]  read_entry,
  output logic [4:0]  lower_release,
  output logic [4:0]  upper_release,
  output logic [4:0]  lower_unread,
  output logic [4:0]  upper_unread,
  output logic [5:0]  lower_block_end,
  output logic [5:0]  upper_block_end,

  // Events
  output logic        block_dropped
);

  localparam int         LAST_ENTRY  = BLOCK_ENTRIES - 1;
  localparam int         QUEUE_WORDS = 8;
  localparam logic [3:0] QUEUE_LIMIT = 4'(QUEUE_WORDS);

  // Pick the lanes that hold the block pair
  logic                     lower_used;
  logic                     upper_used;
  logic                     heads_valid;
  logic                     heads_correctable;
  logic [BLOCK_ENTRIES-1:0] heads_payload;

  assign lower_used = !single_lane || !upper_lane;
  assign upper_used = !single_lane || upper_lane;

  assign heads_valid       = (lower_head_valid || !lower_used) && (upper_head_valid || !upper_used);
  assign heads_correctable = (lower_head_correctable || !lower_used)
                             && (upper_head_correctable || !upper_used);

  // The E23 pair carries a word only when both lanes' E23 are data, and never on a single lane
  always_comb begin
    heads_payload = (lower_used ? lower_head_payload : '0) | (upper_used ? upper_head_payload : '0);
    heads_payload[LAST_ENTRY] = !single_lane && lower_head_payload[LAST_ENTRY]
                                && upper_head_payload[LAST_ENTRY];
  end

  // Register the block pair at the heads of both queues
  logic                     taken;
  logic                     pending_valid;
  logic                     pending_correctable;
  logic [5:0]               pending_lower_address;
  logic [5:0]               pending_upper_address;
  logic [BLOCK_ENTRIES-1:0] pending_payload;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= heads_valid && !taken && !discard;
    end
  end

  always_ff @(posedge clk) begin
    pending_correctable   <= heads_correctable;
    pending_lower_address <= lower_head_address;
    pending_upper_address <= upper_head_address;
    pending_payload       <= heads_payload;
  end

  // Lowest payload entry pair of a mask, and the pairs above it
  typedef struct packed {
    logic [4:0]               index;
    logic                     split;
    logic                     final_pair;
    logic                     none;
    logic [BLOCK_ENTRIES-1:0] rest;
  } lowest_t;

  function automatic lowest_t lowest_payload(input logic [BLOCK_ENTRIES-1:0] search);
    lowest_t                  result;
    logic [BLOCK_ENTRIES-1:0] prefix;
    logic [BLOCK_ENTRIES-1:0] below;
    logic [BLOCK_ENTRIES-1:0] lowest;

    // Prefix OR in log steps, so that bit i is set when any entry up to i carries payload
    prefix = search;
    for (int step = 1; step < BLOCK_ENTRIES; step = 2 * step) begin
      prefix = prefix | (prefix << step);
    end
    below  = prefix << 1;
    lowest = search & ~below;

    result.index = 5'd0;
    for (int index = 0; index < BLOCK_ENTRIES; index++) begin
      if (lowest[index]) begin
        result.index = result.index | 5'(index);
      end
    end
    result.split      = lowest[LAST_ENTRY];
    result.rest       = search & below;
    result.final_pair = result.rest == '0;
    result.none       = !prefix[LAST_ENTRY];
    return result;
  endfunction

  // Search the pending block pair and the rest of the one being read side by side, and
  // choose late, to keep the choice off the search path
  logic                     loaded;
  logic                     active;
  logic [4:0]               entry;
  logic                     entry_final;
  logic [BLOCK_ENTRIES-1:0] remaining;
  lowest_t                  first_found;
  lowest_t                  next_found;
  lowest_t                  found;

  assign first_found = lowest_payload(pending_payload);
  assign next_found  = lowest_payload(remaining);
  assign found       = (loaded && !entry_final) ? next_found : first_found;

  // Issue one entry pair a cycle while the output queue has room for its words
  logic       correctable;
  logic       entry_split;
  logic       entry_none;
  logic [5:0] lower_start;
  logic [5:0] upper_start;
  logic [1:0] issue_words;
  logic [3:0] occupied;
  logic       space;
  logic       start;
  logic       drop;
  logic       issue;
  logic       issue_read;
  logic       advance;
  logic       take;

  always_comb begin
    if (entry_none) begin
      issue_words = 2'd0;
    end else if (single_lane || entry_split) begin
      issue_words = 2'd1;
    end else begin
      issue_words = 2'd2;
    end
  end

  assign space = occupied + 4'(issue_words) <= QUEUE_LIMIT;

  // Start a block pair, or drop it whole when a codeword is uncorrectable
  assign drop       = link_up && loaded && !active && !discard && !correctable;
  assign start      = link_up && loaded && !active && !discard && correctable && space;
  assign issue      = start || (active && space);
  assign issue_read = issue && !entry_none;
  assign taken      = start || drop;

  // A block pair with no payload starts and ends in one issue, without a read
  assign advance = issue && !entry_final;
  assign take    = pending_valid && !discard && !taken && (!loaded || (issue && entry_final));

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      loaded <= 1'b0;
      active <= 1'b0;
    end else if (advance) begin
      loaded <= 1'b1;
      active <= 1'b1;
    end else if (take) begin
      loaded <= 1'b1;
      active <= 1'b0;
    end else if (issue || drop || (discard && !active)) begin
      loaded <= 1'b0;
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance || take) begin
      entry       <= found.index;
      entry_final <= found.final_pair;
      entry_split <= found.split;
      entry_none  <= found.none;
      remaining   <= found.rest;
    end
    if (take) begin
      correctable <= pending_correctable;
      lower_start <= pending_lower_address;
      upper_start <= pending_upper_address;
    end
  end

  assign lower_head_pop = taken && lower_used;
  assign upper_head_pop = taken && upper_used;

  // Read both lanes' entry together
  assign read_entry         = entry;
  assign lower_read_enable  = issue_read && lower_used;
  assign upper_read_enable  = issue_read && upper_used;
  assign lower_read_address = lower_start + 6'(entry);
  assign upper_read_address = upper_start + 6'(entry);
  assign lower_block_end    = lower_start + 6'(BLOCK_ENTRIES);
  assign upper_block_end    = upper_start + 6'(BLOCK_ENTRIES);

  // Release every entry up to the one issued, and the tail after the last payload entry.
  // The count leaves through a register, one cycle after its issue, to keep it off the
  // path into the buffers' ready logic.
  logic [4:0] unread;
  logic [4:0] unread_before;
  logic [4:0] unread_after;
  logic [4:0] release_next;
  logic [4:0] release_count;
  logic [4:0] unread_count;

  assign unread_before = active ? unread : 5'(BLOCK_ENTRIES);
  assign unread_after  = entry_final ? 5'd0 : 5'(LAST_ENTRY) - entry;

  always_comb begin
    if (drop) begin
      release_next = 5'(BLOCK_ENTRIES);
    end else if (issue) begin
      release_next = unread_before - unread_after;
    end else begin
      release_next = 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      release_count <= 5'd0;
    end else begin
      release_count <= release_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      unread <= unread_after;
    end
  end

  // Entries still to be released after this cycle's count, which a restart keeps
  assign unread_count = active ? unread : 5'd0;

  assign lower_release = lower_used ? release_count : 5'd0;
  assign upper_release = upper_used ? release_count : 5'd0;
  assign lower_unread  = lower_used ? unread_count : 5'd0;
  assign upper_unread  = upper_used ? unread_count : 5'd0;

  assign block_dropped = drop;

  // Correct the read data and put the pair in lane order
  logic       read_valid;
  logic       read_last;
  logic [1:0] read_words;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    read_last  <= entry_split;
    read_words <= issue_words;
  end

  logic        lane_a_from_upper;
  logic        pair_valid;
  logic        pair_last;
  logic [1:0]  pair_words;
  logic [63:0] pair_a_data;
  logic [1:0]  pair_a_tag;
  logic [63:0] pair_b_data;
  logic [1:0]  pair_b_tag;

  assign lane_a_from_upper = single_lane ? upper_lane : reversed;
  assign pair_valid        = read_valid;
  assign pair_last         = read_last;
  assign pair_words        = read_words;
  assign pair_a_data       = lane_a_from_upper ? upper_read_data : lower_read_data;
  assign pair_a_tag        = lane_a_from_upper ? upper_read_tag : lower_read_tag;
  assign pair_b_data       = lane_a_from_upper ? lower_read_data : upper_read_data;
  assign pair_b_tag        = lane_a_from_upper ? lower_read_tag : upper_read_tag;

  // Pack payload in slot order and drop control entries
  logic        a_payload;
  logic        b_payload;
  logic [1:0]  packed_count;
  logic [63:0] packed_first;
  logic [63:0] packed_second;

  assign a_payload = pair_a_tag == TAG_DATA;
  assign b_payload = pair_b_tag == TAG_DATA;

  always_comb begin
    packed_first  = a_payload ? pair_a_data : pair_b_data;
    packed_second = pair_b_data;
    if (!pair_valid) begin
      packed_count = 2'd0;
    end else if (single_lane) begin
      packed_count = 2'(a_payload);
    end else if (pair_last) begin
      packed_count = 2'(a_payload && b_payload);
      packed_first = {pair_b_data[31:0], pair_a_data[31:0]};
    end else begin
      packed_count = 2'(a_payload) + 2'(b_payload);
    end
  end

  // Output queue, shifted toward the port
  logic [63:0] queue [QUEUE_WORDS];
  logic [3:0]  queue_count;
  logic [3:0]  kept_count;
  logic [1:0]  unused_words;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        forward;

  assign unused_words = pair_valid ? pair_words - packed_count : 2'd0;
  assign forward      = queue_count != 4'd0 && !skid_valid;
  assign kept_count   = queue_count - 4'(forward);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      queue_count <= 4'd0;
      occupied    <= 4'd0;
    end else begin
      queue_count <= kept_count + 4'(packed_count);
      occupied    <= occupied + 4'(issue ? issue_words : 2'd0) - 4'(unused_words) - 4'(forward);
    end
  end

  for (genvar index = 0; index < QUEUE_WORDS; index++) begin : g_queue
    logic [63:0] behind;

    if (index == QUEUE_WORDS - 1) begin : g_last
      assign behind = queue[index];
    end else begin : g_inner
      assign behind = queue[index + 1];
    end

    always_ff @(posedge clk) begin
      if (packed_count != 2'd0 && kept_count == 4'(index)) begin
        queue[index] <= packed_first;
      end else if (packed_count == 2'd2 && kept_count + 4'd1 == 4'(index)) begin
        queue[index] <= packed_second;
      end else if (forward) begin
        queue[index] <= behind;
      end
    end
  end

  // Port register with a skid register behind it. The port's ready input steers only these
  // two, and the queue moves a word forward only while the skid register is empty.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || !link_next) begin
      rx_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!rx_valid || rx_ready) begin
      rx_valid   <= skid_valid || forward;
      skid_valid <= 1'b0;
    end else if (forward) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rx_valid || rx_ready) begin
      rx_data <= skid_valid ? skid_data : queue[0];
    end
    if (forward) begin
      skid_data <= queue[0];
    end
  end

endmodule
