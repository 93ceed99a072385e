// Receive block aligner

module lane_rx_aligner
  import brubru_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rate,

  input  logic [31:0] phy_rx_data,
  input  logic        phy_rx_valid,

  output logic [63:0] align_data,
  output logic [1:0]  align_tag,
  output logic        align_valid,
  output logic        align_second,

  output logic        block_lock,
  output logic        polarity,
  output logic        activity
);

endmodule
