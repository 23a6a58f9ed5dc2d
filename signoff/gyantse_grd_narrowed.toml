# ============================================================================
# gyantse_grd_narrowed.toml : sign-off of the narrowed top level
# ============================================================================
include = "signoff/gyantse_grd.limits.toml"
name    = "gyantse_grd-narrowed"
design  = "design.json"
patience = 4

[files]
synth = "build/gyantse_grd/results/asap7/gyantse_grd/narrowed/1_0_base_stitched.v"
odb   = "build/gyantse_grd/results/asap7/gyantse_grd/narrowed/6_final.odb"
gds   = "build/gyantse_grd/results/asap7/gyantse_grd/narrowed/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gyantse_grd_func.sdc", "constraints/gyantse_grd_func_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gyantse_grd_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan inputs in functional mode
# ----------------------------------------------------------------------------
# The scan inputs carry no data in functional mode, and a false path removes
# their paths. They get a nominal delay only so that the partitions' scan pins
# behind them are clocked.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.5]

# ----------------------------------------------------------------------------
# Macros and hardened partitions
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "grd_lane"
lef    = "build/grd_lane/views_narrowed/grd_lane.lef"
gds    = "build/grd_lane/results/asap7/grd_lane/narrowed/6_final.gds"
lib    = { slow = "build/grd_lane/views_narrowed/grd_lane_WC.lib", fast = "build/grd_lane/views_narrowed/grd_lane_BC.lib", typical = "build/grd_lane/views_narrowed/grd_lane_TC.lib" }
report = "build/signoff/grd_lane-narrowed/report.json"

[[macro]]
name = "grd_kernel"
lef    = "build/grd_kernel/views_narrowed/grd_kernel.lef"
gds    = "build/grd_kernel/results/asap7/grd_kernel/narrowed/6_final.gds"
lib    = { slow = "build/grd_kernel/views_narrowed/grd_kernel_WC.lib", fast = "build/grd_kernel/views_narrowed/grd_kernel_BC.lib", typical = "build/grd_kernel/views_narrowed/grd_kernel_TC.lib" }
report = "build/signoff/grd_kernel-narrowed/report.json"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "the base's scan flops and chains, which its netlist holds, are compared too"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released through two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_regs.acknowledge", "u_core_reset.reset_out_n"]
reason = "the APB request toggle, the core's acknowledge toggle and the core reset status each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_data"]
reason = "the request is held from its toggle until the acknowledge returns, and the core captures it only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_data", "u_regs.response_error"]
reason = "the response is held from the acknowledge toggle until the next request, and the APB side captures it only behind the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_kernel.scan_in", "u_lane*.scan_in"]
modes  = ["func"]
reason = "the partitions' chain inputs carry no data in functional mode, where scan_en holds every chain in capture"

# ----------------------------------------------------------------------------
# Base revision
# ----------------------------------------------------------------------------
# North pins move down with the edge, so their shapes are compared by
# scripts/compare_pins.py; the order of every edge is kept.
[frozen]
start  = "build/gyantse_grd/results/asap7/gyantse_grd/base/6_final.odb"
keep   = ["ports", "logic", "pin_order"]
reason = "the narrowed revision keeps the base's scan-inserted netlist and its pin order; only the outline, partition shapes, placement, tree and routing are redone"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Narrowed outline: 451.3 x 269.6 um (0.96 x 280.8)
[[goal]]
figure = "die_area_um2"
max    = 121660.0
