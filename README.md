# Gyantse-GRD

Gyantse-GRD is a W-projection visibility gridder with on-the-fly kernel synthesis, for a radio-telescope imaging
accelerator, in ASAP7 at 1.06 GHz (943 ps). Visibilities arrive on a valid/credit stream sorted by w bin and
32 x 32-cell tile. The top level dispatches each one to the lane that owns its tile and checks its w bin against
four kernel caches. On a miss the kernel partition builds the bin's 1,024 taps (taper times chirp, a 32-point
streaming FFT over rows and columns through a corner-turn buffer) and broadcasts them into all four lanes'
caches. Each lane multiplies the visibility by 64 taps, two cells a cycle, and accumulates into its tile, which it
drains as 256 beats of 256 bits on an AXI4-Stream port. The block is hardened in three levels: four `grd_lane`
instances, one `grd_kernel` and the top `gyantse_grd`, with 51 SRAM macros.

![Routed base top (run 19): lanes at the corners, kernel north centre, the top logic in the top region south of it and in the east strip](doc/images/gyantse_grd_final.png)

The routed partitions: `doc/images/grd_lane_final.png`, `doc/images/grd_kernel_final.png`.

The documents are the specification (`doc/specification.rst`), the interface (`doc/interface.rst`) and the design
review (`doc/design_review.rst`). Run records are in `runs/`; `runs/signoff.csv` holds the sign-off command's
recorded figures.

## Status

The design is **not signed off**, and release 1.0 is not made: every level meets timing and every limit but
two, and those two are the sign-off command's own readings at the top (`tool:` rows), which it cannot yet
judge for this design. The figures come from run 19 (`runs/19_routed_eco_delay_cells.rst`): both tops rebuilt
from synthesis with delay cells in the routed ECO and setup swaps that reach the worst paths, then one
`SIGNOFF_RECORD=1 make signoff` on commit 41ffcbe with the run's build folder (every stage whose inputs' content
had changed was redone; not an empty folder).

| level | base revision | narrowed revision |
|---|---|---|
| `grd_lane` | `SIGNOFF PASS` (27 passed) | `SIGNOFF PASS` (29 passed) |
| `grd_kernel` | `SIGNOFF PASS` (27 passed) | `SIGNOFF PASS` (29 passed) |
| `gyantse_grd` | `SIGNOFF OPEN` (27 passed; open: ir, lvs, both `tool:` rows) | `SIGNOFF OPEN` (28 passed; open: ir, lvs, both `tool:` rows) |

- Both tops: setup, hold, slew, capacitance, clock and port skew, clock slew, routing (0 violations), the DRC
  deck, grid, power, equivalence, crossings, gate simulation and mutants pass; in the narrowed revision also the
  frozen netlist and pin order. Base setup +6.4 ps at SS and hold +2.0 ps at FF; narrowed +5.1 ps and +2.2 ps.
- Open at the top, each a `tool:` row in `signoff/pending`, tried again in this run with signoff 1.6d: the
  command's drop model (2.25% and 2.60% base, 2.35% and 2.71% narrowed, at `u_lane2`, against 1%;
  `scripts/check_macro_ir.py` stands in and passes, worst 0.75%) and its well tracing (3,048 and 3,051 n-wells
  read untapped inside the partitions; `scripts/check_partition_wells.py` stands in and passes).
- Pin comparison on the two revisions' final databases: `PINS PASS` (66 west, 268 east and 51 south pins the
  same, 83 north pins in order). Four-state check: `PASS`.
- Own checks on run 19's final data, both revisions: scan shift through every level `PASS`, macro drop
  `MACRO IR PASS` (worst 0.75%), wells `WELLS PASS`, figures pass (start utilization, channels 11.88 um). Flat
  timing reads the figures of sign-off in both modes at WC and BC (base setup +6.4 ps and hold +2.0 ps,
  narrowed +5.1 ps and +2.2 ps), on the same port references, and every path between levels passes. In
  `make signoff` it had read a `shift`-mode hold miss on the `vis_` pin registers that sign-off did not
  (-0.2 ps base, -4.8 ps narrowed): it ranked the registers by their late arrival alone, and read the ICG
  cells' Liberty as given, which leaves the registers behind the top's clock gates unclocked in `shift`. Both
  are fixed, and the figures here come from `scripts/flat_timing.sh` run again on the same data.

Figures come from run 19: the tops' stages from synthesis to route on the flow of commit b7c6f11, their ECO and
final stages on 99c0118, the partitions' stages as in run 17 (their ECO, final and view stages ran again on
99c0118 to the same databases and views), the recorded sign-off runs and own checks from `make signoff` on
41ffcbe (whose pending rows they read; the `tool:` rows' texts carry run 19's figures since 836b028), flat timing from `scripts/flat_timing.sh` with the scripts of b3ddb1e. The testbench, coverage and mutant figures come from `make ci` on a clean clone of commit b3ddb1e
(18 checks passed, 702 s, with empty HOME); later commits change only the README and the layout of a table in the run 19 record.

The table compares the targets with what has been measured.

