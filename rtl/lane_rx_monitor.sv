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

endmodule
