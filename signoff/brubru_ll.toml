# Top-level sign-off
include = "signoff/brubru_ll.limits.toml"
design = "design.json"

[files]
synth = "build/brubru_ll/synth.v"
def = "build/brubru_ll/final.def"
gds = "build/brubru_ll/final.gds"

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
