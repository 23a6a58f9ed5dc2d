# Gyantse-GRD

Gyantse-GRD is a W-projection visibility gridder with on-the-fly kernel synthesis, for a radio-telescope imaging
accelerator, in ASAP7 at 1.06 GHz (943 ps). Visibilities arrive on a valid/credit stream sorted by w bin and
32 x 32-cell tile. The top level dispatches each one to the lane that owns its tile and checks its w bin against
four kernel caches. On a miss the kernel partition builds the bin's 1,024 taps (taper times chirp, a 32-point
streaming FFT over rows and columns through a corner-turn buffer) and broadcasts them into all four lanes'
caches. Each lane multiplies the visibility by 64 taps, two cells a cycle, and accumulates into its tile, which it
drains as 256 beats of 256 bits on an AXI4-Stream port. The block is hardened in three levels: four `grd_lane`
instances, one `grd_kernel` and the top `gyantse_grd`, with 51 SRAM macros.

![Routed top (run 14): lanes at the corners, kernel north centre, the top logic in the top region south of it and in the east strip](doc/images/gyantse_grd_final.png)

The routed partitions: `doc/images/grd_lane_final.png`, `doc/images/grd_kernel_final.png`.

The documents are the specification (`doc/specification.rst`), the interface (`doc/interface.rst`) and the design
review (`doc/design_review.rst`). Run records are in `runs/`; `runs/signoff.csv` holds the sign-off command's
recorded figures.

## Status

The design is **not signed off**, and release 1.0 is not made. What stands, level by level:

- Base revision. `grd_lane` and `grd_kernel` pass the sign-off command whole: `SIGNOFF PASS` (28 checks each,
  run 13). The top `gyantse_grd` was routed in run 14. Its whole sign-off run ended `SIGNOFF FAIL` (23 groups
  passed; failed: routing, lvs, clocks, electrical; open: ir, slack), on pending rows of run 12 with nothing left
  under them (capacitance, port skew, the two shorts) and on two misses that had no row yet; with the rows
  written, `--only routing,lvs,slack,clocks,electrical,ir,grid,levels` on the same database reads `SIGNOFF
  PARTIAL` with every miss open and grid, clocks and levels passed. Its misses are
  the `vis_` pin registers' hold (-40.8 ps at SS, 19 endpoints; -29.9 ps at FF, 31) and setup (-9.8 ps, one
  endpoint), the `vis_credit` output (-0.7 ps), two slew pins (491 ps against 320 ps) on the FIFO-to-strip wires,
  one M6 short at `u_lane0`'s edge, and the two `tool:` rows (the command's drop model and its well tracing), each
  listed in `signoff/pending` with its cause. Flat timing across the levels shows the same `vis_` misses and
  nothing else (every path between levels passes in both modes at WC and BC).
- Narrowed revision. `grd_kernel` passes whole: `SIGNOFF PASS` (29 checks, run 14). `grd_lane` passes whole:
  `SIGNOFF PASS` (29 checks, recorded, run 15): its banks now stand on the south edge with the strip of rows
  between banks and caches (`flow/grd_lane/narrowed_macros.tcl`), so detailed routing ends with 0 violations,
  and its ECO stage took setup to +15.7 ps and three slew pins under the limit with 4 threshold swaps. The
  narrowed top was not built, so the pin comparison was not run on final databases.
- Run 15 (base top, not finished): the flow now gives every `vis_` bit one path and sizes each pin register's
  delay cell as sign-off times it (`flow/gyantse_grd/slice.tcl`, `port_hold.tcl`); on the tree's estimate the
  worst `vis_` slack went from -1.7 to +13.6 ps. The run was stopped at global route when the session's time
  ran out; the figures above for the base top are still run 14's.

