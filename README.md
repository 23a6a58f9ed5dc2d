# Gyantse-GRD

Gyantse-GRD is a W-projection visibility gridder with on-the-fly kernel synthesis, for a radio-telescope imaging
accelerator, in ASAP7 at 1.06 GHz (943 ps). Visibilities arrive on a valid/credit stream sorted by w bin and
32 x 32-cell tile. The top level dispatches each one to the lane that owns its tile and checks its w bin against
four kernel caches. On a miss the kernel partition builds the bin's 1,024 taps (taper times chirp, a 32-point
streaming FFT over rows and columns through a corner-turn buffer) and broadcasts them into all four lanes'
caches. Each lane multiplies the visibility by 64 taps, two cells a cycle, and accumulates into its tile, which it
drains as 256 beats of 256 bits on an AXI4-Stream port. The block is hardened in three levels: four `grd_lane`
instances, one `grd_kernel` and the top `gyantse_grd`, with 51 SRAM macros.

<img src="doc/images/gyantse_grd_final.png" width="640" alt="Routed base top (run 28): lanes at the corners, kernel north centre, the top logic in the top region south of it and in the east strip">

The routed base top of run 28: lanes at the corners, the kernel north centre, the top logic in the top region
south of it and in the east strip. The routed partitions of run 26: `doc/images/grd_lane_final.png`,
`doc/images/grd_kernel_final.png`.

The documents are the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the
integration guide (`doc/integration.rst`) and the design review (`doc/design_review.rst`). Run records are in
`runs/`; `runs/signoff.csv` holds the sign-off command's recorded figures of run 28 at every level.

## Targets and measured results (commit 572202b)

Every figure in this section comes from run 28 (`runs/28_rail_stacks.rst`) and describes the design and flow of
commit **572202b**. Run 28 was `SIGNOFF_RECORD=1 make signoff` on a clean clone of 572202b with the build folder
of runs 26 and 27: every stage is keyed on the content of its inputs, so the partitions' stages were up to date
(no input of theirs differs from run 26's) and both tops were built again from the floorplan to GDS, ECO stage
included; then the sign-off command ran whole, with `--record`, at every level of both revisions, with every own
check (08:43 to 12:58 UTC). The design carries the table-write repair (a table-class write is accepted while
`TABLES_HELD` is 1) and `scan_en` timed in `shift` at every level. Later commits change no RTL, constraint or
flow file: d5e2bfc extends the testbench's `misses` case and adds the listed-fault check (run 29,
`runs/29_reference_count_fault.rst`), and the rest change documents and run records. `make ci` (`.ci/run`) on a
clean clone of 572202b with an empty HOME: 18 passed, 0 failed (678 s); on d5e2bfc: 20 passed, 0 failed (560 s).

**The design is not signed off.** All four partitions are `SIGNOFF PASS`. Both tops are `SIGNOFF OPEN`: every
timing, electrical, clock, routing, DRC-deck and function item passes, and two sections stay open. In ir, both
rails' items fail on the command's one-node partition model at `u_lane2` (`tool:` rows), where the own drop
check stands in: it passes in the base top (0.98%) and misses 1% on VDD in the narrowed top (1.04% at a skew
buffer at the west end of the rows east of the FIFO macro, a plain pending row). In lvs, the well tracing is a
`tool:` row. Only `SIGNOFF PASS` is signed off.

