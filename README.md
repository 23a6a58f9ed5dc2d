# Gyantse-GRD

Gyantse-GRD is a W-projection visibility gridder with on-the-fly kernel synthesis, for a radio-telescope imaging
accelerator, in ASAP7 at 1.06 GHz (943 ps). Visibilities arrive on a valid/credit stream sorted by w bin and
32 x 32-cell tile. The top level dispatches each one to the lane that owns its tile and checks its w bin against
four kernel caches. On a miss the kernel partition builds the bin's 1,024 taps (taper times chirp, a 32-point
streaming FFT over rows and columns through a corner-turn buffer) and broadcasts them into all four lanes'
caches. Each lane multiplies the visibility by 64 taps, two cells a cycle, and accumulates into its tile, which it
drains as 256 beats of 256 bits on an AXI4-Stream port. The block is hardened in three levels: four `grd_lane`
instances, one `grd_kernel` and the top `gyantse_grd`, with 51 SRAM macros.

![Routed base top (run 18): lanes at the corners, kernel north centre, the top logic in the top region south of it and in the east strip](doc/images/gyantse_grd_final.png)

The routed partitions: `doc/images/grd_lane_final.png`, `doc/images/grd_kernel_final.png`.

The documents are the specification (`doc/specification.rst`), the interface (`doc/interface.rst`) and the design
review (`doc/design_review.rst`). Run records are in `runs/`; `runs/signoff.csv` holds the sign-off command's
recorded figures.

## Status

The design is **not signed off**, and release 1.0 is not made. Run 18 took both tops again from their clock
tree stage with one change for each of run 17's routed misses other than timing; the partitions' stage inputs
are those of run 17, and their recorded runs stand. The record is `runs/18_leaves_slew_spots_and_channels.rst`.

- Partitions, both revisions (run 17, from an empty build folder): `grd_lane` and `grd_kernel` `SIGNOFF PASS`
  (27 passed each in the base, 29 in the narrowed revision).
- Base top, whole run recorded: `SIGNOFF OPEN` (26 passed; open: slack, ir, lvs). Routing (0 violations),
  the DRC deck, the electrical limits and the clock limits pass: run 17's slew net and clock pin
  are met. Open under pending rows with their causes (`signoff/pending`): setup -7.6 ps at SS on one output
  slice endpoint (`u_drain.read_pointer[1]` to `tile_tdata[209]`), and hold -4.3 ps at FF on 5 endpoints (three
  scan hops between FIFO entry groups, two `vis_` pin registers) and -1.3 ps at TT on one; the two `tool:` rows
  (the command's drop model and its well tracing; the same figures as before, and the own checks that stand in
  pass). Run 17 had met setup (+5.2 ps) and hold (+4.0 ps) and missed the slew and clock slew limits.
