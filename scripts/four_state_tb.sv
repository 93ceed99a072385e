// Four-state reset bench

`timescale 1ps/1ps

module four_state_tb;
  import brubru_pkg::*;

  localparam time RESET_TIME = 200ns;
  localparam time RUN_TIME   = 2us;

  // Top ports
  logic                   rx_clk0 = 1'b0, rx_clk1 = 1'b0, rx_clk2 = 1'b0, rx_clk3 = 1'b0;
  logic                   tx_clk0 = 1'b0, tx_clk1 = 1'b0, tx_clk2 = 1'b0, tx_clk3 = 1'b0;
  logic                   core_clk = 1'b0, cfg_clk = 1'b0;
  logic                   rx_rst_n0 = 1'b0, rx_rst_n1 = 1'b0, rx_rst_n2 = 1'b0, rx_rst_n3 = 1'b0;
  logic                   tx_rst_n0 = 1'b0, tx_rst_n1 = 1'b0, tx_rst_n2 = 1'b0, tx_rst_n3 = 1'b0;
  logic                   core_rst_n = 1'b0, cfg_rst_n = 1'b0;
  logic [31:0]            phy_rx_data0 = '0, phy_rx_data1 = '0, phy_rx_data2 = '0, phy_rx_data3 = '0;
  logic                   phy_rx_valid0 = 1'b0, phy_rx_valid1 = 1'b0, phy_rx_valid2 = 1'b0, phy_rx_valid3 = 1'b0;
  logic                   phy_rx_signal0 = 1'b0, phy_rx_signal1 = 1'b0, phy_rx_signal2 = 1'b0, phy_rx_signal3 = 1'b0;
  logic [31:0]            phy_tx_data0, phy_tx_data1, phy_tx_data2, phy_tx_data3;
  logic                   phy_tx_idle0, phy_tx_idle1, phy_tx_idle2, phy_tx_idle3;
  logic                   phy_rate0, phy_rate1, phy_rate2, phy_rate3;
  logic [63:0]            port0_rx_data, port1_rx_data;
  logic                   port0_rx_valid, port1_rx_valid;
  logic                   port0_rx_ready = 1'b1, port1_rx_ready = 1'b1;
  logic [63:0]            port0_tx_data = '0, port1_tx_data = '0;
  logic                   port0_tx_valid = 1'b0, port1_tx_valid = 1'b0;
  logic                   port0_tx_ready, port1_tx_ready;
  logic                   port0_link_up, port1_link_up;
  logic                   reg_req = 1'b0, reg_write = 1'b0;
  logic [11:0]            reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack, reg_error;
  logic [31:0]            reg_rdata;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  brubru_ll dut (.*);

  // Clocks at their functional periods, the lanes at Gen 3
  always #470ps core_clk = ~core_clk;
  always #800ps {rx_clk0, rx_clk1, rx_clk2, rx_clk3, tx_clk0, tx_clk1, tx_clk2, tx_clk3} = {8{~rx_clk0}};
  always #5ns cfg_clk = ~cfg_clk;

  // Control outputs, which must be known from the end of reset on
  localparam int CONTROLS = 16;
  wire [CONTROLS-1:0] control = {port0_rx_valid, port1_rx_valid, port0_tx_ready, port1_tx_ready, port0_link_up,
                                 port1_link_up, reg_ack, reg_error, phy_tx_idle0, phy_tx_idle1, phy_tx_idle2,
                                 phy_tx_idle3, phy_rate0, phy_rate1, phy_rate2, phy_rate3};
  string names [CONTROLS] = '{"port0_rx_valid", "port1_rx_valid", "port0_tx_ready", "port1_tx_ready", "port0_link_up",
                              "port1_link_up", "reg_ack", "reg_error", "phy_tx_idle0", "phy_tx_idle1", "phy_tx_idle2",
                              "phy_tx_idle3", "phy_rate0", "phy_rate1", "phy_rate2", "phy_rate3"};

  // Data outputs, whose unknown bits are only counted
  wire [383:0] data = {phy_tx_data0, phy_tx_data1, phy_tx_data2, phy_tx_data3, port0_rx_data, port1_rx_data, reg_rdata};

  int     samples;
  int     unknown [CONTROLS];
  time    first [CONTROLS];
  int     data_unknown;
  logic   checking = 1'b0;
  logic   acknowledged = 1'b0;
  string  path;
  int     file;

  // Sample every output at each core clock edge once reset has ended
  always @(posedge core_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[CONTROLS-1-index])) begin
          if (unknown[index] == 0) begin
            first[index] = $time;
            $display("four_state: %s unknown at %0t ps", names[index], $time);
          end
          unknown[index]++;
        end
      end
      data_unknown = 0;
      for (int bit_index = 0; bit_index < 384; bit_index++) begin
        data_unknown += $isunknown(data[bit_index]);
      end
    end
  end

  // Hold every reset, release them together, then read the ID register once
  initial begin
    if (!$value$plusargs("out=%s", path)) begin
      $fatal(1, "four_state: no +out=FILE");
    end
    $display("four_state: every reset low for %0t ps", RESET_TIME);
    #RESET_TIME;
    {rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3, tx_rst_n0, tx_rst_n1, tx_rst_n2, tx_rst_n3} = '1;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    checking   = 1'b1;
    $display("four_state: resets released, checking %0d control outputs", CONTROLS);

    #500ns;
    @(posedge cfg_clk);
    reg_addr <= 12'h000;
    reg_req  <= 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
        acknowledged = 1'b1;
        $display("four_state: ID read acknowledged with 0x%08h, error %b", reg_rdata, reg_error);
      end
      #300ns;
    join_any
    disable fork;
    @(posedge cfg_clk);
    reg_req <= 1'b0;

    #(RUN_TIME - 500ns - 300ns);
    file = $fopen(path, "w");
    $fdisplay(file, "output\tsamples\tunknown\tfirst_ps");
    for (int index = 0; index < CONTROLS; index++) begin
      $fdisplay(file, "%s\t%0d\t%0d\t%0d", names[index], samples, unknown[index], unknown[index] ? first[index] : 0);
    end
    $fdisplay(file, "# data bits unknown at the end: %0d of 384", data_unknown);
    $fdisplay(file, "# register read acknowledged: %0d", acknowledged);
    $fdisplay(file, "# end");
    $fclose(file);
    $display("four_state: %0d samples written to %s", samples, path);
    $finish;
  end

endmodule
