// Scan shift bench

module scan_shift_tb;
  import brubru_pkg::*;

  localparam int CYCLES = 1024;
  localparam time HALF = 5ns;

  // Top ports
  logic                   scan_clk = 1'b0;
  logic                   rx_clk0, rx_clk1, rx_clk2, rx_clk3;
  logic                   tx_clk0, tx_clk1, tx_clk2, tx_clk3;
  logic                   core_clk, cfg_clk;
  logic                   rx_rst_n0 = 1'b1, rx_rst_n1 = 1'b1, rx_rst_n2 = 1'b1, rx_rst_n3 = 1'b1;
  logic                   tx_rst_n0 = 1'b1, tx_rst_n1 = 1'b1, tx_rst_n2 = 1'b1, tx_rst_n3 = 1'b1;
  logic                   core_rst_n = 1'b1, cfg_rst_n = 1'b1;
  logic [31:0]            phy_rx_data0 = '0, phy_rx_data1 = '0, phy_rx_data2 = '0, phy_rx_data3 = '0;
  logic                   phy_rx_valid0 = 1'b0, phy_rx_valid1 = 1'b0, phy_rx_valid2 = 1'b0, phy_rx_valid3 = 1'b0;
  logic                   phy_rx_signal0 = 1'b0, phy_rx_signal1 = 1'b0, phy_rx_signal2 = 1'b0, phy_rx_signal3 = 1'b0;
  logic [31:0]            phy_tx_data0, phy_tx_data1, phy_tx_data2, phy_tx_data3;
  logic                   phy_tx_idle0, phy_tx_idle1, phy_tx_idle2, phy_tx_idle3;
  logic                   phy_rate0, phy_rate1, phy_rate2, phy_rate3;
  logic [63:0]            port0_rx_data, port1_rx_data;
  logic                   port0_rx_valid, port1_rx_valid;
  logic                   port0_rx_ready = 1'b0, port1_rx_ready = 1'b0;
  logic [63:0]            port0_tx_data = '0, port1_tx_data = '0;
  logic                   port0_tx_valid = 1'b0, port1_tx_valid = 1'b0;
  logic                   port0_tx_ready, port1_tx_ready;
  logic                   port0_link_up, port1_link_up;
  logic                   reg_req = 1'b0, reg_write = 1'b0;
  logic [11:0]            reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack, reg_error;
  logic [31:0]            reg_rdata;
  logic                   scan_en = 1'b1;
  logic                   test_mode = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Drive every clock pin from the scan clock, as the tester does
  assign {rx_clk0, rx_clk1, rx_clk2, rx_clk3} = {4{scan_clk}};
  assign {tx_clk0, tx_clk1, tx_clk2, tx_clk3} = {4{scan_clk}};
  assign core_clk = scan_clk;
  assign cfg_clk  = scan_clk;

  brubru_ll dut (.*);

  always #HALF scan_clk = ~scan_clk;

  logic [31:0] lfsr [SCAN_CHAINS];
  string       sent [SCAN_CHAINS];
  string       seen [SCAN_CHAINS];
  string       path;
  int          file;

  // Shift a pseudo-random pattern into every chain at once, and record what leaves each one
  initial begin
    if (!$value$plusargs("out=%s", path)) begin
      $fatal(1, "scan_shift: no +out=FILE");
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      sent[chain] = "";
      seen[chain] = "";
    end
    $display("scan_shift: %0d chains, %0d shift cycles with scan_en and test_mode high", SCAN_CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        seen[chain] = {seen[chain], scan_out[chain] ? "1" : "0"};
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain] = {sent[chain], scan_in[chain] ? "1" : "0"};
      end
      if (cycle % 256 == 255) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end
    @(negedge scan_clk);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      seen[chain] = {seen[chain], scan_out[chain] ? "1" : "0"};
    end
    file = $fopen(path, "w");
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $fdisplay(file, "%0d %s %s", chain, sent[chain], seen[chain].substr(1, CYCLES));
    end
    $fclose(file);
    $display("scan_shift: patterns written to %s", path);
    $finish;
  end

endmodule
