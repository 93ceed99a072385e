# Top-level sign-off
include = "signoff/brubru_ll.limits.toml"
design = "design.json"

# Revision 2.5's bounds, from revision 2.4's top (top_record_2_4): power 34.223 mW x 1.03 = 35.250 mW, cell
# area 4,371.4 um2 x 1.03 = 4,502.6 um2, release 2.2's outline (32,437.88 um2), and 1.2's static drop of at
# most 1.5% on each rail. The top's hold buffers have no sign-off figure: make check-hold-buffers holds them
# to release 2.1's 1,689 (runs/hold_buffers_2_2.rst)
[[goal]]
figure = "power_mw"
max = 35.25

[[goal]]
figure = "cell_area_um2"
max = 4502.5

[[goal]]
figure = "die_area_um2"
min = 32437.8
max = 32438.0

[[goal]]
figure = "ir_drop_pct"
max = 1.5

[files]
synth = "build/brubru_ll/synth.v"
def = "build/brubru_ll/final.def"
gds = "build/brubru_ll/final.gds"

# Release 2.2's routed top, as make release-2.2 builds it
[frozen]
start = "build/releases/2.2/build/brubru_ll/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision 2.5 drops into the chip in place of release 2.2: the top keeps 2.2's ports, pins, pin order and outline"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/brubru_ll.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brubru_ll.shift.sdc"]

# Drivers and loads at every pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan shift budgets for the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Supply fed at modelled bumps on M9: a 16 um pad on every other strap of its rail, 43.2 um apart, set
# in a checkerboard with the other rail and fed at three points on the strap under the pad.
# Written by flow/bumps.py from the top's DEF.
[power]
sources.VDD = [
  ["M9", 7.68, 16.67], ["M9", 7.68, 22.67], ["M9", 7.68, 28.67], ["M9", 7.68, 59.87], ["M9", 7.68, 65.87], ["M9", 7.68, 71.87],
  ["M9", 7.68, 103.07], ["M9", 7.68, 109.07], ["M9", 7.68, 115.07], ["M9", 7.68, 146.27], ["M9", 7.68, 152.27], ["M9", 7.68, 158.27],
  ["M9", 7.68, 189.47], ["M9", 7.68, 195.47], ["M9", 7.68, 201.47], ["M9", 50.88, 16.67], ["M9", 50.88, 22.67], ["M9", 50.88, 28.67],
  ["M9", 50.88, 59.87], ["M9", 50.88, 65.87], ["M9", 50.88, 71.87], ["M9", 50.88, 103.07], ["M9", 50.88, 109.07], ["M9", 50.88, 115.07],
  ["M9", 50.88, 146.27], ["M9", 50.88, 152.27], ["M9", 50.88, 158.27], ["M9", 50.88, 189.47], ["M9", 50.88, 195.47], ["M9", 50.88, 201.47],
  ["M9", 94.08, 16.67], ["M9", 94.08, 22.67], ["M9", 94.08, 28.67], ["M9", 94.08, 59.87], ["M9", 94.08, 65.87], ["M9", 94.08, 71.87],
  ["M9", 94.08, 103.07], ["M9", 94.08, 109.07], ["M9", 94.08, 115.07], ["M9", 94.08, 146.27], ["M9", 94.08, 152.27], ["M9", 94.08, 158.27],
  ["M9", 94.08, 189.47], ["M9", 94.08, 195.47], ["M9", 94.08, 201.47], ["M9", 137.28, 16.67], ["M9", 137.28, 22.67], ["M9", 137.28, 28.67],
  ["M9", 137.28, 59.87], ["M9", 137.28, 65.87], ["M9", 137.28, 71.87], ["M9", 137.28, 103.07], ["M9", 137.28, 109.07], ["M9", 137.28, 115.07],
  ["M9", 137.28, 146.27], ["M9", 137.28, 152.27], ["M9", 137.28, 158.27], ["M9", 137.28, 189.47], ["M9", 137.28, 195.47], ["M9", 137.28, 201.47],
]
sources.VSS = [
  ["M9", 26.68, 38.27], ["M9", 26.68, 44.27], ["M9", 26.68, 50.27], ["M9", 26.68, 81.47], ["M9", 26.68, 87.47], ["M9", 26.68, 93.47],
  ["M9", 26.68, 124.67], ["M9", 26.68, 130.67], ["M9", 26.68, 136.67], ["M9", 26.68, 167.87], ["M9", 26.68, 173.87], ["M9", 26.68, 179.87],
  ["M9", 69.88, 38.27], ["M9", 69.88, 44.27], ["M9", 69.88, 50.27], ["M9", 69.88, 81.47], ["M9", 69.88, 87.47], ["M9", 69.88, 93.47],
  ["M9", 69.88, 124.67], ["M9", 69.88, 130.67], ["M9", 69.88, 136.67], ["M9", 69.88, 167.87], ["M9", 69.88, 173.87], ["M9", 69.88, 179.87],
  ["M9", 113.08, 38.27], ["M9", 113.08, 44.27], ["M9", 113.08, 50.27], ["M9", 113.08, 81.47], ["M9", 113.08, 87.47], ["M9", 113.08, 93.47],
  ["M9", 113.08, 124.67], ["M9", 113.08, 130.67], ["M9", 113.08, 136.67], ["M9", 113.08, 167.87], ["M9", 113.08, 173.87], ["M9", 113.08, 179.87],
]

# Deskew SRAM, with a model written from its LEF and Liberty pins
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

# Hardened lane partition
[[macro]]
name = "brubru_lane"
lef = "build/brubru_lane/abstract/brubru_lane.lef"
gds = "build/brubru_lane/final.gds"
lib = { slow = "build/brubru_lane/abstract/brubru_lane_slow.lib", typical = "build/brubru_lane/abstract/brubru_lane_typical.lib", fast = "build/brubru_lane/abstract/brubru_lane_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Register handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_file.acknowledge"]
reason = "four-phase request and acknowledge levels, through sync_level"

