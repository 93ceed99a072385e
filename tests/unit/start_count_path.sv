// Start count from the lower lane's block count to a lane's transmit side

`timescale 1ps / 1ps

module start_count_path
  import brubru_pkg::*;
(
  input  logic                        core_clk,
  input  logic [BLOCK_COUNT_BITS-1:0] block_code,
  input  logic                        data_go,
  input  logic                        tx_clk,
  output logic [BLOCK_COUNT_BITS-1:0] start_count
);

  // The Gray-coded count crosses into core_clk through two flops and leaves the partition
  // registered, and the top and the lane register it once more each
  logic [BLOCK_COUNT_BITS-1:0] code_sync [2];
  logic [BLOCK_COUNT_BITS-1:0] partition_count;
  logic [BLOCK_COUNT_BITS-1:0] top_count;
  logic [BLOCK_COUNT_BITS-1:0] lane_count;
  logic [BLOCK_COUNT_BITS-1:0] start_count_core;
  logic                        data_go_lane;

  // The lane's start count leads the top's count by 31 blocks
  localparam int START_LEAD = 31;

  function automatic logic [BLOCK_COUNT_BITS-1:0] gray_to_binary(logic [BLOCK_COUNT_BITS-1:0] code);
    logic [BLOCK_COUNT_BITS-1:0] value;
    for (int i = 0; i < BLOCK_COUNT_BITS; i++) value[i] = ^(code >> i);
    return value;
  endfunction

  always @(posedge core_clk) begin
    code_sync[0] <= block_code;
    code_sync[1] <= code_sync[0];
    partition_count <= gray_to_binary(code_sync[1]);
    top_count <= partition_count;
    lane_count <= top_count;
    data_go_lane <= data_go;
    if (!data_go_lane) start_count_core <= lane_count + BLOCK_COUNT_BITS'(START_LEAD);
  end

  // The frozen start count reaches tx_clk as a level through two flops
  logic [BLOCK_COUNT_BITS-1:0] count_sync;

  always @(posedge tx_clk) begin
    count_sync <= start_count_core;
    start_count <= count_sync;
  end

endmodule