| target | limit | base revision | narrowed revision |
|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C | setup slack: lane +58.3 ps, kernel +33.5 ps, top +5.07 ps | lane +15.7 ps, kernel +40.7 ps, top +5.63 ps |
| hold, every corner | no negative slack | lane +9.3 ps, kernel +7.8 ps, top +0.80 ps | lane +8.6 ps, kernel +5.4 ps, top +0.99 ps |
| port skew | 47.15 ps at the port registers in `func`, every corner | top 33.5 ps at SS, worst of func's corners | top 20.2 ps at SS, worst of func's corners |
| slew, capacitance, clock slew | 320 ps, Liberty limits, 60 ps at TT | met at every level; top worst slew 297.5 ps at SS, clock slew 55.2 ps | met at every level; top worst slew 299.9 ps at SS, clock slew 55.9 ps |
| throughput, four lanes busy | at most 8.0 cycles per visibility | 8.00 (`bench_cycles_per_vis`, sign-off bench) | the same netlist |
| placed cells | about 114,000 | 4 x 21,316 (lane) + 38,432 (kernel) + 20,800 (top) = 144,496 standard cells without fill and taps, 27% over the plan (specification, section 8) | 4 x 22,297 + 38,594 + 21,424 = 149,206 after its own repair |
| start utilization | 50% per partition within one point (base), at most 56% (narrowed) | lane 49.87%, kernel 49.90% | lane 52.14%, kernel 52.34% |
| outline | about 1.6 : 1; narrowed 0.96 x 280.8 um | 451.3 x 280.8 um (1.61 : 1) | 451.3 x 269.46 um |
| channels | at most 12.00 um | 11.88 um, all four | the same |
| clock arrival (SS, no derate) | top registers at their mean, partitions balanced to it | top registers 488.5 ps mean (spread 49.5), port registers 455.0 to 518.6 ps | top registers 587.4 ps mean (spread 46.5), port registers 571.3 to 605.7 ps |
| SLVT share | at most 28% of cells | lane 24.2%, kernel 13.3%, top 0%, block 17.8% | lane 23.1%, kernel 13.2%, top 0%, block 17.2% |
| IR drop | at most 3% per rail, shared: 2% a partition, 1% the top | lane 1.66%, kernel 0.18%; top: own check VDD 0.98%, VSS 0.69%, macro pins 0.75%; the command's one-node partition model 2.25% and 2.60% | lane 1.56%, kernel 0.17%; top: own check VDD 1.04% (miss), VSS 0.96%, macro pins 0.75%; the command's 2.35% and 2.71% |
| DRC, LVS | clean | lane and kernel clean; top: DRC deck and routing pass (0 violations), LVS connectivity passes, wells read untapped inside the partitions (`tool:` row) | the same |
| testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | pass at every level: lines 100% (lane), 99.5% (kernel), 99.8% (top); mutants 100 and 90% (lane), 96.7 and 90% (kernel, control logic 18/20), 100 and 90% (top); the same on d5e2bfc's testbench (run 29), which also catches the reference-count fault | the same RTL |

The partitions' rows, the outline and the channels are unchanged from run 26; the testbench, coverage and mutant
row comes from the sign-off runs' bench, coverage and mutants items at every level (the kernel's surviving
control-logic mutants are argued in run 06), and in run 29 from the same items on d5e2bfc's testbench, run on
the RTL alone.

Sign-off by level (run 28):

| level | base revision | narrowed revision |
|---|---|---|
| `grd_lane` | `SIGNOFF PASS` (26 passed) | `SIGNOFF PASS` (28 passed) |
| `grd_kernel` | `SIGNOFF PASS` (26 passed) | `SIGNOFF PASS` (28 passed) |
| `gyantse_grd` | `SIGNOFF OPEN` (26 passed; open: ir, lvs) | `SIGNOFF OPEN` (27 passed; open: ir, lvs) |

- The `vis_` pin registers meet setup, hold and port skew in both modes at every corner. Their three late clock
  leaves hang on a branch buffer of their own fed from the register tree's root net
  (`flow/gyantse_grd/vis_leaf.tcl`). Hold there is the top's worst in both revisions and less than 1 ps over
  zero: +0.80 ps at `vis_data[47]` (base) and +0.99 ps at `vis_data[3]` (narrowed).
- The ECO stage's slew step gives a driver whose routed net has a pin over 300 ps at SS a stronger master and
  routes its net again: 1 driver in the base top, 4 in the narrowed top; worst slew 297.5 ps and 299.9 ps.
- Drop at the top's own cells, `scripts/check_macro_ir.py` with every source at once: every rail beside the
  `vis_` pins has its via stack to the VSS strap at x = 0.3 um, since pins on M3 and M4 at the west and east
  edges keep off the rails of the M5 straps within their reach (`flow/gyantse_grd/pins.tcl`). The worst cells of
  both revisions are BUFx12f skew buffers at the west end of the rows east of the FIFO macro (184.95 um, 25.9
  um): the top grid has no M5 strap inside the macro's halo, so those rails reach the grid only from x = 189.3
  um. There the base top reads 0.98% (VDD) and passes; the narrowed top reads 1.04% on VDD, a miss, and 0.96%
  on VSS.
- Own checks on run 28's data: scan shift through every chain at every level `PASS`, wells `WELLS PASS`, flat
  timing (base setup +4.5 ps and hold +1.5 ps, narrowed +4.1 ps and +1.0 ps, every path between levels passing),
  figures `FIGURES DONE`, four-state `PASS`, pin comparison `PINS PASS`.

