// Link partner frozen in one training state

`timescale 1ps / 1ps

module training_far_end
  import brubru_pkg::*;
(
  input  logic        clk,
  input  logic        rate,
  input  logic        lane,
  input  logic        sending,
  input  logic [7:0]  code,
  output logic [31:0] phy_data,
  output logic        phy_signal
);

  // One ordered set block: every byte holds the code, byte 1 the lane for TS1 and TS2
  function automatic logic [131:0] set_block(logic [7:0] set_code);
    logic [63:0] entry;
    entry = {8{set_code}};
    if (set_code == OS_TS1 || set_code == OS_TS2) entry[15:8] = {7'b0, lane};
    if (rate) return {entry, entry, TAG_CONTROL, TAG_CONTROL};
    return {66'b0, entry, TAG_CONTROL};
  endfunction

  // Send SYNC and then three blocks of the code, repeated, while sending, and electrical idle
  // otherwise. A new stream starts on a block boundary.
  logic [263:0] bits;
  int           held;
  int           block_number;

  always @(posedge clk) begin
    if (!sending) begin
      held = 0;
      block_number = 0;
      phy_data <= '0;
      phy_signal <= 1'b0;
    end else begin
      while (held < 32) begin
        logic [131:0] block;
        block = set_block(block_number % 4 == 0 ? OS_SYNC : code);
        bits[held +: 132] = block;
        held += rate ? 132 : 66;
        block_number++;
      end
      phy_data <= bits[31:0];
      phy_signal <= 1'b1;
      bits = bits >> 32;
      held -= 32;
    end
  end

endmodule
