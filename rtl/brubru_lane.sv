// Lane partition

module brubru_lane
  import brubru_pkg::*;
(
  // PHY side, west edge
  input  logic                        rx_clk,
  input  logic                        rx_rst_n,
  input  logic                        tx_clk,
  input  logic                        tx_rst_n,
  input  logic [31:0]                 phy_rx_data,
  input  logic                        phy_rx_valid,
  input  logic                        phy_rx_signal,
  output logic [31:0]                 phy_tx_data,
  output logic                        phy_tx_idle,
  output logic                        phy_rate,

  // Core side, east edge
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  output logic [63:0]                 core_rx_data,
  output logic [1:0]                  core_rx_tag,
  output logic                        core_rx_valid,
  output logic                        core_rx_block_start,
  output logic                        core_rx_after_skip,
  input  logic                        core_rx_ready,
  input  logic [63:0]                 core_tx_data,
  input  logic [1:0]                  core_tx_tag,
  input  logic                        core_tx_valid,
  input  logic                        core_tx_block_start,
  output logic                        core_tx_ready,

  // Configuration levels
  input  logic                        core_ctl_enable,
  input  logic                        core_ctl_rate,
  input  logic                        core_ctl_short_timers,
  input  logic                        core_ctl_lane,
  input  logic                        core_ctl_retrain,
  input  logic                        core_ctl_data_go,

  // Status
  output logic [2:0]                  core_sts_state,
  output logic                        core_sts_block_lock,
  output logic                        core_sts_polarity,
  output logic                        core_sts_partner_lane,
  output logic                        core_sts_train_done,
  output logic                        core_sts_rx_overflow,
  output logic                        core_sts_tx_underrun,
  output logic                        core_sts_seed_mismatch,
  output logic                        core_sts_retrain,

  // Test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

endmodule
