# Lane partition sign-off, release 1.1: the functional ECO on the 1.0 database
include = "signoff/brubru_lane_eco.limits.toml"
design = "designs/brubru_lane_eco.json"

# The ECO netlist: the 1.0 netlist with the changed registers' cones from the patched RTL's synthesis,
# which the edited layout is proved equal to. The layout is proved equal to the patched RTL itself by
# the rtl check.
[files]
synth = "build/eco/brubru_lane/eco_netlist.v"
def = "build/eco/brubru_lane/final.def"
gds = "build/eco/brubru_lane/final.gds"

# The 1.0 layout that the ECO starts from
[frozen]
start = "build/brubru_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_21226_", "_21227_", "_21228_", "_21262_", "_21263_", "_21270_", "_21271_"]
reason = "the seven listed gates drove only the old next state of the three event toggles, so the ECO removed them as dead; the cones that replace them are new cells named eco_*, which moved nothing"

# The ECO's own bounds, derived in its record from the patch
[[goal]]
figure = "cells_added"
max = 128

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

# The 303 nets that the cones touch, and a third more for neighbours that detailed routing moves
[[goal]]
figure = "nets_rerouted"
max = 400

[[goal]]
figure = "die_area_um2"
min = 4265.2
max = 4265.4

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
from = ["u_rx_buffer.write_code", "u_rx_buffer.read_code", "u_tx_fifo.write_code", "u_tx_fifo.read_code", "u_init_fsm.state"]
to = ["u_rx_buffer.u_write_pointer_sync.meta", "u_rx_buffer.u_read_pointer_sync.meta", "u_tx_fifo.u_write_sync.meta", "u_tx_fifo.u_read_sync.meta", "u_state_tx_sync.meta"]
reason = "Gray-coded pointers and lane state, one bit a step, through sync_gray"

# Synchronized levels: receive status and event toggles into core, control levels out to the lane clocks
[[crossing]]
scheme = "synchroniser"
from = [
  "u_rx_aligner.block_lock", "u_rx_aligner.polarity", "u_rx_aligner.activity_count",
  "u_rx_monitor.slos2_seen", "u_rx_monitor.ts1_seen", "u_rx_monitor.ts2_seen", "u_rx_monitor.partner_lane",
  "u_descrambler.seed_mismatch_toggle", "u_rx_buffer.overflow_toggle", "u_tx_fifo.underrun_toggle",
  "u_init_fsm.lane_rate", "u_init_fsm.lane_number", "u_init_fsm.framing_enable", "u_init_fsm.receive_enable",
]
reason = "levels and toggles that hold for many cycles of either clock, through sync_level"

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

# Coverage exclusions
[[coverage.exclude]]
module = "lane_init_fsm"
text = ["default: begin"]
reason = "the state register is reset to IDLE and loaded only with the nine codes of its type, so no other code reaches the default item"

[[coverage.exclude]]
module = "lane_rx_aligner"
text = ["default: begin"]
reason = "the lock state is reset to SEARCH and loaded only with SEARCH, HEADER_LOCK or LOCKED, so its fourth code never occurs"

# Hand-off views of 1.1: each committed copy in views/eco equals the one that release 1.1's make eco-handoff wrote
[[rebuilt]]
committed = "views/eco/brubru_lane/brubru_lane.lef"
built = "build/eco/handoff/brubru_lane/brubru_lane.lef"

[[rebuilt]]
committed = "views/eco/brubru_lane/brubru_lane_*.lib"
built = "build/eco/handoff/brubru_lane/brubru_lane_*.lib"

[[rebuilt]]
committed = "views/eco/brubru_lane/brubru_lane.*.sdc"
built = "build/eco/handoff/brubru_lane/brubru_lane.*.sdc"

# Faults planted for the project's own checks of the ECO partition. Each damages a copy of a built layout,
# and the check's make target must fail on it and print the text in says.

[[fault]]
patch = "tests/faults/eco_slvt_swap.patch"
build = "bash tests/faults/eco_slvt_swap.sh"
command = "make --no-print-directory check-slvt CHECK_LEVELS=brubru_lane BUILD=build/eco CHECKS_OUT=build/eco/checks"
says = "slvt_share: MISS brubru_lane: SLVT"
needs = ["build/eco/brubru_lane/final.odb", "build/eco/brubru_lane/final.def"]
