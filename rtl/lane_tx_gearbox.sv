// Transmit block generator and gearbox

module lane_tx_gearbox
  import brubru_pkg::*;
(
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic [2:0]  tx_lane_state,
  input  logic        rate,
  input  logic        lane,

  // Unit from the FIFO, after the scrambler
  input  logic        fifo_started,
  input  logic [63:0] fifo_data0,
  input  logic [1:0]  fifo_tag0,
  input  logic [63:0] fifo_data1,
  input  logic [1:0]  fifo_tag1,
  output logic        block_request,
  output logic [BLOCK_COUNT_BITS-1:0] block_count,
  output logic [BLOCK_COUNT_BITS-1:0] block_code,

  output logic [31:0] phy_tx_data,
  output logic        phy_tx_idle,
  output logic        phy_rate
);

  localparam int WORD_BITS   = 32;
  localparam int BLOCK_BITS  = 132;
  localparam int HELD_BITS   = WORD_BITS - 1 + BLOCK_BITS - WORD_BITS;
  localparam int MERGED_BITS = WORD_BITS - 1 + BLOCK_BITS;

  // Decode what the state sends
  logic       idle_state;
  logic       training_state;
  logic [7:0] set_code;

  assign idle_state     = tx_lane_state == LANE_IDLE || tx_lane_state == LANE_QUIET_A ||
                          tx_lane_state == LANE_QUIET_B;
  assign training_state = !idle_state && !(tx_lane_state == LANE_DATA && fifo_started);

  always_comb begin
    case (tx_lane_state)
      LANE_SLOS1: set_code = OS_SLOS1;
      LANE_SLOS2: set_code = OS_SLOS2;
      LANE_TS1:   set_code = OS_TS1;
      default:    set_code = OS_TS2;
    endcase
  end

  // Training blocks: SYNC, then three of the state's set
  logic [1:0]  training_count;
  logic [7:0]  training_code;
  logic [63:0] training_entry;
  logic        lane_byte;

  assign training_code  = (training_count == 2'd0) ? OS_SYNC : set_code;
  assign lane_byte      = training_count != 2'd0 && (set_code == OS_TS1 || set_code == OS_TS2);
  assign training_entry = lane_byte ? {{6{training_code}}, 7'b0, lane, training_code}
                                    : {8{training_code}};

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || idle_state) begin
      training_count <= '0;
    end else if (block_request && training_state) begin
      training_count <= training_count + 2'd1;
    end
  end

  // Count the blocks requested since the pattern started, in binary and in Gray code, until the
  // first read from the FIFO, after which nothing reads the count
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || idle_state) begin
      block_count <= '0;
      block_code  <= '0;
    end else if (block_request && !fifo_started) begin
      block_count <= block_count + 1'b1;
      block_code  <= (block_count + 1'b1) ^ ((block_count + 1'b1) >> 1);
    end
  end

  // Stage 1: the next block in line order, bit 0 first
  logic [BLOCK_BITS-1:0] next_block;
  logic [BLOCK_BITS-1:0] block_bits;
  logic                  block_idle;

  always_comb begin
    if (training_state && rate) begin
      next_block = {training_entry, training_entry, TAG_CONTROL, TAG_CONTROL};
    end else if (training_state) begin
      next_block = {66'b0, training_entry, TAG_CONTROL};
    end else if (rate) begin
      next_block = {fifo_data1, fifo_data0, fifo_tag1, fifo_tag0};
    end else begin
      next_block = {66'b0, fifo_data0, fifo_tag0};
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      block_idle <= 1'b1;
    end else if (block_request) begin
      block_idle <= idle_state;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (block_request) begin
      block_bits <= next_block;
    end
  end

  // Stage 2: merge the block behind the held bits once fewer than a word remain
  logic [7:0]             held_count;
  logic [HELD_BITS-1:0]   held_bits;
  logic                   load;
  logic [7:0]             block_width;
  logic [MERGED_BITS-1:0] merged;
  logic [7:0]             merged_count;

  assign load         = held_count < 8'(WORD_BITS);
  assign block_width  = rate ? 8'(BLOCK_BITS) : 8'(BLOCK_BITS / 2);
  assign merged       = load ? MERGED_BITS'(held_bits) | (MERGED_BITS'(block_bits) << held_count[4:0])
                             : MERGED_BITS'(held_bits);
  assign merged_count = load ? held_count + block_width : held_count;

  // Ask for the next block one cycle before it is merged
  assign block_request = (load && block_idle) || merged_count < 8'(2 * WORD_BITS);

  // Enter electrical idle at a block boundary. Up to 31 bits of the last block are not sent,
  // which is harmless because the far end is retraining by then.
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || (load && block_idle)) begin
      held_count  <= '0;
      held_bits   <= '0;
      phy_tx_data <= '0;
      phy_tx_idle <= 1'b1;
    end else begin
      held_count  <= merged_count - 8'(WORD_BITS);
      held_bits   <= merged[MERGED_BITS-1:WORD_BITS];
      phy_tx_data <= merged[WORD_BITS-1:0];
      phy_tx_idle <= 1'b0;
    end
  end

  always_ff @(posedge tx_clk) begin
    phy_rate <= rate;
  end

endmodule