## Release 1.0

Release 1.0 is commit a92f16c, built and signed off in run 20 (`runs/20_release.rst`): its four partitions were
`SIGNOFF PASS` and its tops `SIGNOFF OPEN` on the two `tool:` rows of the time (the command's drop model and its
well tracing). Its RTL lacks the table-write repair and it did not time `scan_en` in `shift`, so its figures,
which stand in its run record, do not describe the design above. It is the last release.

## Building

The flow runs OpenROAD-flow-scripts (in `$FLOW_HOME`) on the ASAP7 kit, driven by make. Build results go to
`build/`, which may be a link to a cache folder. Each stage is keyed on the content of its inputs.

| command | result |
|---|---|
| `make final-grd_lane`, `make final-grd_kernel` | a partition from synthesis through scan stitching, clock tree, routing and fill to GDS |
| `make abstract-grd_lane`, `make abstract-grd_kernel` | the routed partition's LEF and Liberty views, one session a corner |
| `make eco-grd_lane`, `make eco-grd_kernel` | the hold ECO on the routed partition (`flow/lib/hold_eco.py`, report `5_4_hold_eco.rpt`); `make final-LEVEL` runs it |
| `make final-gyantse_grd` | the top to GDS with the partitions as hard macros (after their views), through its routed-database ECO stage (`make eco-gyantse_grd`: threshold swaps and delay cells for hold and setup, report `5_4_hold_eco.rpt`, the clock-gate ECO, and stronger drivers for signal pins over 300 ps of slew with their nets routed again and the result timed, report `5_5_slew_eco.rpt`; its settings in `flow/gyantse_grd/eco.mk`, which keys the ECO stage alone) |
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

