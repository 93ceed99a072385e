// Gray pointer synchronizer behind a slow Gray bus

`timescale 1ps / 1ps

module sync_gray #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out
);

  // Launch to first flop delay of the Gray bus, the longest allowed unless the bench sets it
  int bus_delay_ps = 700;

  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] codes [$];
  longint           arrival_times [$];

  // Queue every code change with its arrival time, so that no change is lost in flight
  always @(gray_in) begin
    codes.push_back(gray_in);
    arrival_times.push_back(longint'($time) + bus_delay_ps);
  end

  initial begin
    #1;
    arrived = gray_in;
    forever begin
      wait (arrival_times.size() > 0);
      if (arrival_times[0] > longint'($time)) begin
        #(arrival_times[0] - longint'($time));
      end
      arrived = codes.pop_front();
      void'(arrival_times.pop_front());
    end
  end

  // Two flops, as in the design
  always_ff @(posedge clk) begin
    meta     <= arrived;
    gray_out <= meta;
  end

endmodule
