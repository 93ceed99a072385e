// Register port, configuration clock side

module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_running,

  // Register port pins
  input  logic        reg_req,
  input  logic        reg_write,
  // Address bits 1:0 and data bits 31:20 select no register field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // Request to the core clock side, held stable while request is high
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [19:0] request_wdata,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_HOLD,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t state;

  // Register the pins, and freeze the access fields while a request is under way
  logic request_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PORT_IDLE) begin
      request_write   <= reg_write;
      request_address <= reg_addr[11:2];
      request_wdata   <= reg_wdata[19:0];
    end
  end

  // Synchronize the acknowledge level
  logic acknowledge_seen;

  sync_level u_acknowledge_sync (
    .clk      (clk),
    .level_in (acknowledge),
    .level_out(acknowledge_seen)
  );

  // Four-phase handshake. While the core domain is in reset, a request is answered with
  // an error. It is held one cycle first, so that a request raised just as the reset
  // ends, before the release is through its synchronizer, is still carried out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= PORT_IDLE;
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (request_pin && !core_running) begin
            state <= PORT_HOLD;
          end else if (request_pin && !acknowledge_seen) begin
            state   <= PORT_WAIT;
            request <= 1'b1;
          end
        end
        PORT_HOLD: begin
          if (core_running) begin
            state <= PORT_IDLE;
          end else begin
            state     <= PORT_DONE;
            reg_ack   <= 1'b1;
            reg_error <= 1'b1;
            reg_rdata <= 32'd0;
          end
        end
        PORT_WAIT: begin
          if (!core_running) begin
            state     <= PORT_DONE;
            request   <= 1'b0;
            reg_ack   <= 1'b1;
            reg_error <= 1'b1;
            reg_rdata <= 32'd0;
          end else if (acknowledge_seen) begin
            state     <= PORT_DONE;
            reg_ack   <= 1'b1;
            reg_error <= response_error;
            reg_rdata <= response_rdata;
          end
        end
        default: begin
          if (!request_pin) begin
            state   <= PORT_IDLE;
            request <= 1'b0;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
