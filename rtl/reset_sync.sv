// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_n;
  logic sync_n;

  // Synchronize both edges, because every functional flop takes the reset on D
  always_ff @(posedge clk) begin
    meta_n <= rst_in_n;
    sync_n <= meta_n;
  end

  // Hand the reset straight through in test mode
  assign rst_out_n = test_mode ? rst_in_n : sync_n;

endmodule
