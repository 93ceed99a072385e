{
  "top": "brubru_ll",
  "files": [
    "rtl/brubru_pkg.sv",
    "rtl/fifo_pointer_pkg.sv",
    "rtl/gf256_pkg.sv",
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
    "rtl/brubru_lane.sv",
    "rtl/deskew_ram.sv",
    "rtl/deskew_buffer.sv",
    "rtl/fec_decoder.sv",
    "rtl/port_merge.sv",
    "rtl/port_stripe.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/brubru_ll.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "rx_clk0", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "rx_clk1", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "rx_clk2", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "rx_clk3", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "tx_clk0", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "tx_clk1", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "tx_clk2", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "tx_clk3", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low"},
    {"port": "rx_rst_n0", "active": "low"},
    {"port": "rx_rst_n1", "active": "low"},
    {"port": "rx_rst_n2", "active": "low"},
    {"port": "rx_rst_n3", "active": "low"},
    {"port": "tx_rst_n0", "active": "low"},
    {"port": "tx_rst_n1", "active": "low"},
    {"port": "tx_rst_n2", "active": "low"},
    {"port": "tx_rst_n3", "active": "low"}
  ],
  "bench": {
    "top": "brubru_tb",
    "files": ["tb/line_format.sv", "tb/channel.sv", "tb/link_partner.sv", "tb/occupancy_record.sv", "tb/brubru_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=gen2 +seed=3",
      "+test=retrain +seed=4",
      "+test=channel +seed=5",
      "+test=fec +seed=6",
      "+test=skew_fec +seed=7",
      "+test=lane_resets +seed=7",
      "+test=core_resets +seed=9",
      "+test=stall +seed=10",
      "+test=registers +seed=11",
      "+test=lanes +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brubru_model.py",
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/brubru_ll.func.sdc"]},
  "macros": ["fakeregfile_64x64", "brubru_lane"],
  "goal": null,
  "lineage": {"kind": "own", "documents": ["USB3-PIPE at 10Gbps: SuperSpeedPlus on a second-hand Kintex UltraScale+ card (Enjoy-Digital), for the 128b/132b receiver practice of the aligner"]}
}
