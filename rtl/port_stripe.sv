// Transmit striping of one port

module port_stripe
  import brubru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Port state and configuration; link_next is what link_up will be in the next cycle
  input  logic        link_up,
  input  logic        link_next,
  input  logic        single_lane,
  input  logic        upper_lane,

  // Port bus
  input  logic [63:0] tx_data,
  input  logic        tx_valid,
  output logic        tx_ready,

  // Lower lane of the port
  input  logic        lower_in_data,
  input  logic        lower_credit,
  output logic [63:0] lower_data,
  output logic [1:0]  lower_tag,
  output logic        lower_valid,
  output logic        lower_block_start,

  // Upper lane of the port
  input  logic        upper_in_data,
  input  logic        upper_credit,
  output logic [63:0] upper_data,
  output logic [1:0]  upper_tag,
  output logic        upper_valid,
  output logic        upper_block_start
);

  localparam int LAST_ENTRY = BLOCK_ENTRIES - 1;

  // Port bus slots: A and B take one word each in lane A's and lane B's entry, SPLIT
  // takes one word across both E23 entries, SINGLE one word in the single lane's entry,
  // and SINGLE_IDLE is the single lane's E23, which takes no word.
  typedef enum logic [2:0] {
    SLOT_NONE,
    SLOT_A,
    SLOT_B,
    SLOT_SPLIT,
    SLOT_SINGLE,
    SLOT_SINGLE_IDLE
  } slot_t;

  // Count credits from each lane
  logic [5:0] lower_credits;
  logic [5:0] upper_credits;
  logic       lower_available;
  logic       upper_available;
  logic       credits_ready;
  logic       open_pair;
  logic       lower_spend;
  logic       upper_spend;
  slot_t      offer_slot;

  assign lower_available = lower_credits != 6'd0 || lower_credit;
  assign upper_available = upper_credits != 6'd0 || upper_credit;

  always_comb begin
    if (!single_lane) begin
      credits_ready = lower_available && upper_available;
    end else if (upper_lane) begin
      credits_ready = upper_available;
    end else begin
      credits_ready = lower_available;
    end
  end

  // Open the next pair once the current one has offered its last slot
  assign open_pair   = link_up && offer_slot != SLOT_A && credits_ready;
  assign lower_spend = open_pair && (!single_lane || !upper_lane);
  assign upper_spend = open_pair && (!single_lane || upper_lane);

  always_ff @(posedge clk) begin
    if (!rst_n || !lower_in_data) begin
      lower_credits <= 6'd0;
    end else begin
      lower_credits <= lower_credits + 6'(lower_credit) - 6'(lower_spend);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !upper_in_data) begin
      upper_credits <= 6'd0;
    end else begin
      upper_credits <= upper_credits + 6'(upper_credit) - 6'(upper_spend);
    end
  end

  // Offer one slot a cycle on the port bus
  logic [4:0] next_entry;
  logic [4:0] offer_entry;
  slot_t      next_slot;
  logic       offer_ready;

  always_comb begin
    if (offer_slot == SLOT_A) begin
      next_slot = SLOT_B;
    end else if (!open_pair) begin
      next_slot = SLOT_NONE;
    end else if (single_lane) begin
      next_slot = (next_entry == 5'(LAST_ENTRY)) ? SLOT_SINGLE_IDLE : SLOT_SINGLE;
    end else begin
      next_slot = (next_entry == 5'(LAST_ENTRY)) ? SLOT_SPLIT : SLOT_A;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      offer_slot  <= SLOT_NONE;
      offer_ready <= 1'b0;
      next_entry  <= 5'd0;
    end else begin
      offer_slot  <= next_slot;
      offer_ready <= link_next && next_slot != SLOT_NONE && next_slot != SLOT_SINGLE_IDLE;
      if (open_pair) begin
        next_entry  <= (next_entry == 5'(LAST_ENTRY)) ? 5'd0 : next_entry + 5'd1;
        offer_entry <= next_entry;
      end
    end
  end

  assign tx_ready = offer_ready;

  // The port word in each cycle belongs to the slot on offer. Lane A's word waits in a
  // register for lane B's slot. Every other word goes from the port straight into the lane
  // entry registers, which saves a cycle of the credit loop through the lane FIFO.
  logic        word_valid;
  logic        held_valid;
  logic [63:0] held_data;

  assign word_valid = tx_valid && offer_ready;

  always_ff @(posedge clk) begin
    if (offer_slot == SLOT_A) begin
      held_valid <= word_valid;
      held_data  <= tx_data;
    end
  end

  // Fill entries, with an idle control entry wherever a slot has no word
  logic [63:0] entry_a_data;
  logic [1:0]  entry_a_tag;
  logic [63:0] entry_b_data;
  logic [1:0]  entry_b_tag;
  logic [63:0] split_low_data;
  logic [63:0] split_high_data;
  logic        emit_pair;
  logic        emit_single;

  assign entry_a_data    = held_valid ? held_data : 64'd0;
  assign entry_a_tag     = held_valid ? TAG_DATA : TAG_CONTROL;
  assign entry_b_data    = word_valid ? tx_data : 64'd0;
  assign entry_b_tag     = word_valid ? TAG_DATA : TAG_CONTROL;
  assign split_low_data  = word_valid ? {32'd0, tx_data[31:0]} : 64'd0;
  assign split_high_data = word_valid ? {32'd0, tx_data[63:32]} : 64'd0;
  assign emit_pair       = offer_slot == SLOT_B || offer_slot == SLOT_SPLIT;
  assign emit_single     = offer_slot == SLOT_SINGLE || offer_slot == SLOT_SINGLE_IDLE;

  // Send both lanes' entries in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      lower_valid <= 1'b0;
      upper_valid <= 1'b0;
    end else begin
      lower_valid <= emit_pair || (emit_single && !upper_lane);
      upper_valid <= emit_pair || (emit_single && upper_lane);
    end
  end

  always_ff @(posedge clk) begin
    lower_block_start <= offer_entry == 5'd0;
    upper_block_start <= offer_entry == 5'd0;

    case (offer_slot)
      SLOT_B: begin
        lower_data <= entry_a_data;
        lower_tag  <= entry_a_tag;
        upper_data <= entry_b_data;
        upper_tag  <= entry_b_tag;
      end
      SLOT_SPLIT: begin
        lower_data <= split_low_data;
        lower_tag  <= entry_b_tag;
        upper_data <= split_high_data;
        upper_tag  <= entry_b_tag;
      end
      SLOT_SINGLE: begin
        lower_data <= entry_b_data;
        lower_tag  <= entry_b_tag;
        upper_data <= entry_b_data;
        upper_tag  <= entry_b_tag;
      end
      default: begin
        lower_data <= 64'd0;
        lower_tag  <= TAG_CONTROL;
        upper_data <= 64'd0;
        upper_tag  <= TAG_CONTROL;
      end
    endcase
  end

endmodule
