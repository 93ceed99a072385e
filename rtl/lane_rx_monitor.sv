// Receive training status

module lane_rx_monitor
  import brubru_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,

  input  logic [63:0] align_data,
  input  logic        align_valid,
  input  logic        align_second,
  input  logic        block_lock,

  output logic        slos2_seen,
  output logic        ts1_seen,
  output logic        ts2_seen,
  output logic        partner_lane
);

  // At least the given number of flagged bytes hold the code
  function automatic logic code_count(input logic [63:0] data, input logic [7:0] code,
                                      input logic [7:0] bytes, input logic [3:0] threshold);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + 4'(bytes[i] & (data[8*i +: 8] == code));
    end
    return count >= threshold;
  endfunction

  // ---------------------------------------------------------------------------
  // Training block recognition

  // Byte 1 of TS1 and TS2 carries the lane number, so it is left out of the count
  logic block;
  logic slos2_found;
  logic ts1_found;
  logic ts2_found;
  logic lane_byte_valid;

  assign block           = align_valid & ~align_second;
  assign slos2_found     = code_count(align_data, OS_SLOS2, 8'hFF, 4'd6);
  assign ts1_found       = code_count(align_data, OS_TS1, 8'hFD, 4'd6);
  assign ts2_found       = code_count(align_data, OS_TS2, 8'hFD, 4'd6);
  assign lane_byte_valid = align_data[15:9] == 7'd0;

  // ---------------------------------------------------------------------------
  // Counts since lock

  logic [3:0] slos2_count;
  logic [3:0] ts1_count;
  logic [3:0] ts2_count;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !block_lock) begin
      slos2_count  <= '0;
      ts1_count    <= '0;
      ts2_count    <= '0;
      slos2_seen   <= 1'b0;
      ts1_seen     <= 1'b0;
      ts2_seen     <= 1'b0;
      partner_lane <= 1'b0;
    end else if (block) begin
      if ((slos2_found | ts1_found | ts2_found) & ~slos2_seen) begin
        slos2_count <= slos2_count + 4'd1;
        slos2_seen  <= slos2_count == 4'd7;
      end
      if ((ts1_found | ts2_found) & ~ts1_seen) begin
        ts1_count <= ts1_count + 4'd1;
        ts1_seen  <= ts1_count == 4'd7;
      end
      if (ts2_found & ~ts2_seen) begin
        ts2_count <= ts2_count + 4'd1;
        ts2_seen  <= ts2_count == 4'd7;
      end

      // Take the partner lane from every TS1 and TS2 up to the eighth
      if ((ts1_found | ts2_found) & ~ts1_seen & lane_byte_valid) begin
        partner_lane <= align_data[8];
      end
    end
  end

endmodule
