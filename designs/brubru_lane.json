{
  "top": "brubru_lane",
  "files": [
    "rtl/brubru_pkg.sv",
    "rtl/fifo_pointer_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_level.sv",
    "rtl/sync_gray.sv",
    "rtl/lane_init_fsm.sv",
    "rtl/lane_rx_aligner.sv",
    "rtl/lane_descrambler.sv",
    "rtl/lane_rx_monitor.sv",
    "rtl/lane_rx_elastic_buffer.sv",
    "rtl/lane_fec_encoder.sv",
    "rtl/lane_tx_fifo.sv",
    "rtl/lane_scrambler.sv",
    "rtl/lane_tx_gearbox.sv",
    "rtl/brubru_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "rx_clk", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "tx_clk", "period_ns": 1.6, "target_ns": 1.6}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low"},
    {"port": "tx_rst_n", "active": "low"}
  ],
  "bench": {
    "top": "brubru_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/gf256_pkg.sv",
      "rtl/deskew_ram.sv",
      "rtl/deskew_buffer.sv",
      "rtl/fec_decoder.sv",
      "rtl/port_merge.sv",
      "rtl/port_stripe.sv",
      "rtl/reg_port.sv",
      "rtl/reg_file.sv",
      "rtl/brubru_ll.sv",
      "tb/brubru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/brubru_lane.func.sdc"]},
  "macros": [],
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
