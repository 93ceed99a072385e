// Top-level loopback unit bench

`timescale 1ps / 1ps

module brubru_ll_tb;
  import brubru_pkg::*;

  localparam int CFG_PERIOD_PS  = 10000;
  localparam int TRAFFIC_CYCLES = 20000;

  int core_period_ps = bench_clock_pkg::core_period_ps();

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic [3:0]  lane_clk = '0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [3:0]  lane_rst_n = '0;
  logic [31:0] phy_tx_data [4];
  logic [3:0]  phy_tx_idle;
  logic [3:0]  phy_rate;
  logic [31:0] phy_rx_data [4];
  logic [3:0]  phy_rx_signal;
  logic [63:0] port_rx_data [2];
  logic [1:0]  port_rx_valid;
  logic [1:0]  port_rx_ready = '0;
  logic [63:0] port_tx_data [2];
  logic [1:0]  port_tx_valid = '0;
  logic [1:0]  port_tx_ready;
  logic [1:0]  port_link_up;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Gen 3 by default, Gen 2 with +gen2
  bit gen2 = $test$plusargs("gen2");
  int lane_period_ps = gen2 ? 3200 : 1600;

  always #(core_period_ps / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD_PS / 2) cfg_clk = ~cfg_clk;

  // Each lane's clock at its own phase, held low while clock_held is set
  logic [3:0] clock_held = '0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_clock
    initial begin
      #(lane * 377);
      forever begin
        #(lane_period_ps / 2);
        if (!clock_held[lane] || lane_clk[lane]) lane_clk[lane] = ~lane_clk[lane];
      end
    end

    // Loop the transmitter back to the receiver through one register, with signal detect
    // taken from the transmitter's own electrical idle
    always @(posedge lane_clk[lane]) begin
      phy_rx_data[lane] <= phy_tx_data[lane];
      phy_rx_signal[lane] <= !phy_tx_idle[lane];
    end
  end

  brubru_ll dut (
    .rx_clk0       (lane_clk[0]),
    .tx_clk0       (lane_clk[0]),
    .rx_rst_n0     (lane_rst_n[0]),
    .tx_rst_n0     (lane_rst_n[0]),
    .phy_rx_data0  (phy_rx_data[0]),
    .phy_rx_valid0 (1'b1),
    .phy_rx_signal0(phy_rx_signal[0]),
    .phy_tx_data0  (phy_tx_data[0]),
    .phy_tx_idle0  (phy_tx_idle[0]),
    .phy_rate0     (phy_rate[0]),
    .rx_clk1       (lane_clk[1]),
    .tx_clk1       (lane_clk[1]),
    .rx_rst_n1     (lane_rst_n[1]),
    .tx_rst_n1     (lane_rst_n[1]),
    .phy_rx_data1  (phy_rx_data[1]),
    .phy_rx_valid1 (1'b1),
    .phy_rx_signal1(phy_rx_signal[1]),
    .phy_tx_data1  (phy_tx_data[1]),
    .phy_tx_idle1  (phy_tx_idle[1]),
    .phy_rate1     (phy_rate[1]),
    .rx_clk2       (lane_clk[2]),
    .tx_clk2       (lane_clk[2]),
    .rx_rst_n2     (lane_rst_n[2]),
    .tx_rst_n2     (lane_rst_n[2]),
    .phy_rx_data2  (phy_rx_data[2]),
    .phy_rx_valid2 (1'b1),
    .phy_rx_signal2(phy_rx_signal[2]),
    .phy_tx_data2  (phy_tx_data[2]),
    .phy_tx_idle2  (phy_tx_idle[2]),
    .phy_rate2     (phy_rate[2]),
    .rx_clk3       (lane_clk[3]),
    .tx_clk3       (lane_clk[3]),
    .rx_rst_n3     (lane_rst_n[3]),
    .tx_rst_n3     (lane_rst_n[3]),
    .phy_rx_data3  (phy_rx_data[3]),
    .phy_rx_valid3 (1'b1),
    .phy_rx_signal3(phy_rx_signal[3]),
    .phy_tx_data3  (phy_tx_data[3]),
    .phy_tx_idle3  (phy_tx_idle[3]),
    .phy_rate3     (phy_rate[3]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .port0_rx_data (port_rx_data[0]),
    .port0_rx_valid(port_rx_valid[0]),
    .port0_rx_ready(port_rx_ready[0]),
    .port0_tx_data (port_tx_data[0]),
    .port0_tx_valid(port_tx_valid[0]),
    .port0_tx_ready(port_tx_ready[0]),
    .port0_link_up (port_link_up[0]),
    .port1_rx_data (port_rx_data[1]),
    .port1_rx_valid(port_rx_valid[1]),
    .port1_rx_ready(port_rx_ready[1]),
    .port1_tx_data (port_tx_data[1]),
    .port1_tx_valid(port_tx_valid[1]),
    .port1_tx_ready(port_tx_ready[1]),
    .port1_link_up (port_link_up[1]),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  // Register access
  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    while (!reg_ack) @(negedge cfg_clk);
    rdata = reg_rdata;
    if (reg_error) begin
      $display("ERROR: register access to %h failed", address);
      errors++;
    end
    reg_req = 1'b0;
    while (reg_ack) @(negedge cfg_clk);
  endtask

  // Numbered words on each port, sent at random and checked in order at the far end. While a
  // port is lossy, words may be missing, never repeated or out of order.
  logic [31:0] sent [2];
  logic [31:0] expected [2];
  int          received [2];
  int          lost [2];
  bit          lossy [2];
  bit          stalled [2];
  bit          traffic = 0;
  bit          taken [2];

  // With +marker_word every 97th word of port 0 equals the elastic buffer marker's data
  bit marker_word = $test$plusargs("marker_word");

  function automatic logic [63:0] tx_word(input int port, input logic [31:0] number);
    if (marker_word && port == 0 && number % 97 == 50) return MARKER_DATA;
    return {number, ~number ^ 32'(port)};
  endfunction

  always @(posedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      taken[port] <= port_tx_valid[port] && port_tx_ready[port];
      if (port_tx_valid[port] && port_tx_ready[port]) begin
        sent[port] <= sent[port] + 32'd1;
      end
      if (port_rx_valid[port] && port_rx_ready[port]) begin
        if (lossy[port] && port_rx_data[port][63:32] > expected[port] &&
            port_rx_data[port][31:0] === (~port_rx_data[port][63:32] ^ 32'(port))) begin
          lost[port] <= lost[port] + int'(port_rx_data[port][63:32] - expected[port]);
        end else if (port_rx_data[port] !== tx_word(port, expected[port])) begin
          $display("ERROR: port %0d received %h, expected word %0d", port, port_rx_data[port],
                   expected[port]);
          errors++;
        end
        if (port_rx_data[port] === tx_word(port, expected[port])) begin
          expected[port] <= expected[port] + 32'd1;
        end else begin
          expected[port] <= port_rx_data[port][63:32] + 32'd1;
        end
        received[port] <= received[port] + 1;
      end
    end
  end

  always @(negedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      port_tx_data[port] = tx_word(port, sent[port]);
      if (!port_tx_valid[port] || taken[port] || !port_link_up[port]) begin
        port_tx_valid[port] = traffic && port_link_up[port] && $urandom_range(0, 3) != 0;
      end
      port_rx_ready[port] = $urandom_range(0, 7) != 0 && !stalled[port];
    end
  end

  // Hold port 0's receive bus for more than two SKIP intervals, so that the stall spans a whole
  // interval wherever it starts. Whole blocks are lost, port 0 restarts after a SKIP ordered set
  // with its loss flagged and counted, and port 1 runs on untouched.
  task automatic stall_receive();
    longint      interval_ps;
    int          stall_cycles;
    logic [31:0] sent_before;
    logic [31:0] value;
    interval_ps = longint'(lane_period_ps) * (BLOCK_ENTRIES * SKIP_INTERVAL + (gen2 ? 3 : 6)) * 66 / 32;
    stall_cycles = int'(interval_ps * 22 / 10 / core_period_ps);
    repeat (4000) @(negedge core_clk);
    $display("brubru_ll_tb: port 0 receive bus stalled for %0d core cycles, SKIP interval %0d ps",
             stall_cycles, interval_ps);
    lossy[0] = 1'b1;
    stalled[0] = 1'b1;
    sent_before = sent[0];
    repeat (stall_cycles) @(negedge core_clk);
    stalled[0] = 1'b0;
    value = sent[0] - sent_before;
    repeat (int'(2 * interval_ps / core_period_ps)) @(negedge core_clk);
    lossy[0] = 1'b0;
    $display("brubru_ll_tb: port 0 sent %0d words during the stall and lost %0d", value, lost[0]);

    // At least the words of the whole SKIP interval inside the stall are lost
    if (lost[0] * 22 < int'(value) * 10) begin
      $display("ERROR: a stall over a whole SKIP interval lost only %0d words", lost[0]);
      errors++;
    end
    register_access(1'b0, 12'h030, 32'h0, value);
    $display("brubru_ll_tb: error status %h after the stall", value);
    if (value[1:0] == 2'b00 || value[8] !== 1'b1 || value[10] !== 1'b1 ||
        (value & 32'hFFFF_FAFC) !== 32'h0) begin
      $display("ERROR: error status %h, expected overflow, uncorrectable and restart on port 0 alone", value);
      errors++;
    end
    register_access(1'b0, 12'h050, 32'h0, value);
    $display("brubru_ll_tb: UNCORRECTABLE0 %0d", value);
    if (value == 32'h0) begin
      $display("ERROR: UNCORRECTABLE0 did not count the restart");
      errors++;
    end
    register_access(1'b0, 12'h054, 32'h0, value);
    if (value !== 32'h0) begin
      $display("ERROR: UNCORRECTABLE1 reads %0d", value);
      errors++;
    end
    register_access(1'b1, 12'h030, 32'hFFFF_FFFF, value);
  endtask


  // Flip tag bit 0 of each data entry of port 0 that descrambles to the marker's data, as a
  // line error would. Tags are not scrambled, so the descrambler's input is the line's tag.
  int marker_flips = 0;

  always @(negedge lane_clk[0]) begin
    release dut.u_lane0.u_descrambler.align_tag;
    if (marker_word && dut.u_lane0.u_descrambler.align_valid &&
        dut.u_lane0.u_descrambler.align_tag == TAG_DATA &&
        (dut.u_lane0.u_descrambler.align_data ^ dut.u_lane0.u_descrambler.keystream) == MARKER_DATA) begin
      force dut.u_lane0.u_descrambler.align_tag = TAG_MARKER;
      marker_flips++;
    end
  end

  always @(negedge lane_clk[1]) begin
    release dut.u_lane1.u_descrambler.align_tag;
    if (marker_word && dut.u_lane1.u_descrambler.align_valid &&
        dut.u_lane1.u_descrambler.align_tag == TAG_DATA &&
        (dut.u_lane1.u_descrambler.align_data ^ dut.u_lane1.u_descrambler.keystream) == MARKER_DATA) begin
      force dut.u_lane1.u_descrambler.align_tag = TAG_MARKER;
      marker_flips++;
    end
  end

  // Each flipped tag costs one corrected codeword and no dropped block
  task automatic check_marker_words();
    logic [31:0] corrected [2];
    logic [31:0] value;
    register_access(1'b0, 12'h040, 32'h0, corrected[0]);
    register_access(1'b0, 12'h044, 32'h0, corrected[1]);
    register_access(1'b0, 12'h050, 32'h0, value);
    $display("brubru_ll_tb: %0d marker-like entries arrived with tag 2'b00, CORRECTED0 %0d, CORRECTED1 %0d, UNCORRECTABLE0 %0d",
             marker_flips, corrected[0], corrected[1], value);
    if (marker_flips == 0) begin
      $display("ERROR: no word of the marker's data reached a lane as a whole entry");
      errors++;
    end
    if (corrected[0] + corrected[1] != 32'(marker_flips) || value !== 32'h0) begin
      $display("ERROR: %0d flipped tags should be %0d corrected codewords and no dropped block",
               marker_flips, marker_flips);
      errors++;
    end
  endtask


  // With +skip_replaced or +skip_end_replaced, lane 0 receives the fourth SKIP ordered set after
  // traffic begins with its first SKIP block or its SKIP_END block replaced by a random control
  // block (both entries at Gen 3)
  bit skip_replaced = $test$plusargs("skip_replaced");
  bit skip_end_replaced = $test$plusargs("skip_end_replaced");
  int sets_seen = 0;
  int replaced_entries = 0;
  bit in_set = 0;
  bit replace_twin = 0;

  function automatic int code_bytes(input logic [63:0] data, input logic [7:0] code,
                                    input logic [7:0] bytes);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) count += int'(bytes[i] && data[8*i +: 8] == code);
    return count;
  endfunction

  always @(negedge lane_clk[0]) begin
    logic [63:0] data;
    bit          replace;
    release dut.u_lane0.u_descrambler.align_data;
    data = dut.u_lane0.u_descrambler.align_data;
    replace = 1'b0;
    if ((skip_replaced || skip_end_replaced) && traffic && dut.u_lane0.u_descrambler.align_valid) begin
      if (dut.u_lane0.u_descrambler.align_second) begin
        replace = replace_twin;
        replace_twin = 1'b0;
      end else if (code_bytes(data, OS_SKIP, 8'hFF) >= 6) begin
        if (!in_set) sets_seen++;
        replace = skip_replaced && !in_set && sets_seen == 4;
        in_set = 1'b1;
      end else if (code_bytes(data, OS_SKIP_END, 8'hE3) >= 4) begin
        replace = skip_end_replaced && in_set && sets_seen == 4;
        in_set = 1'b0;
      end
      if (replace) begin
        force dut.u_lane0.u_descrambler.align_data = {$urandom(), $urandom()};
        replaced_entries++;
        if (!dut.u_lane0.u_descrambler.align_second) replace_twin = !gen2;
      end
    end
  end

  // Words may be lost, never altered, and the dropped blocks are counted
  task automatic check_replaced_set();
    logic [31:0] value;
    register_access(1'b0, 12'h050, 32'h0, value);
    $display("brubru_ll_tb: %0d entries of a SKIP ordered set replaced on lane 0, port 0 lost %0d words, UNCORRECTABLE0 %0d",
             replaced_entries, lost[0], value);
    if (replaced_entries != (gen2 ? 1 : 2)) begin
      $display("ERROR: %0d entries replaced, expected one block", replaced_entries);
      errors++;
    end
    if (value == 32'h0) begin
      $display("ERROR: UNCORRECTABLE0 did not count the dropped blocks");
      errors++;
    end
    register_access(1'b1, 12'h030, 32'hFFFF_FFFF, value);
  endtask

  // Transmit underruns reported by each lane, while its port's link is up and while it is down
  int underruns_link_up [4];
  int underruns_link_down [4];
  logic [3:0] lane_link_up;

  assign lane_link_up = {{2{dut.g_port[1].link_up}}, {2{dut.g_port[0].link_up}}};

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (dut.sts_tx_underrun[lane] === 1'b1) begin
        if (lane_link_up[lane]) underruns_link_up[lane]++;
        else underruns_link_down[lane]++;
      end
    end
  end

  // Count the falls of each port's link
  int link_falls [2];
  logic [1:0] link_last = '0;

  always @(posedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      if (link_last[port] && !port_link_up[port]) link_falls[port]++;
    end
    link_last <= port_link_up;
  end

  // Wait for a port's link to fall and come up again
  task automatic relink(input int port, input string cause);
    int cycles;
    cycles = 0;
    while (port_link_up[port] && cycles < 10000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (port_link_up[port]) begin
      $display("ERROR: port %0d link stayed up after %s", port, cause);
      errors++;
    end
    cycles = 0;
    while (!port_link_up[port] && cycles < 100000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (!port_link_up[port]) begin
      $display("ERROR: port %0d link not up again %0d core cycles after %s", port, cycles, cause);
      errors++;
    end else begin
      $display("brubru_ll_tb: port %0d link up again %0d core cycles after %s", port, cycles, cause);
    end
  endtask

  // Stop lane 1's clocks with the link up. The striping fills both lanes of port 0 in pairs, so
  // without lane 1's credits lane 0's FIFO runs dry, and its underrun bit must be set. The stop
  // and the four receive clock cycles between activity changes stay under the 64 core cycles
  // after which lane 1 would take its receive clock as stopped and retrain. Then each lane reset
  // and retrain of port 0 must leave the underrun bits clear.
  localparam int CLOCK_STOP_CYCLES = 36;
  localparam int RELINKS = 4;

  task automatic underrun_case();
    logic [31:0] value;
    logic [31:0] lane_control;
    int          falls_before;
    int          up_before [2];
    logic [1:0]  expected;
    lane_control = gen2 ? 32'h0000_020F : 32'h0000_030F;
    repeat (2000) @(negedge core_clk);
    register_access(1'b0, 12'h030, 32'h0, value);
    if (value !== 32'h0) begin
      $display("ERROR: error status %h before the clock stop", value);
      errors++;
    end

    // Starve lane 0 with the link up
    $display("brubru_ll_tb: lane 1 clocks stopped for %0d core cycles", CLOCK_STOP_CYCLES);
    lossy[0] = 1'b1;
    falls_before = link_falls[0];
    up_before = '{underruns_link_up[0], underruns_link_up[1]};
    clock_held[1] = 1'b1;
    repeat (CLOCK_STOP_CYCLES) @(negedge core_clk);
    clock_held[1] = 1'b0;
    repeat (200) @(negedge core_clk);
    for (int lane = 0; lane < 2; lane++) expected[lane] = underruns_link_up[lane] != up_before[lane];
    $display("brubru_ll_tb: lane 0 reported %0d underruns with the link up, lane 1 %0d, port 0 link fell %0d times",
             underruns_link_up[0] - up_before[0], underruns_link_up[1] - up_before[1],
             link_falls[0] - falls_before);
    if (link_falls[0] != falls_before || !port_link_up[0]) begin
      $display("ERROR: port 0 link went down during the clock stop, so no underrun can be shown with the link up");
      errors++;
    end
    if (!expected[0]) begin
      $display("ERROR: lane 0 reported no underrun while lane 1 was stopped");
      errors++;
    end
    register_access(1'b0, 12'h030, 32'h0, value);
    $display("brubru_ll_tb: error status %h after the clock stop", value);
    if (value[4] !== 1'b1 || value[5:4] !== expected || value[7:6] !== 2'b00) begin
      $display("ERROR: transmit underrun bits %b, expected %b", value[7:4], {2'b00, expected[1], 1'b1});
      errors++;
    end

    // Clear the register
    register_access(1'b1, 12'h030, 32'hFFFF_FFFF, value);
    register_access(1'b0, 12'h030, 32'h0, value);
    if (value[7:4] !== 4'h0) begin
      $display("ERROR: error status %h after a write of ones", value);
      errors++;
    end

    // Take port 0 down by a lane reset or a retrain of either lane, and bring it up again
    for (int relink_index = 0; relink_index < RELINKS; relink_index++) begin
      int    lane;
      int    down_before [2];
      string cause;
      lane = relink_index % 2;
      down_before = '{underruns_link_down[0], underruns_link_down[1]};
      if (relink_index < RELINKS / 2) begin
        cause = $sformatf("a reset of lane %0d", lane);
        lane_rst_n[lane] = 1'b0;
        repeat (64) @(negedge lane_clk[lane]);
        lane_rst_n[lane] = 1'b1;
      end else begin
        cause = $sformatf("a retrain of lane %0d", lane);
        register_access(1'b1, 12'h004, lane_control | (32'h1 << (16 + lane)), value);
      end
      relink(0, cause);
      repeat (500) @(negedge core_clk);
      register_access(1'b0, 12'h030, 32'h0, value);
      $display("brubru_ll_tb: error status %h after %s, underruns with the link down: lane 0 %0d, lane 1 %0d",
               value, cause, underruns_link_down[0] - down_before[0],
               underruns_link_down[1] - down_before[1]);
      if (value[7:4] !== 4'h0) begin
        $display("ERROR: transmit underrun bits %b set by %s", value[7:4], cause);
        errors++;
      end
      register_access(1'b1, 12'h030, 32'hFFFF_FFFF, value);
    end

    // Let the words lost at each link fall be counted before the port is lossless again
    repeat (2000) @(negedge core_clk);
    lossy[0] = 1'b0;
    register_access(1'b1, 12'h030, 32'hFFFF_FFFF, value);
  endtask

  // Stop lane 1's clocks and reset lane 1 a set number of core cycles later. The steps move the
  // link's fall across the time at which lane 0's FIFO runs dry, so some steps leave it dry only
  // in its last data-state cycles after the fall. An underrun bit must be set exactly when its
  // lane reported an underrun with the link up.
  localparam int LEAD_STEPS = 16;
  localparam int LEAD_STEP_CYCLES = 2;

  task automatic underrun_link_down_case();
    logic [31:0] value;
    int          up_before [2];
    int          down_before [2];
    int          up_count [2];
    int          down_count [2];
    logic [1:0]  expected;
    int          gated_steps;
    gated_steps = 0;
    repeat (2000) @(negedge core_clk);
    lossy[0] = 1'b1;
    for (int step = 0; step < LEAD_STEPS; step++) begin
      int lead;
      lead = step * LEAD_STEP_CYCLES;
      register_access(1'b1, 12'h030, 32'hFFFF_FFFF, value);
      repeat (200) @(negedge core_clk);
      up_before = '{underruns_link_up[0], underruns_link_up[1]};
      down_before = '{underruns_link_down[0], underruns_link_down[1]};

      // Starve lane 0, then take the link down through a reset of lane 1
      clock_held[1] = 1'b1;
      repeat (lead) @(negedge core_clk);
      lane_rst_n[1] = 1'b0;
      repeat (10) @(negedge core_clk);
      clock_held[1] = 1'b0;
      repeat (64) @(negedge lane_clk[1]);
      lane_rst_n[1] = 1'b1;
      relink(0, $sformatf("lane 1 stopped for %0d core cycles and reset", lead));
      repeat (500) @(negedge core_clk);

      // Compare the underrun bits with the underruns reported with the link up
      for (int lane = 0; lane < 2; lane++) begin
        up_count[lane] = underruns_link_up[lane] - up_before[lane];
        down_count[lane] = underruns_link_down[lane] - down_before[lane];
        expected[lane] = up_count[lane] != 0;
      end
      if (up_count[0] == 0 && down_count[0] != 0) gated_steps++;
      register_access(1'b0, 12'h030, 32'h0, value);
      $display("brubru_ll_tb: lead %0d core cycles: lane 0 underruns %0d with the link up and %0d down, lane 1 %0d and %0d, error status %h",
               lead, up_count[0], down_count[0], up_count[1], down_count[1], value);
      if (value[5:4] !== expected || value[7:6] !== 2'b00) begin
        $display("ERROR: transmit underrun bits %b, expected %b from the underruns with the link up",
                 value[7:4], {2'b00, expected});
        errors++;
      end
    end
    $display("brubru_ll_tb: %0d of %0d steps had lane 0 run dry only after the link fell", gated_steps,
             LEAD_STEPS);
    if (gated_steps == 0) begin
      $display("ERROR: no step made lane 0 run dry after the link fell, so the gating went unchecked");
      errors++;
    end

    // Let the words lost at each link fall be counted before the port is lossless again
    repeat (2000) @(negedge core_clk);
    lossy[0] = 1'b0;
    register_access(1'b1, 12'h030, 32'hFFFF_FFFF, value);
  endtask

  initial begin
    logic [31:0] value;

    sent = '{0, 0};
    expected = '{0, 0};
    received = '{0, 0};
    lost = '{0, 0};
    lossy = '{0, 0};
    stalled = '{0, 0};
    repeat (20) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    lane_rst_n = 4'hF;
    repeat (4) @(negedge cfg_clk);

    // Enable every lane with short training timers
    $display("brubru_ll_tb: training four lanes on their own transmitters at Gen %0d",
             gen2 ? 2 : 3);
    register_access(1'b0, 12'h000, 32'h0, value);
    if (value !== 32'h4242_4C4C) begin
      $display("ERROR: ID reads %h", value);
      errors++;
    end
    register_access(1'b1, 12'h004, gen2 ? 32'h0000_020F : 32'h0000_030F, value);
    fork
      wait (port_link_up == 2'b11);
      begin
        #(core_period_ps * 200000);
        $display("ERROR: links not up, lane states %h", {dut.sts_state[3], dut.sts_state[2],
                                                        dut.sts_state[1], dut.sts_state[0]});
        errors++;
      end
    join_any
    disable fork;
    register_access(1'b0, 12'h020, 32'h0, value);
    $display("brubru_ll_tb: port status %h", value);

    // Traffic on both ports
    $display("brubru_ll_tb: traffic for %0d core cycles", TRAFFIC_CYCLES);
    traffic = 1'b1;
    lossy[0] = skip_replaced || skip_end_replaced;
    if ($test$plusargs("rx_stall")) stall_receive();
    if ($test$plusargs("underrun")) underrun_case();
    if ($test$plusargs("link_down_underrun")) underrun_link_down_case();
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);
    traffic = 1'b0;
    repeat (4000) @(negedge core_clk);
    for (int port = 0; port < 2; port++) begin
      $display("brubru_ll_tb: port %0d sent %0d words, received %0d, lost %0d", port, sent[port],
               received[port], lost[port]);
      if (received[port] + lost[port] != int'(sent[port]) || sent[port] < 32'd1000) begin
        $display("ERROR: port %0d lost words", port);
        errors++;
      end
    end
    if (marker_word) check_marker_words();
    if (skip_replaced || skip_end_replaced) check_replaced_set();
    register_access(1'b0, 12'h030, 32'h0, value);
    $display("brubru_ll_tb: error status %h", value);
    if (value !== 32'h0) begin
      $display("ERROR: error status %h", value);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(core_period_ps * 400000);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
