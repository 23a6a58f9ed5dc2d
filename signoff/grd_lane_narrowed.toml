# ============================================================================
# grd_lane_narrowed.toml : sign-off of the narrowed lane
# ============================================================================
include = "signoff/grd_lane.limits.toml"
name    = "grd_lane-narrowed"
design  = "designs/grd_lane.json"

[files]
synth = "build/grd_lane/results/asap7/grd_lane/narrowed/1_0_base_stitched.v"
odb   = "build/grd_lane/results/asap7/grd_lane/narrowed/6_final.odb"
gds   = "build/grd_lane/results/asap7/grd_lane/narrowed/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/grd_lane_func.sdc", "constraints/grd_lane_func_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grd_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------
# Ports are registered on both sides of the boundary. Each side keeps 45% of
# the core period outside the partition for the top level's wires.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name   = ["*"]
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]


# Macros of the other levels, which the top-level testbench also simulates
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["iss_data[46]", "iss_data[47]", "iss_data[48]", "iss_data[49]", "iss_data[50]", "iss_data[51]", "iss_data[52]", "iss_data[53]"]
reason = "bits 53:46 of the visibility word carry the w bin, which the top resolves into iss_way; the lane never reads them"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "the base's scan flops and chains, which its netlist holds, are compared too"

# ----------------------------------------------------------------------------
# Base revision
# ----------------------------------------------------------------------------
[frozen]
start  = "build/grd_lane/results/asap7/grd_lane/base/6_final.odb"
keep   = ["ports", "logic", "pins", "pin_order"]
reason = "the narrowed revision keeps the base's scan-inserted netlist and its pins; only the outline, placement, tree and routing are redone"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Narrowed outline: 163.1 x 128.25 um
[[goal]]
figure = "die_area_um2"
max    = 20916.0