# Register fields held across the handshake
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_wdata", "u_reg_file.response_error", "u_reg_file.response_rdata"]
reason = "fields held stable while their level is high, and taken only once that level is through its synchronizer"

# Asynchronous pins into the partitions
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*", "tx_rst_n*", "phy_rx_signal*"]
to = ["u_lane*"]
reason = "synchronized inside the partition, whose own sign-off checks those synchronizers"

# Scan inputs into the partitions
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan data, which the chip holds in mission mode and shifts only in the scan mode, where every domain runs on the scan clock"

# Resets of the top's own domains
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n*", "tx_rst_n*"]
modes = ["func"]
reason = "each reset is synchronized into every domain of the top that it resets"

# Coverage exclusions
[[coverage.exclude]]
module = "lane_init_fsm"
text = ["default: begin"]
reason = "the state register is reset to IDLE and loaded only with the nine codes of its type, so no other code reaches the default item"

[[coverage.exclude]]
module = "lane_rx_aligner"
text = ["default: begin"]
reason = "the lock state is reset to SEARCH and loaded only with SEARCH, HEADER_LOCK or LOCKED, so its fourth code never occurs"

# Register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port takes word addresses, so byte address bits 1:0 are ignored, and no register field lies above bit 19, so write data bits 31:20 are ignored, as the interface specifies"

# Hand-off views: each committed copy in views/ equals the one that make handoff last wrote from the routed build
[[rebuilt]]
committed = "views/brubru_ll/brubru_ll.lef"
built = "build/handoff/brubru_ll/brubru_ll.lef"

[[rebuilt]]
committed = "views/brubru_ll/brubru_ll_*.lib"
built = "build/handoff/brubru_ll/brubru_ll_*.lib"

[[rebuilt]]
committed = "views/brubru_ll/brubru_ll.*.sdc"
built = "build/handoff/brubru_ll/brubru_ll.*.sdc"

# Faults planted for the project's own checks at the top. Each damages a copy of a built netlist or
# layout, the one that the checks read in the copy (the flow's final views, since a copy holds no
# sign-off run's folder), and the check's make target must fail on it and print the text in says.

[[fault]]
patch = "tests/faults/gray_bit_detour.patch"
build = "bash tests/faults/gray_bit_detour.sh"
command = "make --no-print-directory check-gray-buses"
says = "u_tx_fifo.u_read_sync slow: bit-to-bit arrival spread"
needs = ["build/brubru_l*/final.odb", "build/brubru_l*/final.def", "build/brubru_l*/final.v", "build/brubru_l*/final.spef", "build/brubru_l*/scan_chains.rpt"]

[[fault]]
patch = "tests/faults/lane_clock_detour.patch"
build = "bash tests/faults/lane_clock_detour.sh"
command = "make --no-print-directory check-clocks"
says = "slow: rx_clk2 insertion"
needs = ["build/brubru_l*/final.odb", "build/brubru_l*/final.def", "build/brubru_l*/final.v", "build/brubru_l*/final.spef", "build/brubru_l*/scan_chains.rpt"]

[[fault]]
patch = "tests/faults/core_clock_skew.patch"
build = "bash tests/faults/core_clock_skew.sh"
command = "make --no-print-directory check-flat-timing"
says = "flat_timing: MISS func"
needs = ["build/brubru_l*/final.odb", "build/brubru_l*/final.def", "build/brubru_l*/final.v", "build/brubru_l*/final.spef", "build/brubru_l*/scan_chains.rpt"]

[[fault]]
patch = "tests/faults/wide_channel.patch"
build = "bash tests/faults/wide_channel.sh"
command = "make --no-print-directory check-slvt"
says = "FAIL  keepouts/channels"
needs = ["build/brubru_l*/final.odb", "build/brubru_l*/final.def", "build/brubru_lane/abstract/brubru_lane.lef"]

[[fault]]
patch = "tests/faults/scan_input_tied.patch"
build = "bash tests/faults/scan_input_tied.sh"
command = "make --no-print-directory check-scan-shift"
says = "the shifted pattern never leaves scan_out"
needs = ["build/brubru_l*/final.odb", "build/brubru_l*/final.def", "build/brubru_l*/final.v", "build/brubru_l*/final.spef", "build/brubru_l*/scan_chains.rpt"]

[[fault]]
patch = "tests/faults/port_bit_open.patch"
build = "bash tests/faults/port_bit_open.sh"
command = "make --no-print-directory check-four-state"
says = "port0_rx_data bits 5 unknown while port0_rx_valid"
needs = ["build/brubru_l*/final.odb", "build/brubru_l*/final.def", "build/brubru_l*/final.v", "build/brubru_l*/final.spef", "build/brubru_l*/scan_chains.rpt"]

[[fault]]
patch = "tests/faults/port_bits_swapped.patch"
build = "bash tests/faults/port_bits_swapped.sh"
command = "make --no-print-directory check-latency"
says = "the bench failed"
needs = ["build/brubru_l*/final.odb", "build/brubru_l*/final.def", "build/brubru_l*/final.v", "build/brubru_l*/final.spef", "build/brubru_l*/scan_chains.rpt"]

[[fault]]
patch = "tests/faults/start_skew.patch"
build = "bash tests/faults/start_skew.sh"
command = "make --no-print-directory check-gray-buses"
says = "port 1 slow: start arrival skew"
needs = ["build/brubru_l*/final.odb", "build/brubru_l*/final.def", "build/brubru_l*/final.v", "build/brubru_l*/final.spef", "build/brubru_l*/scan_chains.rpt"]
