// Transmit scrambler

module lane_scrambler
  import brubru_pkg::*;
(
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        data_state,
  input  logic        rate,

  input  logic [63:0] plain_data0,
  input  logic [63:0] plain_data1,
  input  logic        scramble,
  input  logic        advance,

  output logic [63:0] scrambled_data0,
  output logic [63:0] scrambled_data1,
  output logic [22:0] lfsr_state
);

  // Follow each LFSR bit as a mask over the starting state, for a given number of steps
  function automatic logic [22:0] lfsr_mask(input int steps, input int state_bit);
    logic [22:0][22:0] bits;
    logic [22:0]       feedback;
    for (int position = 0; position < 23; position++) begin
      bits[position] = 23'(1) << position;
    end
    for (int step = 0; step < steps; step++) begin
      feedback = bits[22] ^ bits[20] ^ bits[15] ^ bits[7] ^ bits[4] ^ bits[1];
      for (int position = 22; position > 0; position--) begin
        bits[position] = bits[position-1];
      end
      bits[0] = feedback;
    end
    return bits[state_bit];
  endfunction

  logic [127:0] keystream;
  logic [22:0]  state_after_entry;
  logic [22:0]  state_after_pair;

  // Keystream bit i is the output of step i, which is s[22] after i steps
  for (genvar i = 0; i < 128; i++) begin : g_keystream
    localparam logic [22:0] MASK = lfsr_mask(i, 22);
    assign keystream[i] = ^(lfsr_state & MASK);
  end

  // State after one entry and after a Gen 3 pair
  for (genvar j = 0; j < 23; j++) begin : g_next_state
    localparam logic [22:0] ENTRY_MASK = lfsr_mask(64, j);
    localparam logic [22:0] PAIR_MASK  = lfsr_mask(128, j);
    assign state_after_entry[j] = ^(lfsr_state & ENTRY_MASK);
    assign state_after_pair[j]  = ^(lfsr_state & PAIR_MASK);
  end

  // Restart at every entry into the data state
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || !data_state) begin
      lfsr_state <= LFSR_START;
    end else if (advance) begin
      lfsr_state <= rate ? state_after_pair : state_after_entry;
    end
  end

  // Apply the keystream to scrambled units only
  assign scrambled_data0 = scramble ? plain_data0 ^ keystream[63:0] : plain_data0;
  assign scrambled_data1 = scramble ? plain_data1 ^ keystream[127:64] : plain_data1;

endmodule
