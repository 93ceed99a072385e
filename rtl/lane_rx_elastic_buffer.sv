// Receive elastic buffer

module lane_rx_elastic_buffer
  import brubru_pkg::*;
#(
  parameter int DEPTH = FIFO_DEPTH
) (
  // Write side
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] desc_data,
  input  logic [1:0]  desc_tag,
  input  logic        desc_valid,
  input  logic        desc_marker,

  // Read side
  input  logic        core_clk,
  input  logic        core_rst_n,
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

endmodule