Own checks, each shown to fail on a bad input (runs 09 to 11, 13, 25, 27 to 29); each takes `--revision` where it reads a revision's results. The top's ECO stage counts the pins over 300 ps of slew on its output (`flow/gyantse_grd/slew_eco.tcl`, step `check`; it failed at 320 ps on run 26's narrowed top, run 27):

| script | checks | state |
|---|---|---|
| `scripts/check_scan_shift.py --level LEVEL` | traces every chain of the final netlist and shifts longest + 64 random bits through all of them | pass on the final netlists of every level, both revisions (run 28; 24 chains at the top, 1,426 shift cycles); fails on a broken chain (run 10) |
| `scripts/check_four_state.sh` | Icarus run of the RTL with X kept; no control output unknown after reset | pass, in CI with its failure when reset is skipped |
| `scripts/check_faults.sh` | each one-line RTL fault in `tests/faults.txt`, applied to a copy of the RTL, ends its named testbench run in `BENCH FAIL` | pass in CI (1 of 1 caught: the reference counts held at zero after reset, `misses`), with its failure on the same line with one space added, which no run can see (run 29) |
| `scripts/check_floorplan.tcl` | placement and floorplan targets of a level: utilization against the revision's rule, macro orientation, pin edges and windows, and at the top five partitions with four channels of at most 12.00 um | pass on the lane's placement and the top's floorplan in CI; fails on a macro turned R90 and on a channel of 12.01 um (CI) |
| `scripts/flat_timing.sh` | the assembled design, each level's netlist and SPEF, both modes at WC and BC, inter-partition paths, `iss_hold` and each partition interface; port budgets from the top's own registers, ranked by the middle of their early and late arrival as sign-off ranks them; ICG libraries read with the enable condition of their falling-only arc dropped, so that gated registers are clocked in `shift` (the copy fails on a library whose ICG cells lack it) | run 28: base setup +4.5 ps and hold +1.5 ps, narrowed +4.1 ps and +1.0 ps, both modes at WC and BC; every path into, out of and between partitions passes, the worst setup +4.5 ps (out of `u_lane1`) and hold +8.4 ps (base), +4.1 ps and +29.2 ps (narrowed) |
| `scripts/figures.sh` | start utilization against the revision's rule, channels, SLVT share of each level and of the block against 28%, clock arrival by sink class, hold cells per level, cell counts | pass on run 28's final databases, both revisions: start utilization 49.87% and 49.90% (base), channels 11.88 um, SLVT lane 24.2%, kernel 13.3%, top 0%, block 17.8% (narrowed 23.1%, 13.2%, 0%, 17.2%); fails on a lane database with 3,504 cells swapped to SLVT (45.2%, run 25) |
| `scripts/check_macro_ir.py` | the top's static drop at its own cells and at macro and partition pins, one network a net with every source at once: each cell's power on its M1 rail, each macro's and partition's current spread along its pin shapes, M7 pins as sources | run 28: passes on the base top (worst 0.98%, VDD, at a skew buffer at the west end of the rows east of the FIFO macro; VSS 0.69%) and fails on the narrowed top (VDD 1.04% at the same place; VSS 0.96%); macro pins 0.75%; it failed on run 27's tops at the `vis_` input buffers (VSS 1.14% and 1.50%), on scaled current, a tighter limit and a copy without 999 VSS vias (run 25) |
| `scripts/check_partition_wells.py` | every n-well of the partitions and the top, in the merged GDS, reaches a tap cell | pass on run 28's merged GDS, both revisions; fails when a cell's taps are deleted (runs 09, 11) |
| `scripts/compare_pins.py` | the west, east and south pins of the two revisions' tops keep name, layer and shape, the north pins their order | PINS PASS on run 28's final databases (66 west, 268 east, 51 south the same, 83 north in order); fails on a moved pin (run 13) |

`make ci` (about 10 minutes on a clean clone, 20 checks) runs `signoff run --only lock,design,bench,coverage,mutants`
at every level (coverage stays in CI), the reference model's tests, the four-state check and its failure without
reset, the listed faults and the check's failure on a fault that changes nothing, the lane through global
placement with its placement checks, the floorplan target check and its failure on a database with a macro
turned R90, the top's floorplan with its check and the check's failure on a channel
of 12.01 um, and `signoff run --early` on the lane's and kernel's stitched placements and on the top's netlist.
It ends with a count of passed and failed checks.

## Closed and open

Closed:
- Specification, interface, integration and review documents; bit-exact reference model and generated cases.
- RTL of every level at full size, `POINTS` = 2; all twelve testbench runs pass. The top's RTL changed at baad1f4
  (table writes while `TABLES_HELD` is 1); the partitions' RTL is c3a3a5d's.
- A table load with a word sent on a held credit waiting in the FIFO completes, and the word is gridded with the
  new set alone (`tables` run; it fails on the earlier RTL). Laid out in run 28 in both revisions; the narrowed
  top's frozen-netlist item passes.
- `scan_en` is timed in `shift` at every level, against both clocks at the top, and passes at every level of
  both revisions (run 28).
- The `vis_` pin registers meet setup, hold and port skew in both modes at every corner, in both revisions (run
  28): their late clock leaves hang on a branch of their own from the tree stage on
  (`flow/gyantse_grd/vis_leaf.tcl`).
- Signal slew at the top: the ECO stage's slew step takes every routed pin under 300 ps at SS (run 28: worst
  297.5 ps, base, and 299.9 ps, narrowed, against 320 ps).
- VSS drop at the top's own cells: pins on M3 and M4 at the west and east edges keep off the rails of the M5
  straps within their reach, so every rail beside the `vis_` pins has its via stack (572202b). Run 28: the own
  check reads VSS at 0.69% (base) and 0.96% (narrowed), the command 0.35% and 0.53% at the `vis_` input buffers.
- Testbench, coverage and mutant bars pass at every level. The two kernel survivors on `running` were shown
  reachable and are now caught by the `tables` case (run 06); the eight survivors left are argued unreachable
  there.
- Reference counts held at zero after reset (`rtl/grd_top_cache.v` line 212, `if (!rst_q)` inverted) fail the
  `misses` run at the `tile_` ports (tile 160 of lane 0, beat 13): the run holds `tile_tready` low while a word
  waits behind its drain with its bin's way least recently used, so the fault rebuilds that way under it. The
  unchanged RTL passes all twelve runs (run 29), and `scripts/check_faults.sh` applies the fault in CI.
- Scan: 24 chains stitched by location (4 per lane, 4 in the kernel, 3 top core, 1 top APB), synchronizer first
  stages left out. The shift simulation passes through all 24 chains of the final netlists, both revisions.
- `grd_lane` and `grd_kernel`, both revisions: `SIGNOFF PASS` in runs 20, 25, 26 and 28.
- Floorplan: channels of 11.88 um, checked at 12.00 um; start utilization 49.9% in both partitions against 50%;
  the narrowed partitions at 52.14% and 52.34% against at most 56%.
