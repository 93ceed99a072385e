// Register port and register file unit bench

`timescale 1ps / 1ps

module reg_port_tb;

  localparam int CFG_PERIOD_PS  = 10000;
  int core_period_ps = bench_clock_pkg::core_period_ps();

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;

  logic [3:0][2:0] lane_state = '0;
  logic [3:0]      lane_block_lock = '0;
  logic [3:0]      lane_polarity = '0;
  logic [3:0]      lane_partner = '0;
  logic [3:0]      lane_train_done = '0;
  logic [1:0]      port_link_up = '0;
  logic [1:0]      port_reversed = '0;
  logic [3:0]      rx_overflow = '0;
  logic [3:0]      tx_underrun = '0;
  logic [3:0]      seed_mismatch = '0;
  logic [3:0]      retrain_started = '0;
  logic [3:0][1:0] codewords_corrected = '0;
  logic [1:0]      block_dropped = '0;
  logic [1:0]      numbering_restart = '0;

  logic [3:0] lane_enable;
  logic       rate;
  logic       short_timers;
  logic [3:0] lane_retrain;
  logic [1:0] port_single_lane;
  logic [1:0] port_upper_lane;

  always #(core_period_ps / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD_PS / 2) cfg_clk = ~cfg_clk;

  // Resets as the top has them
  logic core_reset_n;
  logic cfg_reset_n;
  logic core_running;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(1'b0),
    .rst_out_n(core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .test_mode(1'b0),
    .rst_out_n(cfg_reset_n)
  );

  reset_sync u_core_running (
    .clk      (cfg_clk),
    .rst_in_n (core_rst_n),
    .test_mode(1'b0),
    .rst_out_n(core_running)
  );

  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [19:0] request_wdata;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;

  reg_port u_reg_port (
    .clk            (cfg_clk),
    .rst_n          (cfg_reset_n),
    .core_running   (core_running),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  reg_file u_reg_file (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (1'b0),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .lane_enable        (lane_enable),
    .rate               (rate),
    .short_timers       (short_timers),
    .lane_retrain       (lane_retrain),
    .port_single_lane   (port_single_lane),
    .port_upper_lane    (port_upper_lane),
    .lane_state         (lane_state),
    .lane_block_lock    (lane_block_lock),
    .lane_polarity      (lane_polarity),
    .lane_partner       (lane_partner),
    .lane_train_done    (lane_train_done),
    .port_link_up       (port_link_up),
    .port_reversed      (port_reversed),
    .rx_overflow        (rx_overflow),
    .tx_underrun        (tx_underrun),
    .seed_mismatch      (seed_mismatch),
    .retrain_started    (retrain_started),
    .codewords_corrected(codewords_corrected),
    .block_dropped      (block_dropped),
    .numbering_restart  (numbering_restart)
  );

  int errors = 0;
  int retrain_pulses [4] = '{0, 0, 0, 0};
  bit counting = 0;

  // Count retrain requests, which must last one core cycle each
  always @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (counting && lane_retrain[lane]) retrain_pulses[lane]++;
    end
  end

  // Pulse one event input for one core cycle
  task automatic pulse(ref logic [3:0] events, input int lane);
    @(negedge core_clk);
    events[lane] = 1'b1;
    @(negedge core_clk);
    events[lane] = 1'b0;
  endtask

  // One four-phase access; returns the number of cfg_clk cycles until the acknowledge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output int cycles,
                        input bit at_once = 1'b0);
    if (!at_once) @(negedge cfg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (!reg_ack && cycles < 100);
    rdata = reg_rdata;
    error = reg_error;
    reg_req = 1'b0;
    reg_addr = $urandom();
    reg_wdata = $urandom();
    while (reg_ack) @(negedge cfg_clk);
    if (cycles >= 100) begin
      $display("ERROR: no acknowledge for address %h", address);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input bit expect_error);
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    access(1'b0, address, 32'h0, rdata, error, cycles);
    if (rdata !== expected || error !== expect_error) begin
      $display("ERROR: read %h gave %h error %b, expected %h error %b", address, rdata, error,
               expected, expect_error);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] wdata,
                              input bit expect_error);
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    access(1'b1, address, wdata, rdata, error, cycles);
    if (error !== expect_error || rdata !== 32'h0) begin
      $display("ERROR: write %h gave error %b data %h, expected error %b", address, error, rdata,
               expect_error);
      errors++;
    end
  endtask

  // Raise an event in the very core cycle in which the clearing write is carried out
  logic [3:0] overflow_with_write;

  always @(negedge core_clk) begin
    if (u_reg_file.access && request_write && request_address == 10'h00C) begin
      rx_overflow = overflow_with_write;
    end else begin
      rx_overflow = 4'h0;
    end
  end

  initial begin
    logic [31:0] rdata;
    logic        error;
    int          cycles;

    overflow_with_write = 4'h0;
    repeat (20) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    counting = 1'b1;

    // Reset values
    $display("reg_port_tb: reset values");
    expect_read(12'h000, 32'h4242_4C4C, 1'b0);
    expect_read(12'h004, 32'h0000_0100, 1'b0);
    expect_read(12'h008, 32'h0000_0000, 1'b0);
    expect_read(12'h030, 32'h0000_0000, 1'b0);
    expect_read(12'h040, 32'h0000_0000, 1'b0);

    // Control fields, and retrain requests that read zero
    $display("reg_port_tb: control registers");
    expect_write(12'h004, 32'hFFF5_FE0A, 1'b0);
    expect_read(12'h004, 32'h0000_020A, 1'b0);
    expect_read(12'h007, 32'h0000_020A, 1'b0);
    if (lane_enable !== 4'hA || rate !== 1'b0 || short_timers !== 1'b1) begin
      $display("ERROR: lane control outputs %h %b %b", lane_enable, rate, short_timers);
      errors++;
    end
    if (retrain_pulses[0] != 1 || retrain_pulses[1] != 0 || retrain_pulses[2] != 1
        || retrain_pulses[3] != 0) begin
      $display("ERROR: retrain pulses %0d %0d %0d %0d", retrain_pulses[0], retrain_pulses[1],
               retrain_pulses[2], retrain_pulses[3]);
      errors++;
    end
    expect_write(12'h008, 32'hFFFF_FFFF, 1'b0);
    expect_read(12'h008, 32'h0000_0033, 1'b0);
    if (port_single_lane !== 2'b11 || port_upper_lane !== 2'b11) begin
      $display("ERROR: port control outputs %b %b", port_single_lane, port_upper_lane);
      errors++;
    end
    expect_write(12'h008, 32'h0000_0010, 1'b0);
    expect_read(12'h008, 32'h0000_0010, 1'b0);

    // Read-only and unmapped addresses
    $display("reg_port_tb: errors on read-only and unmapped addresses");
    expect_write(12'h000, 32'h1234_5678, 1'b1);
    expect_read(12'h000, 32'h4242_4C4C, 1'b0);
    expect_write(12'h014, 32'hFFFF_FFFF, 1'b1);
    expect_write(12'h054, 32'hFFFF_FFFF, 1'b1);
    expect_write(12'h0FC, 32'hFFFF_FFFF, 1'b1);
    expect_read(12'h00C, 32'h0, 1'b1);
    expect_read(12'h024, 32'h0, 1'b1);
    expect_read(12'h058, 32'h0, 1'b1);
    expect_read(12'h070, 32'h0, 1'b1);
    expect_read(12'hFFC, 32'h0, 1'b1);

    // Status
    $display("reg_port_tb: status");
    lane_state      = {3'b111, 3'b110, 3'b010, 3'b001};
    lane_block_lock = 4'b1010;
    lane_polarity   = 4'b0110;
    lane_partner    = 4'b1100;
    lane_train_done = 4'b1001;
    port_link_up    = 2'b10;
    port_reversed   = 2'b01;
    expect_read(12'h010, 32'h0000_0041, 1'b0);
    expect_read(12'h014, 32'h0000_001A, 1'b0);
    expect_read(12'h018, 32'h0000_0036, 1'b0);
    expect_read(12'h01C, 32'h0000_006F, 1'b0);
    expect_read(12'h020, 32'h0000_0012, 1'b0);

    // Sticky errors and write 1 to clear
    $display("reg_port_tb: error status");
    pulse(tx_underrun, 1);
    pulse(seed_mismatch, 3);
    @(negedge core_clk);
    numbering_restart = 2'b10;
    block_dropped = 2'b01;
    @(negedge core_clk);
    numbering_restart = 2'b00;
    block_dropped = 2'b00;
    expect_read(12'h030, 32'h0000_8920, 1'b0);
    expect_write(12'h030, 32'h0000_0800, 1'b0);
    expect_read(12'h030, 32'h0000_8120, 1'b0);

    // An event in the cycle of the clearing write wins
    overflow_with_write = 4'b0100;
    expect_write(12'h030, 32'h0000_FFFF, 1'b0);
    overflow_with_write = 4'b0000;
    expect_read(12'h030, 32'h0000_0004, 1'b0);
    expect_write(12'h030, 32'h0000_0004, 1'b0);
    expect_read(12'h030, 32'h0000_0000, 1'b0);

    // Counters
    $display("reg_port_tb: counters");
    for (int i = 0; i < 5; i++) begin
      @(negedge core_clk);
      codewords_corrected = {2'd0, 2'd2, 2'd0, 2'd1};
      retrain_started = 4'b1000;
      block_dropped = 2'b10;
    end
    @(negedge core_clk);
    codewords_corrected = '0;
    retrain_started = '0;
    block_dropped = '0;
    expect_read(12'h040, 32'd5, 1'b0);
    expect_read(12'h044, 32'd0, 1'b0);
    expect_read(12'h048, 32'd10, 1'b0);
    expect_read(12'h050, 32'd1, 1'b0);
    expect_read(12'h054, 32'd5, 1'b0);
    expect_read(12'h06C, 32'd5, 1'b0);
    expect_read(12'h060, 32'd0, 1'b0);

    // Core reset: every request answered within four cycles with an error, and no effect
    $display("reg_port_tb: core reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    access(1'b1, 12'h008, 32'h0000_0001, rdata, error, cycles);
    if (!error || rdata !== 32'h0 || cycles > 4) begin
      $display("ERROR: write in core reset gave error %b data %h after %0d cycles", error, rdata,
               cycles);
      errors++;
    end
    access(1'b0, 12'h000, 32'h0, rdata, error, cycles);
    if (!error || rdata !== 32'h0 || cycles > 4) begin
      $display("ERROR: read in core reset gave error %b data %h after %0d cycles", error, rdata,
               cycles);
      errors++;
    end
    repeat (16) @(negedge cfg_clk);

    // Access in the first cycle after the core reset ends
    core_rst_n = 1'b1;
    access(1'b0, 12'h008, 32'h0, rdata, error, cycles, 1'b1);
    if (error || rdata !== 32'h0) begin
      $display("ERROR: read as the core reset ends gave error %b data %h", error, rdata);
      errors++;
    end
    expect_read(12'h004, 32'h0000_0100, 1'b0);

    // Core reset while a request waits for the core
    $display("reg_port_tb: core reset during an access");
    fork
      begin
        access(1'b0, 12'h000, 32'h0, rdata, error, cycles);
      end
      begin
        @(posedge request);
        @(negedge core_clk);
        core_rst_n = 1'b0;
      end
    join
    if (rdata !== 32'h0 && rdata !== 32'h4242_4C4C) begin
      $display("ERROR: access cut by a core reset returned %h", rdata);
      errors++;
    end
    repeat (20) @(negedge cfg_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge cfg_clk);
    expect_read(12'h000, 32'h4242_4C4C, 1'b0);

    // Register port reset in mid-access: registers keep their values
    $display("reg_port_tb: register port reset");
    expect_write(12'h004, 32'h0000_0003, 1'b0);
    @(negedge cfg_clk);
    reg_write = 1'b0;
    reg_addr  = 12'h004;
    reg_req   = 1'b1;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (20) @(negedge cfg_clk);
    if (reg_ack !== 1'b0) begin
      $display("ERROR: acknowledge high in register port reset");
      errors++;
    end
    cfg_rst_n = 1'b1;
    expect_read(12'h004, 32'h0000_0003, 1'b0);
    expect_read(12'h000, 32'h4242_4C4C, 1'b0);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(CFG_PERIOD_PS * 20000);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
