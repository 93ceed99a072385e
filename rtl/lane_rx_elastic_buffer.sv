// Receive elastic buffer

module lane_rx_elastic_buffer
  import brubru_pkg::*;
  import fifo_pointer_pkg::*;
#(
  parameter int DEPTH = FIFO_DEPTH
) (
  // Write side
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_core_rst_n,
  input  logic [63:0] desc_data,
  input  logic [1:0]  desc_tag,
  input  logic        desc_valid,
  input  logic        desc_marker,

  // Read side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_event_rst_n,
  input  logic        core_data_state,
  input  logic        core_rx_ready,
  output logic [63:0] core_rx_data,
  output logic [1:0]  core_rx_tag,
  output logic        core_rx_valid,
  output logic        core_rx_block_start,
  output logic        core_rx_after_skip,
  output logic        core_rx_overflow,

  input  logic        scan_en
);

  localparam int POINTER_BITS = pointer_bits(DEPTH);
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS   = 66;

  localparam logic [POINTER_BITS-1:0] COUNT_START = '0;
  localparam logic [POINTER_BITS-1:0] CODE_START  = POINTER_BITS'(count_to_code('0, DEPTH));
  localparam logic [POINTER_BITS-1:0] COUNT_FULL  = POINTER_BITS'(DEPTH);
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_END = ADDRESS_BITS'(DEPTH - 1);

  localparam logic [ENTRY_BITS-1:0] MARKER_ENTRY = {TAG_MARKER, MARKER_DATA};

  // ---------------------------------------------------------------------------
  // Write side, rx_clk

  logic                    data_state_rx;
  logic                    write_running;
  logic [POINTER_BITS-1:0] write_count;
  logic [POINTER_BITS-1:0] write_code;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [POINTER_BITS-1:0] read_code;
  logic [POINTER_BITS-1:0] read_code_rx;
  logic [POINTER_BITS-1:0] read_count_rx;
  logic                    full;
  logic                    discarding;
  logic                    write_enable;
  logic                    overflow;
  logic                    overflow_toggle;
  logic [1:0]              fec_tag;
  logic [ENTRY_BITS-1:0]   write_entry;

  sync_level u_data_state_sync (
    .clk      (rx_clk),
    .level_in (core_data_state),
    .level_out(data_state_rx)
  );

  sync_gray #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk     (rx_clk),
    .gray_in (read_code),
    .gray_out(read_code_rx)
  );

  assign read_count_rx = POINTER_BITS'(code_to_count(pointer_t'(read_code_rx), DEPTH));
  assign full          = POINTER_BITS'(occupancy(pointer_t'(write_count), pointer_t'(read_count_rx), DEPTH)) == COUNT_FULL;
  assign write_enable  = data_state_rx & desc_valid & ~full & (~discarding | desc_marker);
  assign overflow      = data_state_rx & desc_valid & full & ~discarding;
  // Keep tag 2'b00 for markers alone. An FEC entry whose tag arrives as 2'b00 is stored with
  // 2'b11, which leaves FEC the same single-byte error to correct, so payload can never pass for
  // a marker.
  assign fec_tag       = (desc_tag == TAG_MARKER) ? TAG_NONE : desc_tag;
  assign write_entry   = desc_marker ? MARKER_ENTRY : {fec_tag, desc_data};

  // Hold the write side empty outside the data state. It then waits for the first marker,
  // so the read side never starts inside an FEC block.
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !data_state_rx) begin
      write_count   <= COUNT_START;
      write_code    <= CODE_START;
      write_address <= '0;
      discarding    <= 1'b1;
    end else begin
      if (write_enable) begin
        write_count   <= POINTER_BITS'(count_next(pointer_t'(write_count), DEPTH));
        write_code    <= POINTER_BITS'(count_to_code(count_next(pointer_t'(write_count), DEPTH), DEPTH));
        write_address <= (write_address == ADDRESS_END) ? '0 : write_address + 1'b1;
      end
      if (desc_valid & desc_marker & ~full) begin
        discarding <= 1'b0;
      end else if (overflow) begin
        discarding <= 1'b1;
      end
    end
  end

  // Tell the read side when the write side has left the data state
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !data_state_rx) begin
      write_running <= 1'b0;
    end else begin
      write_running <= 1'b1;
    end
  end

  // The event toggle is reset only by the core reset, which also resets the core side that
  // compares it with its last value, so a receive reset shows the core side no change.
  always_ff @(posedge rx_clk) begin
    if (!rx_core_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (overflow) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage, one clock gate per entry

  logic [ENTRY_BITS-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    clock_gate u_clock_gate (
      .clk        (rx_clk),
      .enable     (write_enable & (write_address == ADDRESS_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry;
    end

    assign storage[i] = entry;
  end

  // ---------------------------------------------------------------------------
  // Read side, core_clk

  logic [POINTER_BITS-1:0] read_count;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [POINTER_BITS-1:0] write_code_core;
  logic                    ready_last;
  logic                    empty;
  logic [ENTRY_BITS-1:0]   top;
  logic                    top_marker;
  logic                    read;
  logic                    send;
  logic [4:0]              block_index;
  logic                    after_marker;
  logic                    write_running_core;
  logic                    write_running_last;
  logic                    read_clear;

  sync_gray #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk     (core_clk),
    .gray_in (write_code),
    .gray_out(write_code_core)
  );

  // Storage is read across the domain, qualified by the synchronized write pointer
  assign empty      = write_code_core == read_code;
  assign top        = storage[read_address];
  assign top_marker = top[65:64] == TAG_MARKER;
  assign read       = core_data_state & ~empty & (ready_last | top_marker);
  assign send       = read & ~top_marker;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_last <= 1'b0;
    end else begin
      ready_last <= core_rx_ready;
    end
  end

  sync_level u_write_running_sync (
    .clk      (core_clk),
    .level_in (write_running),
    .level_out(write_running_core)
  );

  always_ff @(posedge core_clk) begin
    write_running_last <= write_running_core;
  end

  // Clear the read pointer only once the write side is seen out of the data state, so that
  // it never takes a cleared read pointer for a full buffer
  assign read_clear = !core_data_state && !write_running_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || read_clear) begin
      read_count    <= COUNT_START;
      read_code     <= CODE_START;
      read_address  <= '0;
    end else if (read) begin
      read_count    <= POINTER_BITS'(count_next(pointer_t'(read_count), DEPTH));
      read_code     <= POINTER_BITS'(count_to_code(count_next(pointer_t'(read_count), DEPTH), DEPTH));
      read_address  <= (read_address == ADDRESS_END) ? '0 : read_address + 1'b1;
    end
  end

  // Markers are taken without ready and only restart the block count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_data_state) begin
      block_index   <= '0;
      after_marker  <= 1'b0;
      core_rx_valid <= 1'b0;
    end else begin
      if (read & top_marker) begin
        block_index  <= '0;
        after_marker <= 1'b1;
      end else if (send) begin
        block_index  <= (block_index == 5'(BLOCK_ENTRIES - 1)) ? '0 : block_index + 5'd1;
        after_marker <= 1'b0;
      end
      core_rx_valid <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      core_rx_data        <= top[63:0];
      core_rx_tag         <= top[65:64];
      core_rx_block_start <= block_index == '0;
      core_rx_after_skip  <= after_marker;
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow event into core_clk

  logic overflow_core;
  logic overflow_core_last;

  sync_level u_overflow_sync (
    .clk      (core_clk),
    .level_in (overflow_toggle),
    .level_out(overflow_core)
  );

  always_ff @(posedge core_clk) begin
    overflow_core_last <= overflow_core;
  end

  // Report overflows until the write side is seen out of the data state, and one cycle more for
  // the two synchronizers' difference. Only the core reset clears the pulse.
  always_ff @(posedge core_clk) begin
    if (!core_event_rst_n) begin
      core_rx_overflow <= 1'b0;
    end else begin
      core_rx_overflow <= (core_data_state | write_running_core | write_running_last) &
                          (overflow_core != overflow_core_last);
    end
  end

endmodule
