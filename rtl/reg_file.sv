// Register file

module reg_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Request from the register port, by word address, held while request is high
  input  logic             request,
  input  logic             request_write,
  input  logic [9:0]       request_address,
  input  logic [19:0]      request_wdata,
  output logic             acknowledge,
  output logic             response_error,
  output logic [31:0]      response_rdata,

  // Control
  output logic [3:0]       lane_enable,
  output logic             rate,
  output logic             short_timers,
  output logic [3:0]       lane_retrain,
  output logic [1:0]       port_single_lane,
  output logic [1:0]       port_upper_lane,

  // Status
  input  logic [3:0][2:0]  lane_state,
  input  logic [3:0]       lane_block_lock,
  input  logic [3:0]       lane_polarity,
  input  logic [3:0]       lane_partner,
  input  logic [3:0]       lane_train_done,
  input  logic [1:0]       port_link_up,
  input  logic [1:0]       port_reversed,

  // Events, one cycle each
  input  logic [3:0]       rx_overflow,
  input  logic [3:0]       tx_underrun,
  input  logic [3:0]       seed_mismatch,
  input  logic [3:0]       retrain_started,
  input  logic [3:0][1:0]  codewords_corrected,
  input  logic [1:0]       block_dropped,
  input  logic [1:0]       numbering_restart
);

  localparam logic [31:0] BLOCK_ID = 32'h4242_4C4C;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID            = 10'h000;
  localparam logic [9:0] ADDRESS_LANE_CONTROL  = 10'h001;
  localparam logic [9:0] ADDRESS_PORT_CONTROL  = 10'h002;
  localparam logic [9:0] ADDRESS_LANE_STATUS   = 10'h004;
  localparam logic [9:0] ADDRESS_PORT_STATUS   = 10'h008;
  localparam logic [9:0] ADDRESS_ERROR_STATUS  = 10'h00C;
  localparam logic [9:0] ADDRESS_CORRECTED     = 10'h010;
  localparam logic [9:0] ADDRESS_UNCORRECTABLE = 10'h014;
  localparam logic [9:0] ADDRESS_RETRAINS      = 10'h018;

  // Synchronize the request level
  logic request_seen;

  sync_level u_request_sync (
    .clk      (clk),
    .level_in (request),
    .level_out(request_seen)
  );

  logic       access;
  logic [9:0] word_address;

  assign access       = request_seen && !acknowledge;
  assign word_address = request_address;

  // Decode the access
  logic write_lane_control;
  logic write_port_control;
  logic write_error_status;
  logic read_only_hit;
  logic mapped;

  assign write_lane_control = access && request_write && word_address == ADDRESS_LANE_CONTROL;
  assign write_port_control = access && request_write && word_address == ADDRESS_PORT_CONTROL;
  assign write_error_status = access && request_write && word_address == ADDRESS_ERROR_STATUS;

  always_comb begin
    read_only_hit = 1'b0;
    if (word_address == ADDRESS_ID || word_address == ADDRESS_PORT_STATUS) begin
      read_only_hit = 1'b1;
    end
    if (word_address[9:2] == ADDRESS_LANE_STATUS[9:2]) begin
      read_only_hit = 1'b1;
    end
    if (word_address[9:2] == ADDRESS_CORRECTED[9:2] || word_address[9:2] == ADDRESS_RETRAINS[9:2]) begin
      read_only_hit = 1'b1;
    end
    if (word_address[9:1] == ADDRESS_UNCORRECTABLE[9:1]) begin
      read_only_hit = 1'b1;
    end
  end

  assign mapped = read_only_hit
                  || word_address == ADDRESS_LANE_CONTROL
                  || word_address == ADDRESS_PORT_CONTROL
                  || word_address == ADDRESS_ERROR_STATUS;

  // Control registers, each on its own gated clock
  logic lane_control_clk;
  logic port_control_clk;

  clock_gate u_lane_control_gate (
    .clk        (clk),
    .enable     (write_lane_control || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (lane_control_clk)
  );

  clock_gate u_port_control_gate (
    .clk        (clk),
    .enable     (write_port_control || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (port_control_clk)
  );

  always_ff @(posedge lane_control_clk) begin
    if (!rst_n) begin
      lane_enable  <= 4'h0;
      rate         <= 1'b1;
      short_timers <= 1'b0;
    end else begin
      lane_enable  <= request_wdata[3:0];
      rate         <= request_wdata[8];
      short_timers <= request_wdata[9];
    end
  end

  always_ff @(posedge port_control_clk) begin
    if (!rst_n) begin
      port_single_lane <= 2'b00;
      port_upper_lane  <= 2'b00;
    end else begin
      port_single_lane <= request_wdata[1:0];
      port_upper_lane  <= request_wdata[5:4];
    end
  end

  // Retrain requests last one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_retrain <= 4'h0;
    end else begin
      lane_retrain <= write_lane_control ? request_wdata[19:16] : 4'h0;
    end
  end

  // Sticky errors, where an event beats a clearing write in the same cycle
  logic [15:0] error_status;
  logic [15:0] error_events;
  logic [15:0] error_clear;

  assign error_events = {seed_mismatch, numbering_restart, block_dropped, tx_underrun, rx_overflow};
  assign error_clear  = write_error_status ? request_wdata[15:0] : 16'h0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status <= 16'h0000;
    end else begin
      error_status <= (error_status & ~error_clear) | error_events;
    end
  end

  // Counters wrap at 32 bits
  logic [31:0] corrected [4];
  logic [31:0] uncorrectable [2];
  logic [31:0] retrains [4];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        corrected[lane] <= 32'd0;
        retrains[lane]  <= 32'd0;
      end else begin
        corrected[lane] <= corrected[lane] + 32'(codewords_corrected[lane]);
        retrains[lane]  <= retrains[lane] + 32'(retrain_started[lane]);
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (!rst_n) begin
        uncorrectable[port] <= 32'd0;
      end else begin
        uncorrectable[port] <= uncorrectable[port] + 32'(block_dropped[port]);
      end
    end
  end

  // Read multiplexer
  logic [31:0] read_value;
  logic [1:0]  lane;

  assign lane = word_address[1:0];

  always_comb begin
    read_value = 32'd0;
    case (word_address)
      ADDRESS_ID: begin
        read_value = BLOCK_ID;
      end
      ADDRESS_LANE_CONTROL: begin
        read_value = {22'd0, short_timers, rate, 4'h0, lane_enable};
      end
      ADDRESS_PORT_CONTROL: begin
        read_value = {26'd0, port_upper_lane, 2'b00, port_single_lane};
      end
      ADDRESS_PORT_STATUS: begin
        read_value = {26'd0, port_reversed, 2'b00, port_link_up};
      end
      ADDRESS_ERROR_STATUS: begin
        read_value = {16'd0, error_status};
      end
      default: begin
        if (word_address[9:2] == ADDRESS_LANE_STATUS[9:2]) begin
          read_value = {25'd0, lane_train_done[lane], lane_partner[lane], lane_polarity[lane],
                        lane_block_lock[lane], lane_state[lane]};
        end
        if (word_address[9:2] == ADDRESS_CORRECTED[9:2]) begin
          read_value = corrected[lane];
        end
        if (word_address[9:1] == ADDRESS_UNCORRECTABLE[9:1]) begin
          read_value = uncorrectable[lane[0]];
        end
        if (word_address[9:2] == ADDRESS_RETRAINS[9:2]) begin
          read_value = retrains[lane];
        end
      end
    endcase
  end

  // Answer once per request and hold the response until the request drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_error <= 1'b0;
      response_rdata <= 32'd0;
    end else if (access) begin
      response_error <= !mapped || (request_write && read_only_hit);
      response_rdata <= (mapped && !request_write) ? read_value : 32'd0;
    end
  end

endmodule
