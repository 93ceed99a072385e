// Gray pointer synchronizer

module sync_gray #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta     <= gray_in;
    gray_out <= meta;
  end

endmodule
