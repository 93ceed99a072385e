// Elastic buffer unit bench

`timescale 1ps / 1ps

module lane_rx_elastic_buffer_tb;
  import brubru_pkg::*;

  parameter int DEPTH = FIFO_DEPTH;

  localparam int PHASE_ENTRIES = 6000;

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        rx_core_rst_n;
  assign rx_core_rst_n = rx_rst_n;
  logic [63:0] desc_data = '0;
  logic [1:0]  desc_tag = '0;
  logic        desc_valid = 1'b0;
  logic        desc_marker = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        core_event_rst_n;
  assign core_event_rst_n = core_rst_n;
  logic        core_data_state = 1'b0;
  logic        core_rx_ready = 1'b0;
  logic [63:0] core_rx_data;
  logic [1:0]  core_rx_tag;
  logic        core_rx_valid;
  logic        core_rx_block_start;
  logic        core_rx_after_skip;
  logic        core_rx_overflow;
  logic        scan_en = 1'b0;

  lane_rx_elastic_buffer #(.DEPTH(DEPTH)) dut (.*);

  // Asynchronous clocks, each half period drawn afresh
  int core_half_ps = bench_clock_pkg::core_period_ps() / 2;

  initial forever #($urandom_range(700, 900)) rx_clk = ~rx_clk;
  initial forever #($urandom_range(core_half_ps - 50, core_half_ps + 50)) core_clk = ~core_clk;

  typedef struct {
    bit          marker;
    logic [1:0]  tag;
    logic [63:0] data;
  } item_t;

  item_t sent[$];
  int    write_percent;
  int    ready_percent;
  bit    sending;
  int    until_marker;
  int    errors;
  bit    marker_like;

  // Tag 2'b00 inside an FEC block arrives only through a line error. It must be stored as
  // tag 2'b11, so that only the write side's own marker holds tag 2'b00.
  function automatic logic [1:0] stored_tag(input logic [1:0] tag);
    return (tag == TAG_MARKER) ? 2'b11 : tag;
  endfunction

  // Drive entries, with a marker between runs of entries
  always @(posedge rx_clk) begin
    item_t item;
    if (sending && $urandom_range(1, 100) <= write_percent) begin
      if (until_marker == 0) begin
        item.marker = 1'b1;
        item.tag = TAG_MARKER;
        item.data = $urandom();
        until_marker = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 30) : 24 * $urandom_range(1, 2);
      end else begin
        item.marker = 1'b0;
        item.tag = 2'($urandom_range(1, 3));
        item.data = {$urandom(), $urandom()};
        if (marker_like && $urandom_range(0, 7) == 0) begin
          item.tag = TAG_MARKER;
          if ($urandom_range(0, 1) == 0) item.data = MARKER_DATA;
        end
        until_marker--;
      end
      sent.push_back(item);
      desc_valid  <= 1'b1;
      desc_marker <= item.marker;
      desc_tag    <= item.tag;
      desc_data   <= item.data;
    end else begin
      desc_valid  <= 1'b0;
      desc_marker <= 1'b0;
      desc_data   <= {$urandom(), $urandom()};
    end
  end

  always @(posedge core_clk) begin
    core_rx_ready <= $urandom_range(1, 100) <= ready_percent;
  end

  // Check the read stream against what was sent. An entry may only be missing up to a
  // marker, after an overflow or a flush.
  int  next_index;
  int  block_index;
  bit  marker_passed;
  int  received;
  int  gaps;
  int  gap_markers;
  int  overflows;
  bit  gap_allowed;
  int  marker_like_received;

  always @(posedge core_clk) begin
    if (core_rst_n && core_rx_overflow) overflows++;
    if (core_rst_n && core_rx_valid) begin
      int match;
      match = -1;
      while (next_index < sent.size() && sent[next_index].marker) begin
        marker_passed = 1'b1;
        block_index = 0;
        next_index++;
      end
      if (next_index < sent.size() && !sent[next_index].marker &&
          sent[next_index].data == core_rx_data && stored_tag(sent[next_index].tag) == core_rx_tag) begin
        match = next_index;
      end else begin
        if (next_index + 1 < sent.size() && sent[next_index].tag == TAG_MARKER &&
            sent[next_index].data == MARKER_DATA && sent[next_index + 1].data == core_rx_data) begin
          $display("FAIL: entry %0d, tag 2'b00 with the marker's data, was taken as a marker",
                   next_index);
          errors++;
        end
        // Find the first entry after a later marker
        for (int i = next_index; i + 1 < sent.size(); i++) begin
          if (sent[i].marker && !sent[i + 1].marker && sent[i + 1].data == core_rx_data &&
              stored_tag(sent[i + 1].tag) == core_rx_tag) begin
            match = i + 1;
            break;
          end
        end
        if (match >= 0) begin
          gaps++;
          for (int i = next_index; i < match; i++) gap_markers += int'(sent[i].marker);
          marker_passed = 1'b1;
          block_index = 0;
          if (!gap_allowed && gaps > overflows + 2) begin
            $display("FAIL: entries %0d to %0d lost without an overflow", next_index, match - 1);
            errors++;
          end
        end
      end
      if (match < 0) begin
        if (errors < 10) begin
          $display("FAIL: entry %h/%b was not sent, or was sent earlier", core_rx_data, core_rx_tag);
        end
        errors++;
      end else begin
        if (core_rx_after_skip != marker_passed) begin
          $display("FAIL: entry %0d after_skip %b, expected %b", match, core_rx_after_skip,
                   marker_passed);
          errors++;
        end
        if (core_rx_block_start != (block_index == 0)) begin
          $display("FAIL: entry %0d block_start %b at index %0d", match, core_rx_block_start,
                   block_index);
          errors++;
        end
        if (sent[match].tag == TAG_MARKER && sent[match].data == MARKER_DATA) begin
          marker_like_received++;
        end
        block_index = (block_index + 1) % BLOCK_ENTRIES;
        marker_passed = 1'b0;
        next_index = match + 1;
        received++;
      end
    end
  end

  // Every pointer step in the data state changes one bit
  logic [dut.POINTER_BITS-1:0] write_code_last;
  logic [dut.POINTER_BITS-1:0] read_code_last;
  bit   write_stepping;
  bit   read_stepping;
  int   write_steps;
  int   read_steps;

  always @(posedge rx_clk) begin
    if (write_stepping && write_code_last != dut.write_code) begin
      write_steps++;
      if ($countones(write_code_last ^ dut.write_code) != 1) begin
        $display("FAIL: write pointer stepped %b to %b", write_code_last, dut.write_code);
        errors++;
      end
    end
    write_code_last = dut.write_code;
    write_stepping = rx_rst_n && dut.data_state_rx;
  end

  always @(posedge core_clk) begin
    if (read_stepping && read_code_last != dut.read_code) begin
      read_steps++;
      if ($countones(read_code_last ^ dut.read_code) != 1) begin
        $display("FAIL: read pointer stepped %b to %b", read_code_last, dut.read_code);
        errors++;
      end
    end
    read_code_last = dut.read_code;
    read_stepping = core_rst_n && core_data_state;
  end

  // Run until enough entries have come out
  task automatic run_phase(input string label, input bit may_overflow, input int write_low,
                           input int write_high, input int ready_low, input int ready_high);
    int start_received;
    int start_gaps;
    int start_overflows;
    start_received = received;
    start_gaps = gaps;
    start_overflows = overflows;
    while (received - start_received < PHASE_ENTRIES) begin
      write_percent = $urandom_range(write_low, write_high);
      ready_percent = $urandom_range(ready_low, ready_high);
      repeat ($urandom_range(20, 400)) @(posedge core_clk);
    end
    $display("%s: %0d entries, %0d overflows, %0d gaps", label, received - start_received,
             overflows - start_overflows, gaps - start_gaps);
    if (!may_overflow && (gaps != start_gaps || overflows != start_overflows)) begin
      $display("FAIL: %s: entries lost at a rate the buffer must carry", label);
      errors++;
    end
  endtask

  // Each gap in the stream needs at least one overflow, and each overflow ends at its own
  // marker inside a gap
  task automatic check_gaps(input string label);
    if (overflows < gaps || overflows > gap_markers) begin
      $display("FAIL: %s: %0d overflows for %0d gaps holding %0d markers", label, overflows,
               gaps, gap_markers);
      errors++;
    end
  endtask

  // Let the write side run dry so that the last entries come out
  task automatic drain();
    sending = 1'b0;
    ready_percent = 100;
    repeat (200) @(posedge core_clk);
    sending = 1'b1;
  endtask

  task automatic flush(input string label);
    int start_overflows;
    start_overflows = overflows;
    gap_allowed = 1'b1;
    @(posedge core_clk);
    core_data_state <= 1'b0;
    repeat ($urandom_range(30, 80)) @(posedge core_clk);
    core_data_state <= 1'b1;
    repeat (400) @(posedge core_clk);
    if (overflows != start_overflows) begin
      $display("FAIL: %s: overflow reported around the flush", label);
      errors++;
    end
    gaps = overflows;
    gap_markers = overflows;
    gap_allowed = 1'b0;
    $display("%s: resumed after a marker", label);
  endtask

  initial begin
    errors = 0;
    write_percent = 50;
    ready_percent = 100;
    until_marker = 5;
    gap_allowed = 1'b1;
    marker_like = $test$plusargs("marker_like");
    $display("Elastic buffer bench, depth %0d%s", DEPTH,
             marker_like ? ", with tag 2'b00 entries inside FEC blocks" : "");
    repeat (20) @(posedge core_clk);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    core_data_state = 1'b1;
    sending = 1'b1;
    repeat (100) @(posedge core_clk);
    gaps = overflows;
    gap_markers = overflows;
    gap_allowed = 1'b0;

    run_phase("Line rate, random ready", 1'b0, 20, 55, 50, 100);
    run_phase("Full rate, ready held", 1'b0, 100, 100, 100, 100);
    run_phase("Random rates", 1'b1, 10, 100, 30, 100);
    drain();
    check_gaps("Random rates");
    run_phase("Overflow under long stalls", 1'b1, 40, 100, 0, 20);
    drain();
    check_gaps("Overflow under long stalls");
    flush("Flush in mid-traffic");
    run_phase("Line rate after flush", 1'b0, 20, 55, 50, 100);
    drain();

    $display("Pointer steps: %0d write, %0d read, each one bit", write_steps, read_steps);
    if (marker_like) begin
      $display("Entries with tag 2'b00 and the marker's data delivered in place: %0d",
               marker_like_received);
      if (marker_like_received == 0) begin
        $display("FAIL: no entry with tag 2'b00 and the marker's data came out");
        errors++;
      end
    end
    if (received < 5 * PHASE_ENTRIES || write_steps == 0 || read_steps == 0) begin
      $display("FAIL: too little traffic");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS lane_rx_elastic_buffer_tb depth %0d", DEPTH);
    end else begin
      $display("FAIL lane_rx_elastic_buffer_tb depth %0d: %0d errors", DEPTH, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd400_000_000);
    $display("FAIL lane_rx_elastic_buffer_tb: watchdog expired");
    $finish;
  end

endmodule