- The SLVT share is judged at every level and for the block (`scripts/figures.sh`; 24.2% at most, and a lane
  database with cells swapped to SLVT fails).
- The top's ECO settings live in `flow/gyantse_grd/eco.mk`, which keys the ECO stage alone.
- Pin comparison on run 28's final databases: `PINS PASS` (66 west, 268 east and 51 south pins the same, 83 north
  pins in order). Hand-off views of both revisions (`make handoff`, `make handoff REVISION=narrowed`) built from
  run 28's data; the pin lists (`doc/pins_base.rst`, `doc/pins_narrowed.rst`) and the port budgets
  (`doc/port_budgets_base.rst`, `doc/port_budgets_narrowed.rst`) generated from it (`make handoff-docs`, with
  `REVISION=narrowed` for the narrowed revision).
- Review findings R1 to R10 and S1 to S4 show their covering test or run (`doc/design_review.rst`).
- Flat timing takes sign-off's port references and times the gated registers in `shift`: the worst top setup and
  hold it reads lie within 1.5 ps of sign-off's (run 28: base +4.5 and +1.5 ps against +5.07 and +0.80 ps,
  narrowed +4.1 and +1.0 ps against +5.63 and +0.99 ps), and every path between levels passes.
- `runs/signoff.csv` holds the figures that the sign-off command recorded in run 28 at every level.

Open:
- The design is not signed off: both tops stand `SIGNOFF OPEN` (run 28). Release 1.0 (a92f16c, run 20) is the last
  release; its tops stood `SIGNOFF OPEN` on two `tool:` rows, and its top drop at its own cells was never judged.
- VDD drop at the narrowed top's own cells: 1.04% against 1% at `grd_skew_buf_426027`, a BUFx12f skew buffer at
  the west end of a row east of the FIFO macro (184.95, 25.9 um), by `scripts/check_macro_ir.py` with every
  source at once (the command reads 0.82% there). The top grid has no M5 strap inside the macro's halo (x 183.3
  to 184.3 um), where its pair at x = 183.9 um would stand, so the rails of the rows east of the macro reach the
  grid only from x = 189.3 um. The base top reads 0.98% at its skew buffers there, within 1% by 0.02 points. A
  plain pending row; mending it changes the top's grid or placement and needs a new run of the tops.
- The command's drop items fail on its one-node partition model (2.25% and 2.60% at `u_lane2`, base; 2.35% and
  2.71%, narrowed) and stand as `tool:` rows, where the own drop check stands in.
- Wells: the command reads 3,056 and 3,059 n-wells inside the partitions untapped in the merged GDS while the
  partitions' own runs pass the item (`tool:` rows); `scripts/check_partition_wells.py` stands in and passes.
- Hold at the `vis_` pin registers is less than 1 ps over zero (+0.80 ps and +0.99 ps, run 28): the ECO stage
  keeps no hold margin on paths from input ports.
- The narrowed top's clock tree came out later than the base's at every sink class in run 28 (top registers 587.4
  ps mean at SS, against 488.5 ps); why was not read. Sign-off passes with it, and the port budgets give it.
- The global route's slew step still does not settle: in run 28 it ended after its fifth round with 24 (base)
  and 83 (narrowed) nets over the threshold, while the report after the `vis_` window step read 2 and 1 pins over
  250 ps. Why the rounds read slews that the later report does not was not read. A routed pin over 300 ps is left
  to the ECO stage's slew step.
- The second routed-ECO pass (c3d14bf) stays a step of the ECO stage for a first pass that ends with a miss; it
  did not run in runs 26 to 28.
- The routed ECO's incremental route of its delay cells can end with violations where the top is crowded (run
  24's narrowed top, south of the kernel); the reroute step then clears them (`flow/gyantse_grd/eco_reroute.tcl`),
  at the cost of a second detailed route and a second ECO pass.
- Why the global route's estimate and the routed figures of the top's paths differ (run 28's base top: -19.6 ps
  at global route, -38.0 ps routed before the ECO) was not read.
- `make signoff` runs up to four builds side by side (`SIGNOFF_JOBS`, default 4); in run 20 the four partitions'
  detailed routes together used 46.2 of 48.3 GB. A machine with less memory needs `SIGNOFF_JOBS=2`.
- The `misses` case of d5e2bfc has run on the RTL only. A whole sign-off run, which also runs every case on the
  synthesized and final netlists, has not run since; run 28's netlist runs used the earlier case.
- No limit was found to misstate the requirements.
