# Lane partition sign-off
include = "signoff/brubru_lane.limits.toml"
design = "designs/brubru_lane.json"

# Revision 2.5's bounds, from revision 2.4's partition (lane_record_2_4): power 3.1264 mW x 1.03 = 3.2202 mW,
# cell area 2,667.2 um2 x 1.03 = 2,747.2 um2, and release 2.2's outline (91.314 x 46.71 um = 4,265.28 um2).
# The flow's own bound of 700 hold buffers has no sign-off figure; make check-hold-buffers holds the built
# partition to it.
[[goal]]
figure = "power_mw"
max = 3.220

[[goal]]
figure = "cell_area_um2"
max = 2747.2

[[goal]]
figure = "die_area_um2"
min = 4265.2
max = 4265.4

[files]
synth = "build/brubru_lane/synth.v"
def = "build/brubru_lane/final.def"
gds = "build/brubru_lane/final.gds"

# Release 2.2's routed partition, as make release-2.2 builds it
[frozen]
start = "build/releases/2.2/build/brubru_lane/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "revision 2.5 drops into release 2.2's top floorplan: the partition keeps 2.2's pins, pin order and outline"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/brubru_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brubru_lane.shift.sdc"]

# Drivers and loads at every pin, from the top's port buffers and wires
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Pin budgets, derived from the top's in the budgets document
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The top's SRAM, which the top bench instantiates around the partition
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Gray buses: the FIFO pointers and the lane state that the transmit side reads
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_buffer.write_code", "u_rx_buffer.read_code", "u_tx_fifo.write_code", "u_tx_fifo.read_code", "u_init_fsm.state", "u_tx_gearbox.block_code"]
to = ["u_rx_buffer.u_write_pointer_sync.meta", "u_rx_buffer.u_read_pointer_sync.meta", "u_tx_fifo.u_write_sync.meta", "u_tx_fifo.u_read_sync.meta", "u_state_tx_sync.meta", "u_block_count_sync.meta"]
reason = "Gray-coded pointers, lane state and block count, one bit a step, through sync_gray"

# Synchronized levels: receive status and event toggles into core, control levels out to the lane clocks
[[crossing]]
scheme = "synchroniser"
from = [
  "u_rx_aligner.block_lock", "u_rx_aligner.polarity", "u_rx_aligner.activity_count",
  "u_rx_monitor.slos2_seen", "u_rx_monitor.ts1_seen", "u_rx_monitor.ts2_seen", "u_rx_monitor.partner_lane",
  "u_descrambler.seed_mismatch_toggle", "u_rx_buffer.overflow_toggle", "u_tx_fifo.underrun_toggle",
  "u_init_fsm.lane_rate", "u_init_fsm.lane_number", "u_init_fsm.framing_enable", "u_init_fsm.receive_enable",
  "u_tx_fifo.tx_started", "u_rx_buffer.write_running", "rx_search_held",
]
reason = "levels and toggles that hold for many cycles of either clock, through sync_level"

# The start count into the transmit side. It follows the top's count until the lane takes
# core_ctl_data_go, and holds from then until the lane leaves the data state; the transmit side compares it
# only once its FIFO holds entries written in the data state, at least eight core cycles later.
[[crossing]]
scheme = "synchroniser"
from = ["u_init_fsm.start_count"]
to = ["u_start_count_sync.meta"]
reason = "a level that holds before it is read, through sync_level"

# The data state level into the elastic buffer's write side
[[crossing]]
scheme = "synchroniser"
from = ["u_init_fsm.data_state"]
to = ["u_rx_buffer.u_data_state_sync.meta"]
reason = "a level that holds for the whole data state, through sync_level"

# The PHY's signal detect, asynchronous to every clock
[[crossing]]
scheme = "synchroniser"
from = ["phy_rx_signal"]
reason = "asynchronous pin, through sync_level into core"

# FIFO storage read across a domain
[[crossing]]
scheme = "qualified"
from = ["u_rx_buffer.g_entry[*].entry", "u_tx_fifo.g_entry[*].entry"]
reason = "entries are read only at addresses that the synchronized write pointer has passed"

# Resets, released through reset_sync in every domain they reach
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "each reset is synchronized into every domain that it resets"

# The partition's own bench: receive framing against a far end, the transmit line and block count, and each reset
[[extra_bench]]
top = "brubru_lane_bench_tb"
files = ["tests/lane_bench/brubru_lane_bench_tb.sv"]
plusargs = ["+test=receive +seed=1", "+test=receive +gen2 +seed=2", "+test=core_reset +seed=3", "+test=core_reset +gen2 +seed=4", "+test=lane_resets +seed=5", "+test=lane_resets +gen2 +seed=6"]

# Coverage exclusions
[[coverage.exclude]]
module = "lane_init_fsm"
text = ["default: begin"]
reason = "the state register is reset to IDLE and loaded only with the nine codes of its type, so no other code reaches the default item"

[[coverage.exclude]]
module = "lane_rx_aligner"
text = ["default: begin"]
reason = "the lock state is reset to SEARCH and loaded only with SEARCH, HEADER_LOCK or LOCKED, so its fourth code never occurs"

# Hand-off views: each committed copy in views/ equals the one that make handoff last wrote from the routed build
[[rebuilt]]
committed = "views/brubru_lane/brubru_lane.lef"
built = "build/handoff/brubru_lane/brubru_lane.lef"

[[rebuilt]]
committed = "views/brubru_lane/brubru_lane_*.lib"
built = "build/handoff/brubru_lane/brubru_lane_*.lib"

[[rebuilt]]
committed = "views/brubru_lane/brubru_lane.*.sdc"
built = "build/handoff/brubru_lane/brubru_lane.*.sdc"

# Faults planted for the project's own checks of the partition, which run before the top is built.
# Each damages a copy of a built layout, and the check's make target must fail on it and print the
# text in says.

[[fault]]
patch = "tests/faults/slvt_swap.patch"
build = "bash tests/faults/slvt_swap.sh"
command = "make --no-print-directory check-slvt CHECK_LEVELS=brubru_lane"
says = "slvt_share: MISS brubru_lane: SLVT"
needs = ["build/brubru_lane/final.odb", "build/brubru_lane/final.def"]

[[fault]]
patch = "tests/faults/spares_untied.patch"
build = "bash tests/faults/spares_untied.sh"
command = "make --no-print-directory check-spares CHECK_LEVELS=brubru_lane"
says = "spare_0_nand2_0/A is not tied"
needs = ["build/brubru_lane/final.odb", "build/brubru_lane/final.def"]
