// Level synchronizer

module sync_level #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] level_in,
  output logic [WIDTH-1:0] level_out
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta      <= level_in;
    level_out <= meta;
  end

endmodule
