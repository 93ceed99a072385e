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
  output logic        lower_head_pop,
  output logic        lower_read_enable,
  output logic [5:0]  lower_read_address,
  input  logic [63:0] lower_read_data,
  input  logic [1:0]  lower_read_tag,

  // Upper lane of the port
  input  logic        upper_head_valid,
  input  logic        upper_head_correctable,
  input  logic [5:0]  upper_head_address,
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
  logic lower_used;
  logic upper_used;
  logic heads_valid;
  logic heads_correctable;

  assign lower_used = !single_lane || !upper_lane;
  assign upper_used = !single_lane || upper_lane;

  assign heads_valid       = (lower_head_valid || !lower_used) && (upper_head_valid || !upper_used);
  assign heads_correctable = (lower_head_correctable || !lower_used)
                             && (upper_head_correctable || !upper_used);

  // Reserve queue space for the words an entry pair can give
  logic       reading;
  logic [4:0] entry;
  logic [4:0] issue_entry;
  logic [1:0] issue_words;
  logic [3:0] occupied;
  logic       space;
  logic       start;
  logic       drop;
  logic       issue;

  assign issue_entry = reading ? entry : 5'd0;

  always_comb begin
    if (single_lane) begin
      issue_words = (issue_entry == 5'(LAST_ENTRY)) ? 2'd0 : 2'd1;
    end else begin
      issue_words = (issue_entry == 5'(LAST_ENTRY)) ? 2'd1 : 2'd2;
    end
  end

  assign space = occupied + 4'(issue_words) <= QUEUE_LIMIT;

  // Start a block pair when both results are in, or drop it whole
  assign drop  = link_up && !reading && !discard && heads_valid && !heads_correctable;
  assign start = link_up && !reading && !discard && heads_valid && heads_correctable && space;
  assign issue = start || (reading && space);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      reading <= 1'b0;
      entry   <= 5'd0;
    end else if (issue) begin
      reading <= issue_entry != 5'(LAST_ENTRY);
      entry   <= issue_entry + 5'd1;
    end
  end

  logic [5:0] lower_start;
  logic [5:0] upper_start;

  always_ff @(posedge clk) begin
    if (start) begin
      lower_start <= lower_head_address;
      upper_start <= upper_head_address;
    end
  end

  assign lower_head_pop = (start || drop) && lower_used;
  assign upper_head_pop = (start || drop) && upper_used;

  // Read both lanes' entry together; the single lane's E23 is only released
  logic [5:0] lower_base;
  logic [5:0] upper_base;
  logic       issue_read;

  assign lower_base = reading ? lower_start : lower_head_address;
  assign upper_base = reading ? upper_start : upper_head_address;
  assign issue_read = issue && issue_words != 2'd0;

  assign read_entry         = issue_entry;
  assign lower_read_enable  = issue_read && lower_used;
  assign upper_read_enable  = issue_read && upper_used;
  assign lower_read_address = lower_base + 6'(issue_entry);
  assign upper_read_address = upper_base + 6'(issue_entry);
  assign lower_block_end    = lower_base + 6'(BLOCK_ENTRIES);
  assign upper_block_end    = upper_base + 6'(BLOCK_ENTRIES);

  logic [4:0] release_count;
  logic [4:0] unread_count;

  always_comb begin
    if (drop) begin
      release_count = 5'(BLOCK_ENTRIES);
    end else if (issue) begin
      release_count = 5'd1;
    end else begin
      release_count = 5'd0;
    end
  end

  // Entries of the block pair still to be read after this cycle
  always_comb begin
    if (issue) begin
      unread_count = 5'(LAST_ENTRY) - issue_entry;
    end else if (reading) begin
      unread_count = 5'(BLOCK_ENTRIES) - entry;
    end else begin
      unread_count = 5'd0;
    end
  end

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
    read_last  <= issue_entry == 5'(LAST_ENTRY);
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
