# Gyantse-GRD

Gyantse-GRD is a W-projection visibility gridder with on-the-fly kernel synthesis, for a radio-telescope imaging
accelerator, in ASAP7 at 1.06 GHz (943 ps). Visibilities arrive on a valid/credit stream sorted by w bin and
32 x 32-cell tile. The top level dispatches each one to the lane that owns its tile and checks its w bin against
four kernel caches. On a miss the kernel partition builds the bin's 1,024 taps (taper times chirp, a 32-point
streaming FFT over rows and columns through a corner-turn buffer) and broadcasts them into all four lanes'
caches. Each lane multiplies the visibility by 64 taps, two cells a cycle, and accumulates into its tile, which it
drains as 256 beats of 256 bits on an AXI4-Stream port. The block is hardened in three levels: four `grd_lane`
instances, one `grd_kernel` and the top `gyantse_grd`, with 51 SRAM macros.

![Routed top: lanes at the corners, kernel north centre, top logic in the channels and south centre](doc/images/gyantse_grd_final.png)

The routed partitions: `doc/images/grd_lane_final.png`, `doc/images/grd_kernel_final.png`.

The documents are the specification (`doc/specification.rst`), the interface (`doc/interface.rst`) and the design
review (`doc/design_review.rst`). Run records are in `runs/`; `runs/signoff.csv` holds the sign-off command's
recorded figures.

## Status

The design is **not signed off**. Both partitions pass the sign-off command whole on this session's rebuild
from a clean build folder: `SIGNOFF PASS grd_lane` (28 checks) and `SIGNOFF PASS grd_kernel` (28 checks), the
kernel after a hold ECO on its routed database that swapped three registers from LVT to RVT (run 13). The top
was rebuilt through its clock tree and global route with the closing pass's flow, and its detailed routing was
still converging when this revision was committed (71 violations after 27 passes). So the top has no routed database
and no sign-off run from this flow. Its last whole sign-off run is run 12's, made on another machine from the
flow of commit e46a1a9, whose misses stand in `signoff/pending` with their run 12 figures. The RTL is frozen at
commit c3a3a5d (specification, section 10).

The partitions' figures come from the flow of commit 847a2b6 (run 13: databases, the kernel's hold ECO and
whole sign-off runs of both partitions), the top's from the flow of commit d3bf95c (run 13, through global
route). The testbench, coverage and mutant figures come from `make ci` on a clean clone of commit a31d34d (18
checks passed). Figures of run 12 are marked as such.

The table compares the targets with what has been measured.

| target | limit | measured | where |
|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C | sign-off setup slack: lane +58.3 ps, kernel +37.7 ps (run 13); top at global route, flow timing over both corners: -27.3 ps (run 13); top signed-off figure -63.6 ps (run 12) | runs 12, 13 |
| hold, every corner | no negative slack | lane +9.3 ps, kernel +0.88 ps at FF after the ECO (run 13); top at global route -15.5 ps (run 13); top signed-off figure -69.8 ps at SS (run 12) | runs 12, 13 |
| throughput, four lanes busy | at most 8.0 cycles per visibility | 8.00 (`bench_cycles_per_vis`) | sign-off bench |
| placed cells | about 114,000 | 4 x 21,316 (lane) + 39,052 (kernel) + 20,499 (top at global route) = 144,815 standard cells without fill and taps, 27% over the plan (specification, section 8) | run 13 |
| start utilization | 50% per partition, within one point | lane 49.9%, kernel 49.9% (stitched netlist, placed, before the tree; cells and macros over the core) | run 13 |
| outline | about 1.6 : 1 | 451.3 x 280.8 um (1.61 : 1): lanes 163.08 x 133.92 um, kernel 88.99 x 133.92 um | runs 05, 13 |
| channels | at most 12.00 um | 11.88 um, all four (floorplan step and check) | run 13 |
| SLVT share | at most 28% of cells | lane 24.2%, kernel 13.1%, top 0% | run 13 |
| IR drop | at most 3% per rail, shared: 2% a partition, 1% the top | lane 1.66%, kernel 0.28%; top: own check 0.76% (run 11), the command's one-node model 2.25% and 2.60% (run 12) | runs 11 to 13 |
| DRC, LVS | clean | lane and kernel: 0 router and 0 DRC violations, LVS passed (run 13); top: not routed in run 13 | run 13 |
| testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | pass at every level: lines 99.8 / 100 / 99.5%; mutants 100 and 90% (top), 100 and 90% (lane), 96.7 and 90% (kernel, control logic 18/20) | `make ci`, run 06 |

