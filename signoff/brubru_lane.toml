# Lane partition sign-off
include = "signoff/brubru_lane.limits.toml"
design = "designs/brubru_lane.json"

[files]
synth = "build/brubru_lane/synth.v"
def = "build/brubru_lane/final.def"
gds = "build/brubru_lane/final.gds"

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
