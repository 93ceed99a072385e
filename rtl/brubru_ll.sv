// Logical layer top

module brubru_ll
  import brubru_pkg::*;
(
  // PHY lane 0, west edge, north end
  input  logic                   rx_clk0,
  input  logic                   tx_clk0,
  input  logic                   rx_rst_n0,
  input  logic                   tx_rst_n0,
  input  logic [31:0]            phy_rx_data0,
  input  logic                   phy_rx_valid0,
  input  logic                   phy_rx_signal0,
  output logic [31:0]            phy_tx_data0,
  output logic                   phy_tx_idle0,
  output logic                   phy_rate0,

  // PHY lane 1
  input  logic                   rx_clk1,
  input  logic                   tx_clk1,
  input  logic                   rx_rst_n1,
  input  logic                   tx_rst_n1,
  input  logic [31:0]            phy_rx_data1,
  input  logic                   phy_rx_valid1,
  input  logic                   phy_rx_signal1,
  output logic [31:0]            phy_tx_data1,
  output logic                   phy_tx_idle1,
  output logic                   phy_rate1,

  // PHY lane 2
  input  logic                   rx_clk2,
  input  logic                   tx_clk2,
  input  logic                   rx_rst_n2,
  input  logic                   tx_rst_n2,
  input  logic [31:0]            phy_rx_data2,
  input  logic                   phy_rx_valid2,
  input  logic                   phy_rx_signal2,
  output logic [31:0]            phy_tx_data2,
  output logic                   phy_tx_idle2,
  output logic                   phy_rate2,

  // PHY lane 3, south end
  input  logic                   rx_clk3,
  input  logic                   tx_clk3,
  input  logic                   rx_rst_n3,
  input  logic                   tx_rst_n3,
  input  logic [31:0]            phy_rx_data3,
  input  logic                   phy_rx_valid3,
  input  logic                   phy_rx_signal3,
  output logic [31:0]            phy_tx_data3,
  output logic                   phy_tx_idle3,
  output logic                   phy_rate3,

  // Core clock, east edge
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Port 0, east edge, north
  output logic [63:0]            port0_rx_data,
  output logic                   port0_rx_valid,
  input  logic                   port0_rx_ready,
  input  logic [63:0]            port0_tx_data,
  input  logic                   port0_tx_valid,
  output logic                   port0_tx_ready,
  output logic                   port0_link_up,

  // Port 1, east edge, south
  output logic [63:0]            port1_rx_data,
  output logic                   port1_rx_valid,
  input  logic                   port1_rx_ready,
  input  logic [63:0]            port1_tx_data,
  input  logic                   port1_tx_valid,
  output logic                   port1_tx_ready,
  output logic                   port1_link_up,

  // Register port, north edge
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic                   reg_error,
  output logic [31:0]            reg_rdata,

  // Test, south edge
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
