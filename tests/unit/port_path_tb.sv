// Port striping, deskew, FEC and merge unit bench

`timescale 1ps / 1ps

module port_path_tb;
  import brubru_pkg::*;
  import gf256_pkg::*;

  localparam int FILL_TARGET  = 6;
  localparam int ELASTIC      = 16;
  localparam int WARM_UP      = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  int core_period_ps = bench_clock_pkg::core_period_ps();

  always #(core_period_ps / 2) clk = ~clk;

  // Gen 3 entry time (3.3 ns) in half core cycles, rounded down so that the line model is
  // never slower than the line
  function automatic int entry_half_cycles();
    return 6600 / core_period_ps;
  endfunction

  // Configuration of the run
  logic link_up = 1'b0;
  logic single_lane = 1'b0;
  logic upper_lane = 1'b0;
  logic reversed = 1'b0;

  // Port bus
  logic [63:0] tx_data;
  logic        tx_valid = 1'b0;
  logic        tx_ready;
  logic [63:0] rx_data;
  logic        rx_valid;
  logic        rx_ready = 1'b0;

  // Lanes, 0 lower and 1 upper
  logic        lane_in_data [2];
  logic        lane_credit [2];
  logic [63:0] lane_tx_data [2];
  logic [1:0]  lane_tx_tag [2];
  logic        lane_tx_valid [2];
  logic        lane_tx_block_start [2];
  logic [63:0] lane_rx_data [2];
  logic [1:0]  lane_rx_tag [2];
  logic        lane_rx_valid [2];
  logic        lane_rx_block_start [2];
  logic        lane_rx_after_skip [2];
  logic        lane_rx_ready [2];
  logic        lane_overflow [2];

  port_stripe u_stripe (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_up          (link_up),
    .link_next        (link_up),
    .single_lane      (single_lane),
    .upper_lane       (upper_lane),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .lower_in_data    (lane_in_data[0]),
    .lower_credit     (lane_credit[0]),
    .lower_data       (lane_tx_data[0]),
    .lower_tag        (lane_tx_tag[0]),
    .lower_valid      (lane_tx_valid[0]),
    .lower_block_start(lane_tx_block_start[0]),
    .upper_in_data    (lane_in_data[1]),
    .upper_credit     (lane_credit[1]),
    .upper_data       (lane_tx_data[1]),
    .upper_tag        (lane_tx_tag[1]),
    .upper_valid      (lane_tx_valid[1]),
    .upper_block_start(lane_tx_block_start[1])
  );

  // Receive side of both lanes, wired as the top wires it
  logic        resync_request [2];
  logic        discard;
  logic [4:0]  unread_count [2];
  logic [5:0]  block_end [2];
  logic        entry_valid [2];
  logic        entry_first [2];
  logic        entry_last [2];
  logic [63:0] entry_data [2];
  logic [1:0]  entry_tag [2];
  logic [5:0]  entry_address [2];
  logic        read_enable [2];
  logic [5:0]  read_address [2];
  logic [63:0] read_data [2];
  logic [1:0]  read_tag [2];
  logic [4:0]  release_count [2];
  logic [4:0]  read_entry;
  logic [1:0]  decode_corrected [2];
  logic        head_valid [2];
  logic        head_correctable [2];
  logic [5:0]  head_address [2];
  logic [23:0] head_payload [2];
  logic        head_pop [2];
  logic [63:0] corrected_data [2];
  logic [1:0]  corrected_tag [2];
  logic        block_dropped;
  logic        lane_used [2];

  assign lane_used[0] = !single_lane || !upper_lane;
  assign lane_used[1] = !single_lane || upper_lane;
  assign discard = link_up && ((lane_used[0] && (resync_request[0] || lane_overflow[0]))
                               || (lane_used[1] && (resync_request[1] || lane_overflow[1])));

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    deskew_buffer u_deskew (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .link_up        (link_up),
      .rx_data        (lane_rx_data[lane]),
      .rx_tag         (lane_rx_tag[lane]),
      .rx_valid       (lane_rx_valid[lane]),
      .rx_block_start (lane_rx_block_start[lane]),
      .rx_after_skip  (lane_rx_after_skip[lane]),
      .rx_ready       (lane_rx_ready[lane]),
      .resync_request (resync_request[lane]),
      .discard        (discard),
      .discard_keep   (unread_count[lane]),
      .discard_address(block_end[lane]),
      .entry_valid    (entry_valid[lane]),
      .entry_first    (entry_first[lane]),
      .entry_last     (entry_last[lane]),
      .entry_data     (entry_data[lane]),
      .entry_tag      (entry_tag[lane]),
      .entry_address  (entry_address[lane]),
      .read_enable    (read_enable[lane]),
      .read_address   (read_address[lane]),
      .read_data      (read_data[lane]),
      .read_tag       (read_tag[lane]),
      .release_count  (release_count[lane])
    );

    fec_decoder u_decoder (
      .clk             (clk),
      .rst_n           (rst_n),
      .flush           (discard || !link_up),
      .entry_valid     (entry_valid[lane]),
      .entry_first     (entry_first[lane]),
      .entry_last      (entry_last[lane]),
      .entry_data      (entry_data[lane]),
      .entry_tag       (entry_tag[lane]),
      .entry_address   (entry_address[lane]),
      .decode_corrected(decode_corrected[lane]),
      .head_valid      (head_valid[lane]),
      .head_correctable(head_correctable[lane]),
      .head_address    (head_address[lane]),
      .head_payload    (head_payload[lane]),
      .head_pop        (head_pop[lane]),
      .read_enable     (read_enable[lane]),
      .read_entry      (read_entry),
      .read_data       (read_data[lane]),
      .read_tag        (read_tag[lane]),
      .corrected_data  (corrected_data[lane]),
      .corrected_tag   (corrected_tag[lane])
    );
  end

  port_merge u_merge (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .link_up               (link_up),
    .link_next             (link_up),
    .single_lane           (single_lane),
    .upper_lane            (upper_lane),
    .reversed              (reversed),
    .discard               (discard),
    .rx_data               (rx_data),
    .rx_valid              (rx_valid),
    .rx_ready              (rx_ready),
    .lower_head_valid      (head_valid[0]),
    .lower_head_correctable(head_correctable[0]),
    .lower_head_address    (head_address[0]),
    .lower_head_payload    (head_payload[0]),
    .lower_head_pop        (head_pop[0]),
    .lower_read_enable     (read_enable[0]),
    .lower_read_address    (read_address[0]),
    .lower_read_data       (corrected_data[0]),
    .lower_read_tag        (corrected_tag[0]),
    .upper_head_valid      (head_valid[1]),
    .upper_head_correctable(head_correctable[1]),
    .upper_head_address    (head_address[1]),
    .upper_head_payload    (head_payload[1]),
    .upper_head_pop        (head_pop[1]),
    .upper_read_enable     (read_enable[1]),
    .upper_read_address    (read_address[1]),
    .upper_read_data       (corrected_data[1]),
    .upper_read_tag        (corrected_tag[1]),
    .read_entry            (read_entry),
    .lower_release         (release_count[0]),
    .upper_release         (release_count[1]),
    .lower_unread          (unread_count[0]),
    .upper_unread          (unread_count[1]),
    .lower_block_end       (block_end[0]),
    .upper_block_end       (block_end[1]),
    .block_dropped         (block_dropped)
  );

  // Items on a lane's line: an entry or a whole SKIP ordered set
  typedef struct {
    bit          skip;
    logic [63:0] data;
    logic [1:0]  tag;
    int          block;
    int          entry;
  } item_t;

  int          errors = 0;
  int          cycle = 0;
  int          skew [2];
  int          error_every [2];
  int          slot_phase = 0;
  bit          crossed = 0;
  bit          double_errors = 0;
  bit          tag_errors = 0;
  bit          line_tick = 0;

  // Transmit lane: credits, the FIFO kept at its fill target, the encoder and the SKIP schedule
  item_t       tx_fifo [2][$];
  int          outstanding [2];
  int          tx_block [2];
  int          tx_entry [2];
  logic [63:0] tx_block_data [2][24];
  logic [1:0]  tx_block_tag [2][24];
  int          underruns = 0;

  // Line delay and receive lane: elastic buffer, marker and block flags
  item_t       line [2][$];
  int          line_time [2][$];
  item_t       elastic [2][$];
  bit          elastic_marker [2][$];
  bit          dropping [2];
  int          rx_count [2];
  bit          rx_after_skip_flag [2];
  bit          ready_seen [2];
  bit          ready_before [2];
  bit          line_started [2];
  int          overflows = 0;

  // Port checks
  logic [31:0] send_sequence;
  logic [31:0] expect_sequence;
  int          words_sent = 0;
  int          words_received = 0;
  int          words_skipped = 0;
  bit          lossy = 0;
  int          block_first_word [int];
  int          block_complete_cycle [int];
  int          latency_min = 0;
  int          latency_max = 0;
  int          word_block [int];
  int          block_first_entry [int];
  int          late_blocks = 0;
  int          slot_zero_latency = 0;
  int          tag_errors_sent = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Encoder: parity bytes 94 and 95 of each codeword in bytes 4 to 7 of E23
  function automatic logic [7:0] gf_inverse(logic [7:0] value);
    logic [7:0] result;
    result = 8'h01;
    for (int i = 0; i < 254; i++) result = gf_multiply(result, value);
    return result;
  endfunction

  function automatic void encode(ref logic [63:0] data [24], ref logic [1:0] tag [24]);
    logic [47:0] tags;
    logic [7:0]  code;
    logic [7:0]  sum;
    logic [7:0]  weighted;
    logic [7:0]  parity_94;
    for (int e = 0; e < 24; e++) tags[2 * e +: 2] = tag[e];
    for (int codeword = 0; codeword < 2; codeword++) begin
      data[23][8 * (4 + codeword) +: 8] = 8'h00;
      data[23][8 * (6 + codeword) +: 8] = 8'h00;
      sum = 8'h00;
      weighted = 8'h00;
      for (int n = 0; n < 99; n++) begin
        code = (n < 96) ? data[n / 4][8 * (2 * (n % 4) + codeword) +: 8]
                        : tags[8 * (codeword + 2 * (n - 96)) +: 8];
        sum = sum ^ code;
        weighted = weighted ^ gf_multiply(code, gf_alpha_power(98 - n));
      end
      parity_94 = gf_multiply(weighted ^ gf_multiply(sum, gf_alpha_power(3)),
                              gf_inverse(gf_alpha_power(4) ^ gf_alpha_power(3)));
      data[23][8 * (4 + codeword) +: 8] = parity_94;
      data[23][8 * (6 + codeword) +: 8] = sum ^ parity_94;
    end
  endfunction

  function automatic item_t skip_item();
    item_t item;
    item.skip = 1'b1;
    item.data = '0;
    item.tag = '0;
    item.block = -1;
    item.entry = -1;
    return item;
  endfunction

  // Lane models, stepped on the falling edge
  task automatic lane_step();
    item_t item;
    bit    full;
    int    first_data;

    // Gen 3 line timing: one entry every entry_half_cycles() / 2 core cycles
    slot_phase = (slot_phase + 2) % entry_half_cycles();
    line_tick = slot_phase < 2;

    for (int lane = 0; lane < 2; lane++) begin
      if (!link_up || !lane_in_data[lane]) begin
        tx_fifo[lane].delete();
        line[lane].delete();
        line_time[lane].delete();
        elastic[lane].delete();
        elastic_marker[lane].delete();
        outstanding[lane] = 0;
        tx_block[lane] = 0;
        tx_entry[lane] = 0;
        dropping[lane] = 1'b0;
        rx_count[lane] = 0;
        lane_rx_valid[lane] = 1'b0;
        lane_credit[lane] = 1'b0;
        lane_overflow[lane] = 1'b0;
        ready_seen[lane] = 1'b0;
        ready_before[lane] = 1'b0;
        line_started[lane] = 1'b0;
        continue;
      end

      // Send a SKIP ordered set before block 0
      if (!line_started[lane]) begin
        tx_fifo[lane].push_back(skip_item());
        line_started[lane] = 1'b1;
      end

      // Take the entry the stripe sent in the last cycle
      if (lane_tx_valid[lane]) begin
        if (lane_tx_tag[lane] == TAG_DATA && tx_entry[lane] != 23) begin
          if (!block_first_word.exists(tx_block[lane])
              || block_first_word[tx_block[lane]] > int'(lane_tx_data[lane][63:32])) begin
            block_first_word[tx_block[lane]] = int'(lane_tx_data[lane][63:32]);
            block_first_entry[tx_block[lane]] = tx_entry[lane];
          end
          word_block[int'(lane_tx_data[lane][63:32])] = tx_block[lane];
        end
        if (outstanding[lane] == 0) begin
          $display("ERROR: lane %0d entry sent without a credit", lane);
          errors++;
        end
        outstanding[lane]--;
        if (lane_tx_block_start[lane] != (tx_entry[lane] == 0)) begin
          $display("ERROR: lane %0d block start flag on entry %0d", lane, tx_entry[lane]);
          errors++;
        end
        if (tx_entry[lane] == 0 && !single_lane
            && (lane_tx_valid[1 - lane] !== 1'b1 || lane_tx_block_start[1 - lane] !== 1'b1)) begin
          $display("ERROR: E0 not sent on both lanes in the same cycle");
          errors++;
        end
        tx_block_data[lane][tx_entry[lane]] = lane_tx_data[lane];
        tx_block_tag[lane][tx_entry[lane]] = lane_tx_tag[lane];
        if (tx_entry[lane] == 23) begin
          if (lane_tx_data[lane][63:32] !== 32'h0) begin
            $display("ERROR: lane %0d E23 with parity bytes set", lane);
            errors++;
          end
          encode(tx_block_data[lane], tx_block_tag[lane]);

          // With tag_errors, every other block has the tag of its first data entry turned
          // into a control tag, one error in a tag byte that only the decoder can undo
          first_data = -1;
          if (tag_errors && tx_block[lane] % 2 == 0) begin
            for (int e = 22; e >= 0; e--) begin
              if (tx_block_tag[lane][e] == TAG_DATA) first_data = e;
            end
            if (first_data >= 0) tag_errors_sent++;
          end

          for (int e = 0; e < 24; e++) begin
            item.skip = 1'b0;
            item.data = tx_block_data[lane][e];
            item.tag = tx_block_tag[lane][e];
            item.block = tx_block[lane];
            item.entry = e;
            if (e == first_data) item.tag ^= 2'b11;
            if (error_every[lane] != 0 && tx_block[lane] % error_every[lane] == 0) begin
              // One byte error, or with double_errors the same value twice in codeword 0,
              // which leaves S0 zero and S1 not, so the block cannot be corrected
              if (e == 7) begin
                item.data[8 * (tx_block[lane] % 8) +: 8] ^= 8'h5A;
              end
              if (double_errors && e == 11) begin
                item.data[8 * (2 * (tx_block[lane] % 4) + (tx_block[lane] % 8) % 2) +: 8] ^= 8'h5A;
              end
            end
            tx_fifo[lane].push_back(item);
          end
          tx_block[lane]++;
          if (tx_block[lane] % SKIP_INTERVAL == 0) begin
            tx_fifo[lane].push_back(skip_item());
          end
          tx_entry[lane] = 0;
        end else begin
          tx_entry[lane]++;
        end
      end

      // Drain one item a line slot onto the line; entries wait for their block's parity
      if (line_tick) begin
        if (tx_fifo[lane].size() > 0) begin
          line[crossed ? 1 - lane : lane].push_back(tx_fifo[lane].pop_front());
          line_time[crossed ? 1 - lane : lane].push_back(cycle + skew[crossed ? 1 - lane : lane]);
        end else if (tx_block[lane] > 1) begin
          underruns++;
        end
      end

      // Grant credits up to the fill target, counting the block still being collected
      lane_credit[lane] = tx_fifo[lane].size() + tx_entry[lane] + outstanding[lane] < FILL_TARGET + 24;
      if (lane_credit[lane]) outstanding[lane]++;

      // Receive: line items into the elastic buffer, SKIP ordered sets as markers
      lane_overflow[lane] = 1'b0;
      if (line_time[lane].size() > 0 && line_time[lane][0] <= cycle) begin
        void'(line_time[lane].pop_front());
        item = line[lane].pop_front();
        full = elastic[lane].size() >= ELASTIC;
        if (item.skip) begin
          if (full) begin
            dropping[lane] = 1'b1;
            overflows++;
            lane_overflow[lane] = 1'b1;
          end else begin
            dropping[lane] = 1'b0;
            elastic[lane].push_back(item);
          end
        end else if (!dropping[lane]) begin
          if (full) begin
            dropping[lane] = 1'b1;
            overflows++;
            lane_overflow[lane] = 1'b1;
          end else begin
            elastic[lane].push_back(item);
          end
        end
      end

      // Read side: one item a cycle while ready was seen, markers restart the block count.
      // Ready passes two registers, so entries go on for two cycles after it drops.
      lane_rx_valid[lane] = 1'b0;
      if (ready_before[lane] && elastic[lane].size() > 0) begin
        item = elastic[lane].pop_front();
        if (item.skip) begin
          rx_count[lane] = 0;
          rx_after_skip_flag[lane] = 1'b1;
        end else begin
          lane_rx_valid[lane] = 1'b1;
          lane_rx_data[lane] = item.data;
          lane_rx_tag[lane] = item.tag;
          lane_rx_block_start[lane] = rx_count[lane] == 0;
          lane_rx_after_skip[lane] = rx_after_skip_flag[lane];
          rx_after_skip_flag[lane] = 1'b0;
          rx_count[lane] = (rx_count[lane] + 1) % 24;
          if (item.entry == 23) begin
            if (!block_complete_cycle.exists(item.block) || block_complete_cycle[item.block] < cycle) begin
              block_complete_cycle[item.block] = cycle;
            end
          end
        end
      end
      ready_before[lane] = ready_seen[lane];
      ready_seen[lane] = lane_rx_ready[lane];
    end
  endtask

  // Port source: numbered words, offered at random. With late_entry set, words are offered
  // only while lane A is between that entry and entry 20 of its block, so that each block's
  // first word comes late and no word spills into the next block.
  int offer_percent = 0;
  int late_entry = 0;
  bit tx_taken = 0;

  always @(posedge clk) tx_taken <= tx_valid && tx_ready;

  task automatic source_step();
    if (tx_taken) begin
      words_sent++;
      send_sequence++;
    end
    tx_data = {send_sequence, ~send_sequence};
    tx_valid = link_up && ($urandom_range(0, 99) < offer_percent);
    if (late_entry != 0) begin
      int position;
      position = tx_entry[(single_lane && upper_lane) ? 1 : 0];
      tx_valid = tx_valid && position >= late_entry && position <= 20;
    end
  endtask

  // Port sink: every word in order; a lossy run allows whole missing blocks
  int stall_cycles = 0;
  int window_words = 0;
  int ready_percent = 0;
  int run_offer = 0;
  int run_ready = 0;

  always @(posedge clk) begin
    if (rx_valid && rx_ready) begin
      if (rx_data[31:0] !== ~rx_data[63:32]) begin
        $display("ERROR: cycle %0d corrupted word %h", cycle, rx_data);
        errors++;
      end else if (rx_data[63:32] !== expect_sequence) begin
        if (!lossy || rx_data[63:32] < expect_sequence) begin
          $display("ERROR: cycle %0d word %0d, expected %0d", cycle, rx_data[63:32],
                   expect_sequence);
          errors++;
        end else begin
          words_skipped += int'(rx_data[63:32] - expect_sequence);
          if (int'(rx_data[63:32] - expect_sequence) % 47 != 0) begin
            $display("ERROR: cycle %0d gap of %0d words is not whole block pairs", cycle,
                     rx_data[63:32] - expect_sequence);
            errors++;
          end
        end
      end
      expect_sequence = rx_data[63:32] + 32'd1;
      words_received++;
      if (word_block.exists(int'(rx_data[63:32]))
          && block_first_word.exists(word_block[int'(rx_data[63:32])])
          && block_first_word[word_block[int'(rx_data[63:32])]] == int'(rx_data[63:32])
          && block_complete_cycle.exists(word_block[int'(rx_data[63:32])])) begin
        int latency;
        latency = cycle - block_complete_cycle[word_block[int'(rx_data[63:32])]];
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (late_entry != 0 && block_first_entry[word_block[int'(rx_data[63:32])]] >= late_entry) begin
          late_blocks++;
        end
      end
    end
  end

  // Protocol: valid holds with its data until taken
  logic        last_valid;
  logic        last_ready;
  logic [63:0] last_data;

  always @(posedge clk) begin
    if (link_up && last_valid && !last_ready && (!rx_valid || rx_data !== last_data)) begin
      $display("ERROR: cycle %0d port word withdrawn before it was taken", cycle);
      errors++;
    end
    last_valid <= rx_valid;
    last_ready <= rx_ready;
    last_data  <= rx_data;
  end

  task automatic sink_step();
    if (stall_cycles > 0) begin
      rx_ready = 1'b0;
      stall_cycles--;
    end else begin
      rx_ready = $urandom_range(0, 99) < ready_percent;
    end
  endtask

  always @(negedge clk) begin
    lane_step();
    source_step();
    sink_step();
  end

  // One run: link up, traffic, then drain and check
  task automatic run(input string name, input int cycles, input int stall_at, input int stall_length);
    int start_cycle;
    int start_words;
    $display("port_path_tb: %s", name);
    link_up = 1'b0;
    lane_in_data[0] = 1'b0;
    lane_in_data[1] = 1'b0;
    repeat (8) @(negedge clk);
    send_sequence = 32'd0;
    expect_sequence = 32'd0;
    words_sent = 0;
    words_received = 0;
    words_skipped = 0;
    overflows = 0;
    underruns = 0;
    latency_min = 1000000;
    latency_max = 0;
    late_blocks = 0;
    tag_errors_sent = 0;
    block_first_word.delete();
    block_first_entry.delete();
    block_complete_cycle.delete();
    word_block.delete();
    lane_in_data[0] = !single_lane || !upper_lane;
    lane_in_data[1] = !single_lane || upper_lane;
    link_up = 1'b1;
    offer_percent = run_offer;
    ready_percent = run_ready;
    start_cycle = cycle;
    repeat (cycles) begin
      @(negedge clk);
      if (cycle - start_cycle == stall_at) stall_cycles = stall_length;
      if (cycle - start_cycle == WARM_UP) window_words = words_sent;
    end
    window_words = words_sent - window_words;
    start_words = words_sent;
    offer_percent = 0;
    ready_percent = 100;
    repeat (3000) @(negedge clk);
    $display("port_path_tb: %s: %0d words sent, %0d received, %0d skipped, %0d overflows",
             name, words_sent, words_received, words_skipped, overflows);
    if (latency_max > 0) begin
      $display("port_path_tb: %s: latency from the block's last entry to its first word %0d to %0d cycles",
               name, latency_min, latency_max);
    end
    if (late_entry != 0) begin
      $display("port_path_tb: %s: %0d blocks measured with the first word from entry %0d, %0d tag errors",
               name, late_blocks, late_entry, tag_errors_sent);
    end
    if (words_received + words_skipped != words_sent) begin
      $display("ERROR: %s: %0d words sent, %0d received and %0d skipped", name, words_sent,
               words_received, words_skipped);
      errors++;
    end
    if (!lossy && overflows != 0) begin
      $display("ERROR: %s: elastic buffer overflow", name);
      errors++;
    end
    if (underruns != 0) begin
      $display("ERROR: %s: %0d transmit FIFO underruns", name, underruns);
      errors++;
    end
  endtask

  // Blocks whose first word comes late, with a tag-byte error on that word's entry: the
  // latency must stay that of a block that starts with payload, and no word may be lost
  task automatic run_late(input string name, input int from_entry);
    run_offer = 100;
    run_ready = 100;
    late_entry = from_entry;
    tag_errors = 1'b1;
    run(name, 8000, -1, 0);
    late_entry = 0;
    tag_errors = 1'b0;
    if (late_blocks < 20 || tag_errors_sent < 20) begin
      $display("ERROR: %s: only %0d late blocks and %0d tag errors", name, late_blocks, tag_errors_sent);
      errors++;
    end
    if (latency_max > slot_zero_latency) begin
      $display("ERROR: %s: latency %0d cycles, %0d when the block starts with payload", name,
               latency_max, slot_zero_latency);
      errors++;
    end
  endtask

  initial begin
    int rate_capacity;
    int rate_words;
    int late_cycles;

    lane_rx_valid[0] = 1'b0;
    lane_rx_valid[1] = 1'b0;
    lane_credit[0] = 1'b0;
    lane_credit[1] = 1'b0;
    lane_overflow[0] = 1'b0;
    lane_overflow[1] = 1'b0;
    lane_in_data[0] = 1'b0;
    lane_in_data[1] = 1'b0;
    skew = '{0, 0};
    error_every = '{0, 0};
    run_offer = 100;
    run_ready = 100;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Full load, no skew: throughput against the line's payload capacity. The bench's
    // SKIP ordered set takes one entry slot, so 16 block pairs of 47 words take 385 slots.
    run("bonded, full load", 12000, -1, 0);
    slot_zero_latency = latency_max;
    rate_words = window_words * 1000 / (12000 - WARM_UP);
    rate_capacity = 47 * 16 * 1000 * 2 / (entry_half_cycles() * (16 * 24 + 1));
    $display("port_path_tb: %0d words in 1000 cycles, capacity %0d", rate_words, rate_capacity);
    if (rate_words * 100 < rate_capacity * 99) begin
      $display("ERROR: throughput below 99%% of the line's payload capacity");
      errors++;
    end

    // Skew of 120 ns either way, random load and ready
    late_cycles = (120000 + core_period_ps - 1) / core_period_ps;
    skew = '{late_cycles, 0};
    run_offer = 70;
    run_ready = 80;
    run("bonded, lane 0 late by 120 ns", 10000, -1, 0);
    skew = '{0, late_cycles};
    run_offer = 100;
    run_ready = 100;
    run("bonded, lane 1 late by 120 ns", 10000, -1, 0);

    // Lanes crossed on the line
    crossed = 1'b1;
    reversed = 1'b1;
    run("bonded, lanes reversed, lane 1 late by 120 ns", 8000, -1, 0);
    crossed = 1'b0;
    reversed = 1'b0;

    // Correctable errors in consecutive blocks at full skew
    error_every = '{1, 1};
    run("bonded, an error in every block, 120 ns skew", 10000, -1, 0);
    error_every = '{0, 0};

    // The port may stall for 40 cycles at full skew with no loss
    run("bonded, 40-cycle stall at 120 ns skew", 8000, 3000, 40);

    // A long stall overflows the elastic buffer; blocks are lost whole and the port restarts
    lossy = 1'b1;
    run("bonded, 200-cycle stall at 120 ns skew", 12000, 3000, 200);
    lossy = 1'b0;

    // Uncorrectable blocks are dropped whole
    lossy = 1'b1;
    double_errors = 1'b1;
    error_every = '{7, 0};
    run("bonded, an uncorrectable block in every seventh", 8000, -1, 0);
    error_every = '{0, 0};
    double_errors = 1'b0;
    lossy = 1'b0;

    // Leading idle entries on a bonded port, lanes crossed and straight
    skew = '{0, 0};
    crossed = 1'b1;
    reversed = 1'b1;
    run_late("bonded, lanes reversed, first words from entry 12", 12);
    crossed = 1'b0;
    reversed = 1'b0;
    run_late("bonded, first words from entry 18", 18);

    // Single lane, lower and upper
    skew = '{0, 0};
    single_lane = 1'b1;
    upper_lane = 1'b0;
    run("single lower lane", 8000, -1, 0);
    run_late("single lower lane, first words from entry 12", 12);
    upper_lane = 1'b1;
    run_offer = 60;
    run_ready = 70;
    run("single upper lane", 8000, -1, 0);
    run_late("single upper lane, first words from entry 18", 18);
    single_lane = 1'b0;
    upper_lane = 1'b0;

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(core_period_ps * 200000);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
