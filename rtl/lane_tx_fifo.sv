// Transmit FIFO

module lane_tx_fifo
  import brubru_pkg::*;
  import fifo_pointer_pkg::*;
#(
  parameter int DEPTH            = FIFO_DEPTH,
  parameter int FILL_TARGET_GEN3 = FIFO_FILL_TARGET_GEN3,
  parameter int FILL_TARGET_GEN2 = FIFO_FILL_TARGET_GEN2
) (
  // Write side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rate,
  input  logic        core_run,
  input  logic        core_flush,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_tag,
  input  logic        write_valid,
  output logic        core_tx_ready,

  // Read side
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        tx_core_rst_n,
  input  logic        tx_rate,
  input  logic [2:0]  tx_lane_state,
  input  logic        read_request,
  input  logic [BLOCK_COUNT_BITS-1:0] block_count,
  input  logic [BLOCK_COUNT_BITS-1:0] start_count,
  input  logic [22:0] lfsr_state,
  output logic        read_started,
  output logic        tx_started,
  output logic        read_take,
  output logic [63:0] read_data0,
  output logic [1:0]  read_tag0,
  output logic [63:0] read_data1,
  output logic [1:0]  read_tag1,
  output logic        read_scramble,
  output logic        underrun_toggle,

  input  logic        scan_en
);

  localparam int POINTER_BITS = pointer_bits(DEPTH);
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int PAIR_BITS    = ADDRESS_BITS - 1;
  localparam int DATA_SLOTS   = BLOCK_ENTRIES * SKIP_INTERVAL;

  // A SKIP ordered set is the SKIP blocks and a SKIP_END block, two entries a block at Gen 3
  localparam int SKIP_SLOTS_GEN3 = 2 * (SKIP_BLOCKS_SENT + 1);
  localparam int SKIP_SLOTS_GEN2 = SKIP_BLOCKS_SENT + 1;

  // The fill targets cover the worst credit round trip of three pair reads at Gen 3 and three
  // entry reads at Gen 2, with the lead of one lane over its partner.

  // Storage tags of the SKIP slots, which the read side expands into ordered sets
  localparam logic [1:0] MARK_SKIP     = 2'b00;
  localparam logic [1:0] MARK_SKIP_END = 2'b11;

  typedef logic [POINTER_BITS-1:0] count_t;
  typedef logic [POINTER_BITS:0]   fill_t;

  // Entry address of a pointer count
  function automatic logic [ADDRESS_BITS-1:0] entry_address(input count_t count);
    return ADDRESS_BITS'((count >= count_t'(DEPTH)) ? count - count_t'(DEPTH) : count);
  endfunction

  // Step a count once
  function automatic count_t step_count(input count_t count);
    return POINTER_BITS'(count_next(pointer_t'(count), DEPTH));
  endfunction

  // Code of a count, as it crosses
  function automatic count_t count_code(input count_t count);
    return POINTER_BITS'(count_to_code(pointer_t'(count), DEPTH));
  endfunction

  // Count of a synchronized code
  function automatic count_t code_count(input count_t code);
    return POINTER_BITS'(code_to_count(pointer_t'(code), DEPTH));
  endfunction

  // Entries between two counts
  function automatic count_t entries(input count_t write_count, input count_t read_count);
    return POINTER_BITS'(occupancy(pointer_t'(write_count), pointer_t'(read_count), DEPTH));
  endfunction

  // Storage
  logic [65:0]             storage [DEPTH];
  logic [DEPTH-1:0]        entry_write;
  logic [65:0]             stored_entry;

  // Write side
  count_t                  write_count;
  count_t                  write_count_next;
  count_t                  write_code;
  count_t                  read_code_core;
  count_t                  read_count_core;
  count_t                  stored_entries;
  logic [ADDRESS_BITS:0]   pending;
  fill_t                   reserved_entries;
  fill_t                   fill_target;
  logic [8:0]              slot;
  logic [8:0]              skip_slots;
  logic                    in_skip;
  logic                    skip_end;
  logic                    last_slot;
  logic                    slot_open;
  logic                    skip_write;
  logic                    credit;
  logic                    arrival;
  logic                    write_enable;
  logic [1:0]              stored_tag;
  logic [ADDRESS_BITS-1:0] write_address;

  // Read side
  count_t                  write_code_tx;
  count_t                  write_count_tx;
  count_t                  visible_entries;
  count_t                  read_count;
  count_t                  read_count_next;
  count_t                  read_published;
  count_t                  read_published_next;
  count_t                  read_code;
  count_t                  start_level;
  count_t                  read_unit;
  logic                    second_step;
  logic                    tx_run;
  logic                    tx_flush;
  logic                    available;
  logic                    start_now;
  logic                    from_fifo;
  logic                    underrun;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [PAIR_BITS-1:0]    read_pair;
  logic [65:0]             even_entry;
  logic [65:0]             odd_entry;
  logic [65:0]             first_entry;
  logic [65:0]             first_expanded;
  logic [65:0]             second_expanded;

  sync_gray #(.WIDTH(POINTER_BITS)) u_read_sync (
    .clk      (core_clk),
    .gray_in  (read_code),
    .gray_out (read_code_core)
  );

  // Count what the FIFO holds and what is promised to the top
  assign read_count_core  = code_count(read_code_core);
  assign stored_entries   = entries(write_count, read_count_core);
  assign reserved_entries = fill_t'(stored_entries) + fill_t'(pending);
  assign fill_target      = core_rate ? fill_t'(FILL_TARGET_GEN3) : fill_t'(FILL_TARGET_GEN2);

  // Place the slot in the schedule, SKIP ordered set first. The SKIP_END block is the last
  // two slots at Gen 3.
  assign skip_slots = core_rate ? 9'(SKIP_SLOTS_GEN3) : 9'(SKIP_SLOTS_GEN2);
  assign in_skip    = slot < skip_slots;
  assign skip_end   = slot >= skip_slots - (core_rate ? 9'd2 : 9'd1);
  assign last_slot  = slot == skip_slots + 9'(DATA_SLOTS - 1);

  // Open a slot below the fill target. A SKIP waits until every credited entry has arrived,
  // so entries are written in order, one a cycle.
  assign slot_open    = core_run && reserved_entries < fill_target;
  assign skip_write   = slot_open && in_skip && pending == '0;
  assign credit       = slot_open && !in_skip;
  assign arrival      = write_valid && pending != '0;
  assign write_enable = skip_write || arrival;

  // Select what the entry stores
  assign stored_tag       = skip_write ? (skip_end ? MARK_SKIP_END : MARK_SKIP) : write_tag;
  assign stored_entry     = {write_data, stored_tag};
  assign write_address    = entry_address(write_count);
  assign write_count_next = step_count(write_count);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_flush) begin
      write_count   <= '0;
      write_code    <= count_code('0);
      pending       <= '0;
      slot          <= '0;
      core_tx_ready <= 1'b0;
    end else begin
      if (write_enable) begin
        write_count <= write_count_next;
        write_code  <= count_code(write_count_next);
      end
      if (credit && !arrival) begin
        pending <= pending + 1'b1;
      end else if (arrival && !credit) begin
        pending <= pending - 1'b1;
      end
      if (skip_write || credit) begin
        slot <= last_slot ? '0 : slot + 9'd1;
      end
      core_tx_ready <= credit;
    end
  end

  // One clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [65:0] entry;

    assign entry_write[i] = write_enable && write_address == ADDRESS_BITS'(i);

    clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= stored_entry;
    end

    assign storage[i] = entry;
  end

  // Bring the write pointer across
  sync_gray #(.WIDTH(POINTER_BITS)) u_write_sync (
    .clk      (tx_clk),
    .gray_in  (write_code),
    .gray_out (write_code_tx)
  );

  // Read only in the data state, and hold both pointers at zero outside it and its first exit step
  assign tx_run   = tx_lane_state == LANE_DATA;
  assign tx_flush = tx_lane_state != LANE_DATA && tx_lane_state != LANE_QUIET_A;

  // Count what has crossed
  assign write_count_tx  = code_count(write_code_tx);
  assign visible_entries = entries(write_count_tx, read_count);
  assign read_unit       = tx_rate ? count_t'(2) : count_t'(1);
  assign start_level     = tx_rate ? count_t'(FILL_TARGET_GEN3) : count_t'(FILL_TARGET_GEN2);
  assign available       = visible_entries >= read_unit;

  // Serve each request once started and in the data state, from the FIFO or with an idle unit when
  // it is dry
  assign read_take = read_request && read_started;
  assign from_fifo = read_take && available;
  assign underrun  = read_take && !available;

  // Step a Gen 3 pair in two cycles, so the published pointer changes one bit at a time
  assign read_count_next     = tx_rate ? step_count(step_count(read_count)) : step_count(read_count);
  assign read_published_next = step_count(read_published);

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || tx_flush) begin
      read_count     <= '0;
      read_published <= '0;
      read_code      <= count_code('0);
      second_step    <= 1'b0;
    end else begin
      if (from_fifo) begin
        read_count <= read_count_next;
      end
      if (from_fifo || second_step) begin
        read_published <= read_published_next;
        read_code      <= count_code(read_published_next);
      end
      second_step <= from_fifo && tx_rate;
    end
  end

  // Start at the request whose block count is the start count, which both lanes of a port share,
  // once the FIFO holds its fill target. tx_started clears only at the end of the first cycle in which
  // the state code no longer reads DATA, so the read side stops with the state code, not a cycle later.
  assign start_now    = tx_run && !tx_started && block_count == start_count && visible_entries >= start_level;
  assign read_started = (tx_run && tx_started) || start_now;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || !tx_run) begin
      tx_started <= 1'b0;
    end else if (start_now && read_request) begin
      tx_started <= 1'b1;
    end
  end

  // The event toggle is reset only by the core reset, which also resets the core side that
  // compares it with its last value, so a transmit reset shows the core side no change.
  always_ff @(posedge tx_clk) begin
    if (!tx_core_rst_n) begin
      underrun_toggle <= 1'b0;
    end else if (underrun) begin
      underrun_toggle <= !underrun_toggle;
    end
  end

  // Read both entries of an aligned pair; a Gen 2 entry may sit at either
  assign read_address = entry_address(read_count);
  assign read_pair    = read_address[ADDRESS_BITS-1:1];
  assign even_entry   = storage[{read_pair, 1'b0}];
  assign odd_entry    = storage[{read_pair, 1'b1}];
  assign first_entry  = read_address[0] ? odd_entry : even_entry;

  // Expand SKIP slots into ordered sets, with the seed in each SKIP_END
  function automatic logic [65:0] expand(input logic [65:0] stored, input logic [22:0] seed);
    logic [63:0] skip_end_data;
    skip_end_data = {{3{OS_SKIP_END}}, 1'b0, seed[22:16], seed[15:8], seed[7:0], {2{OS_SKIP_END}}};
    case (stored[1:0])
      MARK_SKIP:     return {{8{OS_SKIP}}, TAG_CONTROL};
      MARK_SKIP_END: return {skip_end_data, TAG_CONTROL};
      default:       return stored;
    endcase
  endfunction

  assign first_expanded  = expand(first_entry, lfsr_state);
  assign second_expanded = expand(odd_entry, lfsr_state);

  // Hand an idle unit to the scrambler when the FIFO is dry
  assign read_data0    = underrun ? '0 : first_expanded[65:2];
  assign read_tag0     = underrun ? TAG_CONTROL : first_expanded[1:0];
  assign read_data1    = underrun ? '0 : second_expanded[65:2];
  assign read_tag1     = underrun ? TAG_CONTROL : second_expanded[1:0];
  assign read_scramble = underrun || (first_entry[1] ^ first_entry[0]);

endmodule