Figures come from these runs: the base partitions from the flow of commit 847a2b6 (run 13), the base top from
the flow of commit 925fc26 (run 14), in which the ECO stage was stopped after its threshold swaps and the supply
pins of 874 hold cells were joined to their nets outside the flow on the final database (the flow's fix is commit f668037),
the narrowed kernel from the flow of commit de994c2 (run 14), and the narrowed lane from the flow of commit
0940668 (run 15; detailed routing on 6 threads, its first stages built under a trial variant name and moved). The testbench, coverage and mutant figures come
from `make ci` on a clean clone of commit 50438b3 (18 checks passed).

The table compares the targets with what has been measured.

| target | limit | base revision | narrowed revision | where |
|---|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C | setup slack: lane +58.3 ps, kernel +37.7 ps (run 13); top -9.8 ps, one `vis_` endpoint (run 14) | kernel +32.1 ps; lane and top not routed clean or not built | runs 13, 14 |
| hold, every corner | no negative slack | lane +9.3 ps, kernel +0.88 ps at FF (run 13); top -40.8 ps at SS, -29.9 ps at FF, `vis_` pin registers only (run 14) | kernel +1.8 ps | runs 13, 14 |
| throughput, four lanes busy | at most 8.0 cycles per visibility | 8.00 (`bench_cycles_per_vis`) | the same netlist | sign-off bench |
| placed cells | about 114,000 | 4 x 21,316 (lane) + 39,052 (kernel) + 20,426 (top) = 144,742 standard cells without fill and taps, 27% over the plan (specification, section 8) | the same netlist | runs 13, 14 |
| start utilization | 50% per partition within one point (base), at most 56% (narrowed) | lane 49.87%, kernel 49.90% | lane 52.1% (before run 15's bank row; not measured again), kernel 52.3% | runs 13, 14 |
| outline | about 1.6 : 1; narrowed 0.96 x 280.8 um | 451.3 x 280.8 um (1.61 : 1) | 451.3 x 269.46 um (partitions 163.08 x 128.25 and 88.99 x 128.25 um) | runs 05, 13 |
| channels | at most 12.00 um | 11.88 um, all four | the same | runs 13, 14 |
| clock arrival (SS, no derate) | top registers at their mean, partitions balanced to it | top registers 572.9 ps mean (spread 71.5), port registers 559 to 593 ps, lanes' registers 585 ps mean, kernel's 618 ps mean | not built | run 14 |
| SLVT share | at most 28% of cells | lane 24.2%, kernel 13.1%, top 0% | kernel as signed off | runs 13, 14 |
| IR drop | at most 3% per rail, shared: 2% a partition, 1% the top | lane 1.66%, kernel 0.28%; top: own check 0.75%, the command's one-node model 2.25% and 2.60% (`tool:` row) | kernel 0.25% | runs 13, 14 |
| DRC, LVS | clean | lane and kernel clean (run 13); top: 1 M6 short at `u_lane0`'s edge, the DRC deck passes on the command's sample of 267 windows; LVS traced without shorts, wells read untapped inside the partitions (`tool:` row) | kernel clean | runs 13, 14 |
| testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | pass at every level: lines 99.8 / 100 / 99.5%; mutants 100 and 90% (top), 100 and 90% (lane), 96.7 and 90% (kernel, control logic 18/20) | the same RTL | `make ci`, run 06 |

Pin comparison (`scripts/compare_pins.py` on both revisions' final databases): not run, since the narrowed top was not built. The script passed on the two revisions' floorplans and failed on a moved pin (run 13).

## Building

The flow runs OpenROAD-flow-scripts (in `$FLOW_HOME`) on the ASAP7 kit, driven by make. Build results go to
`build/`, which may be a link to a cache folder. Each stage is keyed on the content of its inputs.

| command | result |
|---|---|
| `make final-grd_lane`, `make final-grd_kernel` | a partition from synthesis through scan stitching, clock tree, routing and fill to GDS |
| `make abstract-grd_lane`, `make abstract-grd_kernel` | the routed partition's LEF and Liberty views, one session a corner |
| `make eco-grd_lane`, `make eco-grd_kernel` | the hold ECO on the routed partition (`flow/lib/hold_eco.py`, report `5_4_hold_eco.rpt`); `make final-LEVEL` runs it |
| `make final-gyantse_grd` | the top to GDS with the partitions as hard macros (after their views), through its routed-database ECO stage (`make eco-gyantse_grd`, report `5_4_hold_eco.rpt`) |
| `make handoff`, `make handoff-docs` | the hand-off files of every level under `build/handoff/VARIANT/` (GDS, LEF, Liberty a corner, netlist, SPEF, SDC a mode) and the generated pin and port budget documents |
| `make signoff` | every level of both revisions from a clean checkout to GDS, ECO stages included, then `scripts/signoff.sh`: the sign-off command whole at every level of each revision, the own checks on each, and the pin comparison (summary in `build/signoff_all/summary.txt`) |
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

Own checks, each shown to fail on a bad input (runs 09 to 11 and 13); each takes `--revision` where it reads a revision's results:

| script | checks | state |
|---|---|---|
| `scripts/check_scan_shift.py --level LEVEL` | traces every chain of the final netlist and shifts longest + 64 random bits through all of them | pass on run 14's assembled final netlists (24 chains, 1,426 shift cycles) and the narrowed kernel's (4 chains); fails on a broken chain (run 10) |
| `scripts/check_four_state.sh` | Icarus run of the RTL with X kept; no control output unknown after reset | pass, in CI with its failure when reset is skipped |
| `scripts/check_floorplan.tcl` | placement and floorplan targets of a level: utilization against the revision's rule, macro orientation, pin edges and windows, and at the top five partitions with four channels of at most 12.00 um | pass on the lane's placement and the top's floorplan in CI; fails on a macro turned R90 and on a channel of 12.01 um (CI) |
| `scripts/flat_timing.sh` | the assembled design, each level's netlist and SPEF, both modes at WC and BC, inter-partition paths, `iss_hold` and each partition interface; port budgets from the top's own registers, as in the top's sign-off run | run 14: fails on the `vis_` pin registers alone (func WC setup -11.4 ps, hold -40.7 ps; func BC hold -29.5 ps; shift WC/BC hold -38.9/-31.8 ps); every path between levels passes, the worst `iss_hold` setup +187.6 ps and hold +107.7 ps |
| `scripts/figures.sh` | start utilization against the revision's rule, channels, clock arrival by sink class, hold cells per level, SLVT share, cell counts | pass on run 14's final databases: start utilization 49.87% and 49.90%, channels 11.88 um, sink classes of the assembled design, hold cells (top 2,709 with 330 drivers at its final stage) |
| `scripts/check_macro_ir.py` | the top's static drop at macro and partition pins, each macro's current spread along its pin shapes over the top's wiring, M7 pins as sources | pass on run 14's top: worst 0.75% at the FIFO macro, partitions at most 0.28%; fails on scaled current, a tighter limit and a database without a lane's V6 vias (runs 09, 11) |
| `scripts/check_partition_wells.py` | every n-well of the partitions and the top, in the merged GDS, reaches a tap cell | pass on run 14's merged GDS; fails when a cell's taps are deleted (runs 09, 11) |
| `scripts/compare_pins.py` | the west, east and south pins of the two revisions' tops keep name, layer and shape, the north pins their order | pass on the two revisions' floorplans; fails on a moved pin (run 13); not run on final databases (no narrowed top) |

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
  stages left out. The shift simulation passes through all 24 chains of run 14's assembled final netlists (1,426
  cycles a chain), and through the narrowed kernel's 4 chains.
- `grd_lane` and `grd_kernel` (base): `SIGNOFF PASS` on a rebuild from a clean build folder, the kernel after its
  hold ECO (run 13). `grd_kernel` (narrowed): `SIGNOFF PASS`, 29 checks, from the base's stitched netlist (run 14).
- Floorplan: channels of 11.88 um, checked at 12.00 um; start utilization 49.9% in both partitions against 50%;
  the narrowed partitions place at 52.1% and 52.3% against at most 56% (run 13).
- `grd_lane` (narrowed): `SIGNOFF PASS`, 29 checks, recorded: banks on the south edge, detailed routing clean,
  ECO with setup and slew swaps (run 15).
- Top routing (review finding R9): the channels are kept from the global placer and the pins keep off the
  straps' tracks; global route ends with 2 overflowing gcell edges (223 in run 13) and detailed routing with
  one violation, an M6 short at `u_lane0`'s edge (run 14).
- Top clock: one trunk buffer ahead of every top sink makes the balancing delay one shared chain (mean arrival
  827 -> 640 to 655 ps at SS at the tree), `tile_tready`'s local loads are driven from its pin buffer, the `vis_` pin
  registers stand together near the register tree (specification, section 7.6); the routed top has an ECO stage
  timed one corner at a time as sign-off times it (run 14).
- Flows for the narrowed revision (`REVISION=narrowed`, from the base's stitched netlist), its sign-off
  configurations and the pin comparison; `make signoff` over both revisions; hand-off (`make handoff`).

Open:
- Top, base revision: the `vis_` pin registers' window (hold -40.8 ps at SS and -29.9 ps at FF, setup -9.8 ps),
  the `vis_credit` output (-0.7 ps), two slew pins and one M6 short, as `signoff/pending` gives them with their
  causes. Three placements of the pin registers were tried (runs 13 and 14); the routed ECO stage's delay cells,
  which time each corner as sign-off does, need an incremental route of the whole top that did not finish in the
  run's time. The stage ran with its threshold swaps alone.
- `tool:` rows at the top, tried again with signoff 1.6d in run 14 with the same figures: the command's drop model
  (2.25% and 2.60%; `scripts/check_macro_ir.py` stands in and passes at 0.75%) and its well tracing inside the
  partitions (3,036 n-wells; `scripts/check_partition_wells.py` stands in and passes).
- Narrowed revision: the top, its sign-off, own checks, hand-off and the pin comparison on final databases
  were not made. The narrowed lane is signed off (run 15).
- Base partitions: the ECO scripts changed after run 13 (setup swaps, slew entries), so `make` reruns their ECO
  and finishing stages; their figures are run 13's.
- Hand-off: the base revision's views of every level are made from run 14's data (`make handoff-docs`, which
  also wrote `doc/pins_base.rst` and `doc/port_budgets.rst` with the flat slack); the narrowed revision's are not.
- Clock latency: the kernel's own insertion (414 to 436 ps behind one ICGx1) still sets the top's mean arrival;
  its gate and root buffer are the next step (specification, section 7.6).
- `make signoff` over both revisions from a clean checkout was not run; release 1.0 is not made.
- No limit was found to misstate the requirements.
