# ============================================================================
# grd_kernel_narrowed.toml : sign-off of the narrowed kernel
# ============================================================================
include = "signoff/grd_kernel.limits.toml"
name    = "grd_kernel-narrowed"
design  = "designs/grd_kernel.json"

[files]
synth = "build/grd_kernel/results/asap7/grd_kernel/narrowed/1_0_base_stitched.v"
odb   = "build/grd_kernel/results/asap7/grd_kernel/narrowed/6_final.odb"
gds   = "build/grd_kernel/results/asap7/grd_kernel/narrowed/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/grd_kernel_func.sdc", "constraints/grd_kernel_func_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grd_kernel_shift.sdc"]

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
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]


# Macros of the other levels, which the top-level testbench also simulates
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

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
start  = "build/grd_kernel/results/asap7/grd_kernel/base/6_final.odb"
keep   = ["ports", "logic", "pins", "pin_order"]
reason = "the narrowed revision keeps the base's scan-inserted netlist and its pins; only the outline, placement, tree and routing are redone"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Narrowed outline: 89.0 x 128.25 um
[[goal]]
figure = "die_area_um2"
max    = 11414.0