| target | limit | base revision | narrowed revision | where |
|---|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C | setup slack: lane +58.3 ps, kernel +37.7 ps, top +6.4 ps | lane +15.7 ps, kernel +32.1 ps, top +5.1 ps | run 19 |
| hold, every corner | no negative slack | lane +9.3 ps, kernel +0.88 ps, top +2.0 ps | lane +8.6 ps, kernel +1.8 ps, top +2.2 ps | run 19 |
| slew, capacitance, clock slew | 320 ps, Liberty limits, 60 ps at TT | met at every level | met at every level | run 19 |
| throughput, four lanes busy | at most 8.0 cycles per visibility | 8.00 (`bench_cycles_per_vis`) | the same netlist | sign-off bench |
| placed cells | about 114,000 | 4 x 21,316 (lane) + 39,052 (kernel) + 21,270 (top) = 145,586 standard cells without fill and taps, 28% over the plan (specification, section 8) | the same netlist; 4 x 22,297 + 39,380 + 20,835 after its own repair | run 19 figures |
| start utilization | 50% per partition within one point (base), at most 56% (narrowed) | lane 49.87%, kernel 49.90% | lane 52.14%, kernel 52.34% | run 19 figures |
| outline | about 1.6 : 1; narrowed 0.96 x 280.8 um | 451.3 x 280.8 um (1.61 : 1) | 451.3 x 269.46 um | runs 05, 16 |
| channels | at most 12.00 um | 11.88 um, all four | the same | run 19 figures |
| clock arrival (SS, no derate) | top registers at their mean, partitions balanced to it | top registers 571.9 ps mean (spread 44.1), port registers 571.7 to 593.8 ps | top registers 581.9 ps mean (spread 43.4), port registers 563.7 to 602.0 ps | run 19 figures |
| SLVT share | at most 28% of cells | lane 24.2%, kernel 13.1%, top 0% | lane 23.1%, kernel 12.9%, top 0% | run 19 figures |
| IR drop | at most 3% per rail, shared: 2% a partition, 1% the top | lane 1.66%, kernel 0.28%; top: own check 0.75%, the command's one-node model 2.25% and 2.60% (`tool:` row) | own check 0.75%; the command's 2.35% and 2.71% (`tool:` row) | runs 13, 19 |
| DRC, LVS | clean | lane and kernel clean; top: DRC deck and routing pass (0 violations), LVS connectivity passes, wells read untapped inside the partitions (`tool:` row) | partitions clean; top: DRC deck and routing pass (0 violations), LVS connectivity passes, wells (`tool:` row) | run 19 |
| testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | pass at every level: lines 99.8 / 100 / 99.5%; mutants 100 and 90% (top), 100 and 90% (lane), 96.7 and 90% (kernel, control logic 18/20) | the same RTL | `make ci`, run 06 |

