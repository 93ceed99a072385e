// Four-state reset and traffic bench

`timescale 1ps/1ps

module four_state_tb;
  import brubru_pkg::*;

  localparam time RESET_TIME   = 200ns;
  localparam time LINK_LIMIT   = 40us;
  localparam time TRAFFIC_TIME = 4us;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_LANE_CONTROL = 12'h004;

  // Every lane enabled at Gen 3 with short training timers
  localparam logic [31:0] LANE_CONTROL = 32'h0000_030F;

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

  // Clocks at their functional periods, the lanes at Gen 3. The core period is the speed grade's, in ps.
  // Each half cycle is rounded down to a whole ps, so 941 ps runs as 940 ps.
  int unsigned core_period_ps;
  time         core_rise = 0;
  time         core_cycle;
  initial begin
    if (!$value$plusargs("core_period_ps=%d", core_period_ps) || core_period_ps < 2) begin
      $fatal(1, "four_state: no +core_period_ps=N");
    end
    $display("four_state: core_clk half period %0d ps", core_period_ps / 2);
    forever #(core_period_ps / 2) core_clk = ~core_clk;
  end
  always #800ps {rx_clk0, rx_clk1, rx_clk2, rx_clk3, tx_clk0, tx_clk1, tx_clk2, tx_clk3} = {8{~rx_clk0}};
  always #5ns cfg_clk = ~cfg_clk;

  // Loop each lane back to itself, as a PHY in near-end loopback does. The receive and transmit clocks
  // are one clock, so the word is taken half a cycle after it is sent, and a lane in electrical idle
  // delivers zeros with valid low.
  always @(negedge tx_clk0) begin
    phy_rx_data0   <= phy_tx_idle0 === 1'b0 ? phy_tx_data0 : '0;
    phy_rx_valid0  <= phy_tx_idle0 === 1'b0;
    phy_rx_signal0 <= phy_tx_idle0 === 1'b0;
  end
  always @(negedge tx_clk1) begin
    phy_rx_data1   <= phy_tx_idle1 === 1'b0 ? phy_tx_data1 : '0;
    phy_rx_valid1  <= phy_tx_idle1 === 1'b0;
    phy_rx_signal1 <= phy_tx_idle1 === 1'b0;
  end
  always @(negedge tx_clk2) begin
    phy_rx_data2   <= phy_tx_idle2 === 1'b0 ? phy_tx_data2 : '0;
    phy_rx_valid2  <= phy_tx_idle2 === 1'b0;
    phy_rx_signal2 <= phy_tx_idle2 === 1'b0;
  end
  always @(negedge tx_clk3) begin
    phy_rx_data3   <= phy_tx_idle3 === 1'b0 ? phy_tx_data3 : '0;
    phy_rx_valid3  <= phy_tx_idle3 === 1'b0;
    phy_rx_signal3 <= phy_tx_idle3 === 1'b0;
  end

  // Control outputs, which must be known from the end of reset on
  localparam int CONTROLS = 16;
  wire [CONTROLS-1:0] control = {port0_rx_valid, port1_rx_valid, port0_tx_ready, port1_tx_ready, port0_link_up,
                                 port1_link_up, reg_ack, reg_error, phy_tx_idle0, phy_tx_idle1, phy_tx_idle2,
                                 phy_tx_idle3, phy_rate0, phy_rate1, phy_rate2, phy_rate3};
  string control_names [CONTROLS] = '{"port0_rx_valid", "port1_rx_valid", "port0_tx_ready", "port1_tx_ready",
                                      "port0_link_up", "port1_link_up", "reg_ack", "reg_error", "phy_tx_idle0",
                                      "phy_tx_idle1", "phy_tx_idle2", "phy_tx_idle3", "phy_rate0", "phy_rate1",
                                      "phy_rate2", "phy_rate3"};

  // Data outputs, which must be known whenever their qualifier is high
  localparam int DATA = 7;
  string data_names [DATA] = '{"port0_rx_data", "port1_rx_data", "phy_tx_data0", "phy_tx_data1", "phy_tx_data2",
                               "phy_tx_data3", "reg_rdata"};
  string qualifier_names [DATA] = '{"port0_rx_valid", "port1_rx_valid", "!phy_tx_idle0", "!phy_tx_idle1",
                                    "!phy_tx_idle2", "!phy_tx_idle3", "reg_ack"};
  int    data_widths [DATA] = '{64, 64, 32, 32, 32, 32, 32};

  logic   checking = 1'b0;
  int     samples;
  int     unknown [CONTROLS];
  time    first [CONTROLS];
  int     data_samples [DATA];
  int     data_unknown [DATA];
  time    data_first [DATA];
  logic [63:0] unknown_bits [DATA] = '{default: '0};
  int     accesses;
  int     acknowledged;
  logic   links_up = 1'b0;
  time    links_time;
  int     words_sent [2];
  int     words_received [2];
  string  path;
  int     file;

  // Count a data sample and note which of its bits are unknown
  task automatic check_data(int index, logic [63:0] value);
    logic [63:0] bad = '0;
    for (int bit_index = 0; bit_index < data_widths[index]; bit_index++) begin
      bad[bit_index] = $isunknown(value[bit_index]);
    end
    data_samples[index]++;
    if (bad != '0) begin
      if (data_unknown[index] == 0) begin
        data_first[index] = $time;
        $display("four_state: %s unknown while %s at %0t ps", data_names[index], qualifier_names[index], $time);
      end
      data_unknown[index]++;
      unknown_bits[index] |= bad;
    end
  endtask

  // Measure the core clock's cycle, which the report states
  always @(posedge core_clk) begin
    core_cycle = $time - core_rise;
    core_rise  = $time;
  end

  // Sample the control outputs and the port data between core clock edges once reset has ended
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[CONTROLS-1-index])) begin
          if (unknown[index] == 0) begin
            first[index] = $time;
            $display("four_state: %s unknown at %0t ps", control_names[index], $time);
          end
          unknown[index]++;
        end
      end
      if (port0_rx_valid === 1'b1) begin
        check_data(0, port0_rx_data);
      end
      if (port1_rx_valid === 1'b1) begin
        check_data(1, port1_rx_data);
      end
    end
  end

  // Sample the transmit data between lane clock edges while each lane is out of electrical idle
  always @(negedge tx_clk0) begin
    if (checking) begin
      if (phy_tx_idle0 === 1'b0) check_data(2, {32'b0, phy_tx_data0});
      if (phy_tx_idle1 === 1'b0) check_data(3, {32'b0, phy_tx_data1});
      if (phy_tx_idle2 === 1'b0) check_data(4, {32'b0, phy_tx_data2});
      if (phy_tx_idle3 === 1'b0) check_data(5, {32'b0, phy_tx_data3});
    end
  end

  // Sample the read data while the acknowledge is high
  always @(negedge cfg_clk) begin
    if (checking && reg_ack === 1'b1) begin
      check_data(6, {32'b0, reg_rdata});
    end
  end

  // Send an incrementing word on each port whenever it takes one, and count the words received
  always @(posedge core_clk) begin
    if (links_up) begin
      if (port0_tx_valid && port0_tx_ready === 1'b1) begin
        words_sent[0]++;
        port0_tx_data <= {32'h0000_0A00, words_sent[0] + 1};
      end
      if (port1_tx_valid && port1_tx_ready === 1'b1) begin
        words_sent[1]++;
        port1_tx_data <= {32'h0000_0B00, words_sent[1] + 1};
      end
      port0_tx_valid <= 1'b1;
      port1_tx_valid <= 1'b1;
      words_received[0] += port0_rx_valid === 1'b1;
      words_received[1] += port1_rx_valid === 1'b1;
    end
  end

  // Make one four-phase register access
  task automatic register_access(logic write, logic [11:0] address, logic [31:0] value);
    @(posedge cfg_clk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= value;
    reg_req   <= 1'b1;
    accesses++;
    fork
      begin
        wait (reg_ack === 1'b1);
        acknowledged++;
        $display("four_state: register 0x%03h %s acknowledged with 0x%08h, error %b", address, write ? "write" : "read",
                 reg_rdata, reg_error);
      end
      #1us begin
        $display("four_state: register 0x%03h got no acknowledge", address);
      end
    join_any
    disable fork;
    @(posedge cfg_clk);
    reg_req <= 1'b0;
    wait (reg_ack !== 1'b1);
  endtask

  // Write the unknown bits of a data output as ranges, such as 3,8-11
  function automatic string bit_ranges(int index);
    string text = "";
    int start = -1;
    logic bad;
    for (int bit_index = 0; bit_index <= data_widths[index]; bit_index++) begin
      bad = bit_index < data_widths[index] && unknown_bits[index][bit_index];
      if (bad && start < 0) begin
        start = bit_index;
      end else if (!bad && start >= 0) begin
        text = {text, text == "" ? "" : ",", start == bit_index - 1 ? $sformatf("%0d", start) : $sformatf("%0d-%0d", start, bit_index - 1)};
        start = -1;
      end
    end
    return text == "" ? "-" : text;
  endfunction

  // Hold every reset, release them together, read the ID, train every lane, then send on both ports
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
    register_access(1'b0, REG_ID, '0);
    if (acknowledged == 1) begin
      register_access(1'b1, REG_LANE_CONTROL, LANE_CONTROL);
      $display("four_state: lanes looped back and enabled, waiting for both links");
      fork
        wait (port0_link_up === 1'b1 && port1_link_up === 1'b1);
        #LINK_LIMIT;
      join_any
      disable fork;
      links_up   = port0_link_up === 1'b1 && port1_link_up === 1'b1;
      links_time = $time;
      $display("four_state: links %s at %0t ps", links_up ? "up" : "still down", $time);
      if (links_up) begin
        #TRAFFIC_TIME;
        $display("four_state: %0d and %0d words sent, %0d and %0d received", words_sent[0], words_sent[1],
                 words_received[0], words_received[1]);
      end
    end

    file = $fopen(path, "w");
    $fdisplay(file, "output\tkind\tqualifier\tsamples\tunknown\tfirst_ps\tbits");
    for (int index = 0; index < CONTROLS; index++) begin
      $fdisplay(file, "%s\tcontrol\treset released\t%0d\t%0d\t%0d\t-", control_names[index], samples, unknown[index],
                unknown[index] ? first[index] : 0);
    end
    for (int index = 0; index < DATA; index++) begin
      $fdisplay(file, "%s\tdata\t%s\t%0d\t%0d\t%0d\t%s", data_names[index], qualifier_names[index], data_samples[index],
                data_unknown[index], data_unknown[index] ? data_first[index] : 0, bit_ranges(index));
    end
    $fdisplay(file, "# register accesses acknowledged: %0d of %0d", acknowledged, accesses);
    $fdisplay(file, "# links up: %0d at %0d ps", links_up, links_up ? links_time : 0);
    $fdisplay(file, "# words sent: %0d %0d", words_sent[0], words_sent[1]);
    $fdisplay(file, "# words received: %0d %0d", words_received[0], words_received[1]);
    $fdisplay(file, "# core_clk cycle: %0d ps", core_cycle);
    $fdisplay(file, "# end");
    $fclose(file);
    $display("four_state: %0d samples written to %s", samples, path);
    $finish;
  end

endmodule
