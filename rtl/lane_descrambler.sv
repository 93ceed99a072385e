// Receive framing and descrambler

module lane_descrambler
  import brubru_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        framing_enable,

  input  logic [63:0] align_data,
  input  logic [1:0]  align_tag,
  input  logic        align_valid,
  input  logic        align_second,

  output logic [63:0] desc_data,
  output logic [1:0]  desc_tag,
  output logic        desc_valid,
  output logic        desc_marker,

  output logic        seed_mismatch_toggle
);

endmodule
