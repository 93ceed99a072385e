// Buffer occupancy probes

// Each probe samples only while both sides of its buffer are in the data state, because the
// pointers clear one side after the other when a lane leaves it.

// Write side's view of the receive elastic buffer, which decides overflow
module rx_buffer_probe
  import fifo_pointer_pkg::*;
#(
  parameter int DEPTH = 24,
  parameter int BITS = 6
) (
  input logic            rx_clk,
  input logic            data_state_rx,
  input logic            core_data_state,
  input logic [BITS-1:0] write_count,
  input logic [BITS-1:0] read_count_rx
);
  int lane = -1;

  initial lane = occupancy_record::attach($sformatf("%m"));

  always @(posedge rx_clk) begin
    if (data_state_rx && core_data_state) occupancy_record::sample(occupancy_record::RX_BUFFER, lane, int'(occupancy(pointer_t'(write_count), pointer_t'(read_count_rx), DEPTH)));
  end
endmodule

// Write side's view of the transmit FIFO, SKIP slots included
module tx_fifo_probe #(
  parameter int BITS = 6
) (
  input logic            core_clk,
  input logic            core_run,
  input logic            tx_run,
  input logic [BITS-1:0] stored_entries
);
  int lane = -1;

  initial lane = occupancy_record::attach($sformatf("%m"));

  always @(posedge core_clk) if (core_run && tx_run) occupancy_record::sample(occupancy_record::TX_FIFO, lane, int'(stored_entries));
endmodule

// Live words of a lane's deskew SRAM
module deskew_probe (
  input logic       clk,
  input logic       link_up,
  input logic [6:0] live
);
  int lane = -1;

  initial lane = occupancy_record::attach($sformatf("%m"));

  always @(posedge clk) if (link_up) occupancy_record::sample(occupancy_record::DESKEW, lane, int'(live));
endmodule

bind lane_rx_elastic_buffer rx_buffer_probe #(.DEPTH(DEPTH), .BITS(POINTER_BITS)) u_occupancy_probe (
  .rx_clk(rx_clk), .data_state_rx(data_state_rx), .core_data_state(core_data_state), .write_count(write_count),
  .read_count_rx(read_count_rx)
);
bind lane_tx_fifo tx_fifo_probe #(.BITS(POINTER_BITS)) u_occupancy_probe (
  .core_clk(core_clk), .core_run(core_run), .tx_run(tx_run), .stored_entries(stored_entries)
);
bind deskew_buffer deskew_probe u_occupancy_probe (
  .clk(clk), .link_up(link_up), .live(live)
);