## Building

The flow runs OpenROAD-flow-scripts (in `$FLOW_HOME`) on the ASAP7 kit, driven by make. Build results go to
`build/`, which may be a link to a cache folder. Each stage is keyed on the content of its inputs.

| command | result |
|---|---|
| `make final-grd_lane`, `make final-grd_kernel` | a partition from synthesis through scan stitching, clock tree, routing and fill to GDS |
| `make abstract-grd_lane`, `make abstract-grd_kernel` | the routed partition's LEF and Liberty views, one session a corner |
| `make eco-grd_lane`, `make eco-grd_kernel` | the hold ECO on the routed partition (`flow/lib/hold_eco.py`, report `5_4_hold_eco.rpt`); `make final-LEVEL` runs it |
| `make final-gyantse_grd` | the top to GDS with the partitions as hard macros (after their views) |
| `make handoff`, `make handoff-docs` | the hand-off files of every level under `build/handoff/VARIANT/` (GDS, LEF, Liberty a corner, netlist, SPEF, SDC a mode) and the generated pin and port budget documents |
| `make signoff` | every level from a clean checkout to GDS, then `scripts/signoff.sh`: the sign-off command whole at every level and the own checks |
| `make pictures`, `make final_pictures` | the placement and routed-layout pictures in `doc/images/` |
| `tb/run_bench.sh` | the twelve testbench runs in Verilator |
| `python3 model/gen_cases.py` | the testbench cases in `tests/cases/`, from the reference model |
| `make ci` | the test command of continuous integration (`.ci/run`) |

The same targets build the narrowed revision (specification, section 6.4) with `REVISION=narrowed`; the default
is `base`. Its results go to the variant `narrowed` and its views to `build/LEVEL/views_narrowed`. It has no
synthesis of its own: each level starts from the base's stitched netlist, taken from the base's global placement,
so the base must be placed first. Its sign-off configurations are `signoff/LEVEL_narrowed.toml`, and
`openroad -exit -no_init -no_splash -python scripts/compare_pins.py` compares the top pins of the two revisions.

Required tools: the machine's `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy.

Own checks, each shown to fail on a bad input (runs 09 to 11 and 13):

| script | checks | state |
|---|---|---|
| `scripts/check_scan_shift.py --level LEVEL` | traces every chain of the final netlist and shifts longest + 64 random bits through all of them | pass on run 13's final netlists: lane 4 x 612 flops, kernel 1,361 to 1,362 (1,426 shift cycles); top 24 chains passed in run 12; fails on a broken chain (run 10) |
| `scripts/check_four_state.sh` | Icarus run of the RTL with X kept; no control output unknown after reset | pass, in CI with its failure when reset is skipped |
| `scripts/check_floorplan.tcl` | placement and floorplan targets of a level: utilization against the revision's rule, macro orientation, pin edges and windows, and at the top five partitions with four channels of at most 12.00 um | pass on the lane's placement and the top's floorplan in CI; fails on a macro turned R90 and on a channel of 12.01 um (CI) |
| `scripts/flat_timing.sh` | the assembled design, each level's netlist and SPEF, both modes at WC and BC, inter-partition paths, `iss_hold` and each partition interface; port budgets from the top's own registers, as in the top's sign-off run | not run in run 13 (no routed top); run 12 read func WC setup -107.1 ps and hold -129.7 ps with the reference then taken over every register |
| `scripts/figures.sh` | start utilization against the revision's rule, channels, clock arrival by sink class, hold cells per level, SLVT share, cell counts | partitions in run 13: start utilization 49.9% (lane and kernel), hold cells 1,854 a lane and 4,006 in the kernel; the top's sink classes need its routed database |
| `scripts/check_macro_ir.py` | the top's static drop at macro and partition pins, each macro's current spread along its pin shapes over the top's wiring, M7 pins as sources | pass: worst 0.76% at the FIFO macro, partitions at most 0.28%; fails on scaled current, a tighter limit and a database without a lane's V6 vias (runs 09, 11) |
| `scripts/check_partition_wells.py` | every n-well of the partitions and the top, in the merged GDS, reaches a tap cell | pass; fails when a cell's taps are deleted (runs 09, 11) |
| `scripts/compare_pins.py` | the west, east and south pins of the two revisions' tops keep name, layer and shape, the north pins their order | pass on the two revisions' floorplans; fails on a moved pin (run 13); not run on final databases |