Pin comparison (`scripts/compare_pins.py` on both revisions' final databases of run 19): `PINS PASS` (66 west, 268 east and 51 south pins the same, 83 north pins in order). It failed on
a moved pin (run 13).

## Building

The flow runs OpenROAD-flow-scripts (in `$FLOW_HOME`) on the ASAP7 kit, driven by make. Build results go to
`build/`, which may be a link to a cache folder. Each stage is keyed on the content of its inputs.

| command | result |
|---|---|
| `make final-grd_lane`, `make final-grd_kernel` | a partition from synthesis through scan stitching, clock tree, routing and fill to GDS |
| `make abstract-grd_lane`, `make abstract-grd_kernel` | the routed partition's LEF and Liberty views, one session a corner |
| `make eco-grd_lane`, `make eco-grd_kernel` | the hold ECO on the routed partition (`flow/lib/hold_eco.py`, report `5_4_hold_eco.rpt`); `make final-LEVEL` runs it |
| `make final-gyantse_grd` | the top to GDS with the partitions as hard macros (after their views), through its routed-database ECO stage (`make eco-gyantse_grd`, report `5_4_hold_eco.rpt`; its settings in `flow/gyantse_grd/eco.mk`, which keys the ECO stage alone) |
| `make handoff`, `make handoff-docs` | the hand-off files of every level under `build/handoff/VARIANT/` (GDS, LEF, Liberty a corner, netlist, SPEF, SDC a mode) and the generated pin and port budget documents |
| `make signoff` | every level of both revisions from a clean checkout to GDS, ECO stages included (the independent builds side by side, `SIGNOFF_JOBS`, default 4: the narrowed partitions once the base partitions are placed, the narrowed top once the base top is placed), then `scripts/signoff.sh`: the sign-off command whole at every level of each revision (the revisions side by side), the own checks on each, and the pin comparison (summary in `build/signoff_all/summary.txt`) |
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
| `scripts/check_scan_shift.py --level LEVEL` | traces every chain of the final netlist and shifts longest + 64 random bits through all of them | pass on run 19's final netlists of every level, both revisions (24 chains at the top, 1,426 shift cycles); fails on a broken chain (run 10) |
| `scripts/check_four_state.sh` | Icarus run of the RTL with X kept; no control output unknown after reset | pass, in CI with its failure when reset is skipped |
| `scripts/check_floorplan.tcl` | placement and floorplan targets of a level: utilization against the revision's rule, macro orientation, pin edges and windows, and at the top five partitions with four channels of at most 12.00 um | pass on the lane's placement and the top's floorplan in CI; fails on a macro turned R90 and on a channel of 12.01 um (CI) |
| `scripts/flat_timing.sh` | the assembled design, each level's netlist and SPEF, both modes at WC and BC, inter-partition paths, `iss_hold` and each partition interface; port budgets from the top's own registers, ranked by the middle of their early and late arrival as sign-off ranks them; ICG libraries read with the enable condition of their falling-only arc dropped, so that gated registers are clocked in `shift` (the copy fails on a library whose ICG cells lack it) | run 19, after both fixes: base setup +6.4 ps and hold +2.0 ps, narrowed +5.1 ps and +2.2 ps, both modes, the references those of sign-off; every path between levels passes, the worst setup +6.8 ps (narrowed) and hold +29.7 ps (narrowed), base +71.9 and +31.6 ps |
| `scripts/figures.sh` | start utilization against the revision's rule, channels, clock arrival by sink class, hold cells per level, SLVT share, cell counts | pass on run 19's final databases, both revisions: start utilization 49.87% and 49.90% (base), 52.14% and 52.34% (narrowed), channels 11.88 um, sink classes of the assembled design, hold cells (base top 3,234 with 499 drivers at its final stage; the routed ECO's 7 `eco_hold` cells fall in none of its columns) |
| `scripts/check_macro_ir.py` | the top's static drop at macro and partition pins, each macro's current spread along its pin shapes over the top's wiring, M7 pins as sources | pass on run 19's tops, both revisions: worst 0.75% at the FIFO macro; fails on scaled current, a tighter limit and a database without a lane's V6 vias (runs 09, 11) |
| `scripts/check_partition_wells.py` | every n-well of the partitions and the top, in the merged GDS, reaches a tap cell | pass on run 19's merged GDS, both revisions; fails when a cell's taps are deleted (runs 09, 11) |
| `scripts/compare_pins.py` | the west, east and south pins of the two revisions' tops keep name, layer and shape, the north pins their order | PINS PASS on run 19's final databases (66 west, 268 east, 51 south the same, 83 north in order); fails on a moved pin (run 13) |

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
  stages left out. The shift simulation passes through all 24 chains of run 19's final netlists, both revisions.
- `grd_lane` and `grd_kernel`, both revisions: `SIGNOFF PASS` in run 19's `make signoff`, on the same final
  databases as run 17's rebuild from an empty build folder.
- Floorplan: channels of 11.88 um, checked at 12.00 um; start utilization 49.9% in both partitions against 50%;
  the narrowed partitions at 52.14% and 52.34% against at most 56%.
- Both tops, run 19: every timing item met (base setup +6.4 ps, hold +2.0 ps; narrowed +5.1 ps, +2.2 ps), with
  the routed ECO's delay cells routed clean once the clock tree's non-default rules come off for its route, the
  launch register and refused swaps in its setup rounds, and smaller `vis_` window delay cells in the narrowed
  top; routing with 0 violations; every slew, capacitance and clock limit; the DRC deck, grid, LVS
  connectivity and, in the narrowed revision, the frozen netlist and pin order. The slack rows are gone from
  `signoff/pending`.
- The top's ECO settings live in `flow/gyantse_grd/eco.mk`, which keys the ECO stage alone.
- `make signoff` runs the independent builds and the two revisions' sign-off runs side by side; run 19 ran it
  as one command (with the run's build folder).
- Pin comparison on final databases: `PINS PASS` (66 west, 268 east and 51 south pins the same, 83 north pins
  in order) (run 19). Hand-off views of both revisions (`make handoff`, `make handoff REVISION=narrowed`)
  rebuilt from run 19's data; the pin lists of both revisions (`doc/pins_base.rst`, `doc/pins_narrowed.rst`) and
  the port budgets of each (`doc/port_budgets_base.rst`, `doc/port_budgets_narrowed.rst`) generated from it
  (`make handoff-docs`).
- Review findings R1 to R10 and S1 to S4 show their covering test or run (`doc/design_review.rst`).
- Flat timing takes sign-off's port references and times the gated registers in `shift` (run 19): it reads
  the same figures as sign-off at every level boundary.

Open:
- Both tops stand `SIGNOFF OPEN` on the two `tool:` rows alone: the command's drop model, which puts each
  partition's whole current into one node per pin shape (`scripts/check_macro_ir.py` stands in and passes,
  0.75%), and its well tracing, which reads the partitions' n-wells untapped in the merged GDS while their own
  whole runs pass the item (`scripts/check_partition_wells.py` stands in and passes). Only `SIGNOFF PASS` is
  signed off, so the design is not.
- Clock latency: the kernel's own insertion (402.7 ps mean) still sets the top's mean arrival; its gate and root
  buffer are the next step (specification, section 7.6). Shortening it changes the kernel's views and reruns
  both tops from synthesis, and was not taken up in the closing run.
- The release run, `make signoff` from an empty build folder on a clean checkout, was not made, and release 1.0
  is not made.
- No limit was found to misstate the requirements.
