# Lane partition sign-off, release 2.1: the metal-only change on the routed 2.0 database
include = "signoff/brubru_lane_metal.limits.toml"
design = "designs/brubru_lane.json"

# The 2.1 layout, and the synthesis of the fixed RTL that it is proved equal to. The rtl check proves it
# equal to the RTL itself. -D layout=build/releases/2.0/build reads the 2.0 layout in its place.
[vars]
layout = "build/metal"

[files]
synth = "build/metal/synth/brubru_lane/synth.v"
def = "$layout/brubru_lane/final.def"
gds = "$layout/brubru_lane/final.gds"

# The routed 2.0 partition, as make release-2.0 builds it
[frozen]
start = "build/releases/2.0/build/brubru_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V4", "M5", "V5", "M6"]
reason = "a metal-only change: seven spare gates of one cluster are joined by new wires on M1 to M4, and only the 17 nets whose pins changed are routed again, so every cell keeps its master and place and V4 to M6 stay as release 2.0 has them"

# 2.0's goals on power and area, and the change's own bounds
[[goal]]
figure = "power_mw"
max = 3.32

[[goal]]
figure = "cell_area_um2"
max = 2645

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change reroutes 17 nets: the seven new ones, the eight whose loads changed and the two that lost one
[[goal]]
figure = "nets_rerouted"
max = 17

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

# Hand-off views of 2.1: each committed copy in views/metal equals the one that make metal-handoff wrote
[[rebuilt]]
committed = "views/metal/brubru_lane/brubru_lane.lef"
built = "build/metal/handoff/brubru_lane/brubru_lane.lef"

[[rebuilt]]
committed = "views/metal/brubru_lane/brubru_lane_*.lib"
built = "build/metal/handoff/brubru_lane/brubru_lane_*.lib"

[[rebuilt]]
committed = "views/metal/brubru_lane/brubru_lane.*.sdc"
built = "build/metal/handoff/brubru_lane/brubru_lane.*.sdc"

# The spare check learns the used spares from the committed list, and must fail on a spare that is
# taken off its tie net but not listed
[[fault]]
patch = "tests/faults/metal_spare_untied.patch"
build = "bash tests/faults/metal_spare_untied.sh"
command = "make --no-print-directory check-spares CHECK_LEVELS=brubru_lane BUILD=build/metal CHECKS_OUT=build/metal/checks SPARES_USED=brubru_lane=eco/metal_spares.tsv"
says = "unlisted spare_0_nand2_1/B is not tied"
needs = ["build/metal/brubru_lane/final.odb", "build/metal/brubru_lane/final.def", "eco/metal_spares.tsv"]