`make ci` (about 10 minutes on a clean clone, 18 checks) runs `signoff run --only lock,design,bench,coverage,mutants`
at every level (coverage stays in CI), the reference model's tests, the four-state check and its failure without
reset, the lane through global placement with its placement checks, the floorplan target check and its failure
on a database with a macro turned R90, the top's floorplan with its check and the check's failure on a channel
of 12.01 um, and `signoff run --early` on the lane's and kernel's stitched placements and on the top's netlist.
It ends with a count of passed and failed checks.

## Closed and open

Closed:
- Specification, interface, integration and review documents; bit-exact reference model and generated cases.
- RTL of every level at full size, `POINTS` = 2; all twelve testbench runs pass; RTL frozen at c3a3a5d.
- Testbench, coverage (kept in CI) and mutant bars pass at every level. The two kernel survivors on `running`
  were shown reachable and are now caught by the `tables` case (run 06); the eight survivors left are argued
  unreachable there.
- Scan: 24 chains stitched by location (4 per lane, 4 in the kernel, 3 top core, 1 top APB), synchronizer first
  stages left out; the shift simulation passes through the partitions' chains of run 13 and all 24 chains of run
  12's assembled netlists.
- `grd_lane` and `grd_kernel`: `SIGNOFF PASS` on a rebuild from a clean build folder, the kernel after its hold
  ECO (run 13).
- Floorplan: the top's channels are 11.88 um, rounded down to the site and row and checked at 12.00 um; start
  utilization 49.9% in both partitions against 50%; the narrowed partitions place at 52.1% and 52.3% against
  at most 56% (run 13).
- Top flow, judged at the tree and at global route (run 13): the output slice's enable and output paths left the
  worst list once its registers, their pin buffers and inverters and the enable logic were moved beside the
  `tile_` pins and each slice gate drove its registers directly; LVT tree buffers and M5 clock parasitics; the
  clock latency plan (specification, section 7.6).
- Flows for the narrowed revision (`REVISION=narrowed`, from the base's stitched netlist, with its sign-off
  configurations and the pin comparison) and for the hand-off (`make handoff`), each tested on partitions and
  floorplans.

Open:
- Top: detailed routing of run 13 was still converging when this revision was committed (71 violations after 27
  passes) after a global route with 223 overflowing edges at the east junction, against 3 in run 12; the cause
  lies in capacity-0 gcells at the east lanes' west edges, whose place against the gcell grid moved with the
  11.88 um channels. No sign-off run of this flow's top exists. The rows of `signoff/pending` for the top keep
  run 12's figures: setup -63.6 ps (`tile_tready` to the slice gates), output setup -32.0 ps, hold -69.8 ps at
  the `vis_data` pin registers, 143 slew and 5 capacitance misses from the block hold cells, port skew 48.6 ps,
  two shorts to VSS at the east junction. At run 13's tree the `vis_data` pin registers still had no window:
  -47.5 ps setup at SS on some bits and -23.0 ps hold at FF on others; threshold swaps on a copy of that
  database took the setup to -20.9 ps and left six bits with no window.
- Tool items at the top, each with an own check standing in: the command's drop figure (`tool:` row;
  `scripts/check_macro_ir.py`) and its LVS wells item (`tool:` row; `scripts/check_partition_wells.py`).
- Clock latency: the kernel's own insertion (414 to 436 ps behind one ICGx1) sets the top's registers near
  700 ps, which puts about 35 ps of derate into every window between levels; the kernel's gate and root buffer
  and a direct trunk to its pin are the next steps (specification, section 7.6).
- Flat timing with the top's own port reference, figures by sink class on the assembled design, and the review's
  cell count (R10) against a routed top.
- Narrowed revision past placement, hand-off views of the top, `make signoff` over both revisions, release 1.0.
- No limit was found to misstate the requirements.