- Narrowed top, whole run recorded: `SIGNOFF OPEN` (27 passed; open: slack, ir, lvs). Routing (0
  violations: the two nets at the kernel's south-west corner are gone, with no overflow at global route), the
  DRC deck, the electrical and clock limits, the frozen netlist and pin order pass. Open under
  pending rows: setup -1.7 ps at SS on `vis_data[12]`, hold -8.5 ps at FF on 6 `vis_` pin registers (their
  leaf arrives 66 ps after the reference register at FF, and routing took about 28 ps of hold from the worst
  bit against the global route's reading), and the two `tool:` rows.
- Pin comparison on the two revisions' final databases of run 18: `PINS PASS` (66 west, 268 east and 51 south pins the same, 83 north pins in order). Four-state check: `PASS`.
- Own checks on run 18's final data, both revisions: scan shift through every level (24 chains at the top,
  1,426 cycles, `PASS`), macro drop (`MACRO IR PASS`, worst 0.75%), partition wells (`WELLS PASS`), figures
  (start utilization, channels 11.88 um: pass). Flat timing reads the same misses as sign-off: base `func` WC
  setup -7.6 ps (1 endpoint), BC hold -4.4 ps (5), `shift` BC hold -5.7 ps (3); narrowed `func` WC setup -1.6
  ps (1), BC hold -9.4 ps (6), `shift` BC hold -14.4 ps (8). Every path between levels passes in both (base:
  worst setup +71.9 ps, hold +31.6 ps; narrowed: +6.7 ps and +34.4 ps, `iss_hold` among them).

Figures come from run 18. The tops' stages from global route to final ran on the flow files of commit c5e43fe,
their clock tree stage on fa5c0a7 (no later commit changed its inputs), their earlier stages and the partitions
on the commits of run 17, which the record names; the recorded sign-off runs read the pending rows of commit
3d7a24a. The testbench, coverage and mutant figures come from `make ci` on a clean clone of commit 297749b
(18 checks passed, 487 s, with empty HOME); later commits change only the README.

The table compares the targets with what has been measured.

| target | limit | base revision | narrowed revision | where |
|---|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C | setup slack: lane +58.3 ps, kernel +37.7 ps, top -7.6 ps on 1 endpoint (pending) | lane +15.7 ps, kernel +32.1 ps, top -1.7 ps on 1 endpoint (pending) | runs 17, 18 |
| hold, every corner | no negative slack | lane +9.3 ps, kernel +0.88 ps, top -4.3 ps at FF on 5 endpoints and -1.3 ps at TT on 1 (pending) | lane +8.6 ps, kernel +1.8 ps, top -8.5 ps at FF on 6 endpoints (pending) | runs 17, 18 |
| slew, capacitance, clock slew | 320 ps, Liberty limits, 60 ps at TT | met at every level | met at every level | runs 17, 18 |
| throughput, four lanes busy | at most 8.0 cycles per visibility | 8.00 (`bench_cycles_per_vis`) | the same netlist | sign-off bench |
| placed cells | about 114,000 | 4 x 21,316 (lane) + 39,052 (kernel) + 21,263 (top) = 145,579 standard cells without fill and taps, 28% over the plan (specification, section 8) | the same netlist; 4 x 22,297 + 39,380 + 20,827 after its own repair | run 18 figures |
| start utilization | 50% per partition within one point (base), at most 56% (narrowed) | lane 49.87%, kernel 49.90% | lane 52.14%, kernel 52.34% | run 18 figures |
| outline | about 1.6 : 1; narrowed 0.96 x 280.8 um | 451.3 x 280.8 um (1.61 : 1) | 451.3 x 269.46 um | runs 05, 16 |
| channels | at most 12.00 um | 11.88 um, all four | the same | run 18 figures |
| clock arrival (SS, no derate) | top registers at their mean, partitions balanced to it | top registers 571.9 ps mean (spread 44.1), port registers 571.7 to 593.8 ps | top registers 581.9 ps mean (spread 43.3), port registers 563.7 to 601.9 ps | run 18 figures |
| SLVT share | at most 28% of cells | lane 24.2%, kernel 13.1%, top 0% | lane 23.1%, kernel 12.9%, top 0% | run 18 figures |
| IR drop | at most 3% per rail, shared: 2% a partition, 1% the top | lane 1.66%, kernel 0.28%; top: own check 0.75%, the command's one-node model 2.25% and 2.60% (`tool:` row) | own check 0.75%; the command's 2.35% and 2.71% (`tool:` row) | runs 13, 18 |
| DRC, LVS | clean | lane and kernel clean; top: DRC deck and routing pass (0 violations), LVS connectivity passes, wells read untapped inside the partitions (`tool:` row) | partitions clean; top: DRC deck and routing pass (0 violations), LVS connectivity passes, wells (`tool:` row) | runs 17, 18 |
| testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | pass at every level: lines 99.8 / 100 / 99.5%; mutants 100 and 90% (top), 100 and 90% (lane), 96.7 and 90% (kernel, control logic 18/20) | the same RTL | `make ci`, run 06 |

Pin comparison (`scripts/compare_pins.py` on both revisions' final databases of run 18): `PINS PASS` (66 west, 268 east and 51 south pins the same, 83 north pins in order). It failed on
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
| `scripts/check_scan_shift.py --level LEVEL` | traces every chain of the final netlist and shifts longest + 64 random bits through all of them | pass on run 18's final netlists, both revisions (24 chains at the top, 1,426 shift cycles), and on run 17's partitions; fails on a broken chain (run 10) |
| `scripts/check_four_state.sh` | Icarus run of the RTL with X kept; no control output unknown after reset | pass, in CI with its failure when reset is skipped |
| `scripts/check_floorplan.tcl` | placement and floorplan targets of a level: utilization against the revision's rule, macro orientation, pin edges and windows, and at the top five partitions with four channels of at most 12.00 um | pass on the lane's placement and the top's floorplan in CI; fails on a macro turned R90 and on a channel of 12.01 um (CI) |
| `scripts/flat_timing.sh` | the assembled design, each level's netlist and SPEF, both modes at WC and BC, inter-partition paths, `iss_hold` and each partition interface; port budgets from the top's own registers, as in the top's sign-off run | run 18: reads the tops' sign-off misses (base func WC setup -7.6 ps, BC hold -4.4 ps, shift BC hold -5.7 ps; narrowed func WC setup -1.6 ps, BC hold -9.4 ps, shift BC hold -14.4 ps); every path between levels passes, the worst setup +6.7 ps (narrowed, out of u_lane1) and hold +31.6 ps |
| `scripts/figures.sh` | start utilization against the revision's rule, channels, clock arrival by sink class, hold cells per level, SLVT share, cell counts | pass on run 18's final databases, both revisions: start utilization 49.87% and 49.90% (base), 52.14% and 52.34% (narrowed), channels 11.88 um, sink classes of the assembled design, hold cells (base top 3,234 with 499 drivers at its final stage) |
| `scripts/check_macro_ir.py` | the top's static drop at macro and partition pins, each macro's current spread along its pin shapes over the top's wiring, M7 pins as sources | pass on run 18's tops, both revisions: worst 0.75% at the FIFO macro; fails on scaled current, a tighter limit and a database without a lane's V6 vias (runs 09, 11) |
| `scripts/check_partition_wells.py` | every n-well of the partitions and the top, in the merged GDS, reaches a tap cell | pass on run 18's merged GDS, both revisions; fails when a cell's taps are deleted (runs 09, 11) |
| `scripts/compare_pins.py` | the west, east and south pins of the two revisions' tops keep name, layer and shape, the north pins their order | PINS PASS on run 18's final databases (66 west, 268 east, 51 south the same, 83 north in order); fails on a moved pin (run 13) |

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
  stages left out. The shift simulation passes through all 24 chains of run 18's final netlists, both revisions.
- `grd_lane` and `grd_kernel`, both revisions: `SIGNOFF PASS` on run 17's rebuild from an empty build folder,
  with the figures of the earlier runs to the last digit.
- Floorplan: channels of 11.88 um, checked at 12.00 um; start utilization 49.9% in both partitions against 50%;
  the narrowed partitions at 52.14% and 52.34% against at most 56%.
- Both tops, run 18: routing with 0 violations and no overflow at global route (the narrowed top's nets at the
  kernel's south-west corner gone with M5 and M7 at a global-route adjustment of 0.10); every slew,
  capacitance and clock slew limit met (BUFx12f clock leaves for large register groups, the `pclk` leaf split
  passing over dummy loads, the slew step's BUFx12f drivers and its buffers at free spots round the blocks);
  the DRC deck, grid, LVS connectivity and, in the narrowed revision, the frozen netlist and pin order pass.
- Routed top ECO: threshold swaps timed one mode and corner at a time (run 18: setup -82.1 -> -7.6 ps base,
  -52.8 -> -1.7 ps narrowed), a clock ECO on a gate's own clock buffers, supply pins joined.
- Pin comparison on final databases: `PINS PASS` (66 west, 268 east and 51 south pins the same, 83 north pins in order) (run 18). Hand-off views of both revisions (`make handoff`,
  `make handoff REVISION=narrowed`) rebuilt from run 18's data; the pin lists of both revisions
  (`doc/pins_base.rst`, `doc/pins_narrowed.rst`) and the port budgets of each (`doc/port_budgets_base.rst`,
  `doc/port_budgets_narrowed.rst`) generated from it (`make handoff-docs`).
- Review finding R9 (the channel beside the kernel): closed with run 18's routing.

Open:
- Base top (`signoff/pending`): setup -7.6 ps on one output slice endpoint; hold -4.3 ps on three scan hops
  between FIFO entry groups and two `vis_` pin registers. The BUFx12f leaves that met the clock slew limit
  moved the entry groups' arrivals against each other; run 17, without them, met both.
- Narrowed top (`signoff/pending`): setup -1.7 ps on one `vis_` bit and hold -8.5 ps on six, behind a `vis_`
  leaf that hangs from a parent over 60 um away and came out later after routing than the global route read it.
- The routed ECO inserts no delay cell: the flops and window cells of these misses are at the slowest
  threshold the top uses, so their hold needs delay after routing. Run 18 found why the detailed router,
  entered again on a routed top, met some 740 violations: all are M1 and M2 spacing on the tree's nets, which
  carry a non-default rule of double spacing. With the rules taken off before the route (sign-off holds those
  nets to the LEF's spacing), the ECO's delay cells routed clean outside the flow and its own timing read hold
  met in both tops (base -4.3 -> +2.0 ps, narrowed -7.8 -> +2.2 ps), leaving each top its one setup item. The
  flow's ECO stage was not changed: the top's ECO recipe sits in `top.mk`, whose content keys every stage of the
  top, so the change needs a rerun of both tops from synthesis.
- `tool:` rows at the top, tried again with signoff 1.6d in run 18 with the same figures: the command's drop model
  (2.25% and 2.60% base, 2.35% and 2.71% narrowed; `scripts/check_macro_ir.py` stands in and passes) and its well
  tracing inside the partitions (3,036 and 3,051 n-wells; `scripts/check_partition_wells.py` stands in and
  passes).
- Clock latency: the kernel's own insertion (402.7 ps mean) still sets the top's mean arrival; its gate and root
  buffer are the next step (specification, section 7.6).
- `make signoff` as one command over both revisions was not run: run 17 built every level from an empty build
  folder as separate commands, and run 18 took the tops again from their tree. Release 1.0 is not made.
- No limit was found to misstate the requirements.
