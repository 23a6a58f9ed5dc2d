# Gyantse-GRD

Gyantse-GRD is a W-projection visibility gridder with on-the-fly kernel synthesis, for a radio-telescope imaging
accelerator, in ASAP7 at 1.06 GHz (943 ps). Visibilities arrive on a valid/credit stream sorted by w bin and
32 x 32-cell tile. The top level dispatches each one to the lane that owns its tile and checks its w bin against
four kernel caches. On a miss the kernel partition builds the bin's 1,024 taps (taper times chirp, a 32-point
streaming FFT over rows and columns through a corner-turn buffer) and broadcasts them into all four lanes'
caches. Each lane multiplies the visibility by 64 taps, two cells a cycle, and accumulates into its tile, which it
drains as 256 beats of 256 bits on an AXI4-Stream port. The block is hardened in three levels: four `grd_lane`
instances, one `grd_kernel` and the top `gyantse_grd`, with 51 SRAM macros.

<img src="doc/images/gyantse_grd_final.png" width="640" alt="Routed base top (release run 20): lanes at the corners, kernel north centre, the top logic in the top region south of it and in the east strip">

The routed base top of the release run (run 20): lanes at the corners, the kernel north centre, the top logic in
the top region south of it and in the east strip. The routed partitions: `doc/images/grd_lane_final.png`,
`doc/images/grd_kernel_final.png`.

The documents are the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the
integration guide (`doc/integration.rst`) and the design review (`doc/design_review.rst`). Run records are in
`runs/`; `runs/signoff.csv` holds the sign-off command's recorded figures.

## Release 1.0: targets and measured results

Release 1.0 is commit **a92f16c**. Every figure in this section comes from the release run, run 20
(`runs/20_release.rst`): `SIGNOFF_RECORD=1 make signoff` on a clean checkout of a92f16c with an empty build
folder, which built every level of both revisions from the committed files to GDS, ECO stages included, and
then ran the sign-off command whole at every level and the project's own checks (12:41 to 17:34 UTC, 4 h 53 min).
`make ci` (`.ci/run`) on a clean clone of 878a5bf, with an empty HOME: 18 checks passed, 808 s.

**The design and flow at the tip are not release 1.0's.** The RTL changed at baad1f4 (a table-class write is
accepted while `TABLES_HELD` is 1), `scan_en` is timed in `shift` since 3247dbf, the kernel has its stronger clock
gate and tree (run 23) and the top's flow has changed since (runs 24 and 25). Run 25 built every level on that
design and flow (section below). Release 1.0 stays the last release, and its figures below stay run 20's; the
tip's figures are run 25's.

**The design is not signed off.** In release 1.0 all four partitions are `SIGNOFF PASS`. Both tops are `SIGNOFF OPEN`: every
timing, electrical, routing, DRC-deck and function item passes, and two items stay open, each the sign-off
command's own reading, which it cannot yet judge for this design (`tool:` rows in `signoff/pending` at the time).
The drop check that stood in then gave the top's own cells no current; the present one, run on run 25, finds
them over 1% (section below). Only `SIGNOFF PASS` is signed off.

| target | limit | base revision | narrowed revision |
|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C | setup slack: lane +58.3 ps, kernel +37.7 ps, top +6.4 ps | lane +15.7 ps, kernel +32.1 ps, top +5.1 ps |
| hold, every corner | no negative slack | lane +9.3 ps, kernel +0.88 ps, top +2.0 ps | lane +8.6 ps, kernel +1.8 ps, top +2.2 ps |
| slew, capacitance, clock slew | 320 ps, Liberty limits, 60 ps at TT | met at every level | met at every level |
| throughput, four lanes busy | at most 8.0 cycles per visibility | 8.00 (`bench_cycles_per_vis`, sign-off bench) | the same netlist |
| placed cells | about 114,000 | 4 x 21,316 (lane) + 39,052 (kernel) + 21,270 (top) = 145,586 standard cells without fill and taps, 28% over the plan (specification, section 8) | the same netlist; 4 x 22,297 + 39,380 + 20,835 after its own repair |
| start utilization | 50% per partition within one point (base), at most 56% (narrowed) | lane 49.87%, kernel 49.90% | lane 52.14%, kernel 52.34% |
| outline | about 1.6 : 1; narrowed 0.96 x 280.8 um | 451.3 x 280.8 um (1.61 : 1) | 451.3 x 269.46 um |
| channels | at most 12.00 um | 11.88 um, all four | the same |
| clock arrival (SS, no derate) | top registers at their mean, partitions balanced to it | top registers 571.9 ps mean (spread 44.1), port registers 571.7 to 593.8 ps | top registers 581.9 ps mean (spread 43.4), port registers 563.7 to 602.0 ps |
| SLVT share | at most 28% of cells | lane 24.2%, kernel 13.1%, top 0% (printed by `scripts/figures.sh`, which did not then compare it with the limit) | lane 23.1%, kernel 12.9%, top 0% |
| IR drop | at most 3% per rail, shared: 2% a partition, 1% the top | lane 1.66%, kernel 0.28%; top: own check at the macro pins 0.75% (the top's cells not judged), the command's one-node model 2.25% and 2.60% (`tool:` row) | lane 1.56%, kernel 0.25%; top: own check at the macro pins 0.75%, the command's 2.35% and 2.71% (`tool:` row) |
| DRC, LVS | clean | lane and kernel clean; top: DRC deck and routing pass (0 violations), LVS connectivity passes, wells read untapped inside the partitions (`tool:` row) | partitions clean; top: DRC deck and routing pass (0 violations), LVS connectivity passes, wells (`tool:` row) |
| testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | pass at every level: lines 99.8 / 100 / 99.5%; mutants 100 and 90% (top), 100 and 90% (lane), 96.7 and 90% (kernel, control logic 18/20) | the same RTL |

The testbench, coverage and mutant row comes from run 20's sign-off runs (their bench, coverage and mutants items
at every level); the kernel's surviving control-logic mutants are argued in run 06. The outline is the committed
floorplan's (runs 05 and 16).

Sign-off by level, run 20:

| level | base revision | narrowed revision |
|---|---|---|
| `grd_lane` | `SIGNOFF PASS` (27 passed) | `SIGNOFF PASS` (29 passed) |
| `grd_kernel` | `SIGNOFF PASS` (27 passed) | `SIGNOFF PASS` (29 passed) |
| `gyantse_grd` | `SIGNOFF OPEN` (27 passed; open: ir, lvs, both `tool:` rows) | `SIGNOFF OPEN` (28 passed; open: ir, lvs, both `tool:` rows) |

- Both tops: setup, hold, slew, capacitance, clock and port skew, clock slew, routing (0 violations), the DRC
  deck, grid, power, equivalence, crossings, gate simulation and mutants pass; in the narrowed revision also the
  frozen netlist and pin order.
- Open at the top, each a `tool:` row, tried again in run 20 with signoff 1.6d: the command's drop model (2.25%
  and 2.60% base, 2.35% and 2.71% narrowed, at `u_lane2`, against 1%; the drop check of the time passed, worst
  0.75% at the macro pins, with the top's cells drawing no current) and its well tracing (3,048 and 3,051 n-wells read untapped inside the partitions;
  `scripts/check_partition_wells.py` stands in and passes).
- Own checks on run 20's final data, both revisions: scan shift through every level `PASS`, macro drop
  `MACRO IR PASS` (worst 0.75%, macro pins only), wells `WELLS PASS`, flat timing the figures of sign-off in both modes at WC and BC (base setup +6.4 ps and hold +2.0 ps, narrowed
  +5.1 ps and +2.2 ps) with every path between levels passing (worst base +71.9 ps and +34.9 ps, narrowed +6.8 ps
  and +29.7 ps), figures pass (start utilization, channels 11.88 um), four-state `PASS`.

Pin comparison (`scripts/compare_pins.py` on both revisions' final databases of run 20): `PINS PASS` (66 west, 268 east and 51 south pins the same, 83 north pins in order). It failed on a
moved pin (run 13).

Run 20 reproduced run 19 exactly: the same sign-off figures to the last digit (`runs/signoff.csv` unchanged by
its record), the same ECO reports and byte-identical layout pictures.

## The tip: run 25 (commit a1023f7)

Figures from run 25 (`runs/25_tables_held_scan_en_rebuild.rst`): every level of both revisions built from a clean
clone into an empty build folder, then `SIGNOFF_RECORD=1 make signoff` on that clone at a1023f7, which found every
build up to date by content and ran the sign-off command whole at every level and the own checks (18:30 to
22:05 UTC). The partitions were built at 66fd04c and the tops at a1023f7; no partition input differs between
them. The run carries the table-write fix (a table-class write is accepted while `TABLES_HELD` is 1), `scan_en`
timed in `shift` at every level, the SLVT share judged by `scripts/figures.sh`, and the top flow's slew and
pclk-leaf steps. Its recorded figures were not kept: `runs/signoff.csv` still holds release 1.0's.

A second whole sign-off run, `SIGNOFF_RECORD=1 scripts/signoff.sh` on the same clone and build folder at a0bb487
(22:07 to 23:16 UTC), ran the present drop check (c13542a) and pending rows (a0bb487): every level read the same
verdict, and the drop check failed as below. Of the commits after a1023f7 only c3d14bf changes a build input: it
adds a second routed-ECO run to the top's ECO stage, which has not run in the flow. `make ci` (`.ci/run`) on a
clean clone of a053e19, empty HOME: 18 passed, 0 failed, 861 s; on a clean clone of 662e656, 18 passed, 0
failed, 616 s (later commits change only this README).

| level | base revision | narrowed revision |
|---|---|---|
| `grd_lane` | `SIGNOFF PASS` (26 passed; setup +58.3 ps, hold +9.3 ps) | `SIGNOFF PASS` (28 passed; +15.7 ps, +8.6 ps) |
| `grd_kernel` | `SIGNOFF PASS` (26 passed; +33.5 ps, +7.8 ps) | `SIGNOFF PASS` (28 passed; +40.7 ps, +5.4 ps) |
| `gyantse_grd` | `SIGNOFF FAIL` (24 passed; failed: slack, -7.02 ps setup and -10.27 ps hold at the `vis_` pin registers, and clocks, port skew 47.9 ps at FF against 47.15 ps; open: ir, lvs) | `SIGNOFF OPEN` (27 passed; +6.0 ps, +3.3 ps; open: ir, lvs) |

- `scan_en` is timed in `shift` at every level and passes: partitions in both modes as before, the tops' shift
  mode at -10.27 ps (base, the `vis_` path also missed in `func`) and +3.3 ps (narrowed).
- The narrowed top's run 24 failures are gone: electrical passes (worst 310.3 ps at SS, 357.0 ps in run 24), and
  clock slew reads 48.5 ps at TT (103.3 ps), with the tree stage's pclk leaves moved to their registers.
- The base top misses on its `vis_` pin registers alone. Their three clock leaves stood 40 ps after the mean at
  the tree stage, the window read -24.8 ps at global route, and the routed ECO ended at -7.02 ps and -10.27 ps.
  A second ECO run on its output, outside the flow, reached -0.32 ps and +1.76 ps; commit c3d14bf makes it a
  step of the ECO stage. Flat timing reads the same (-6.9 ps, -10.5 ps; narrowed +4.4 ps, +3.3 ps).
- Drop: `scripts/check_macro_ir.py`, now with every source at once and the top's cells drawing their current,
  fails in both revisions at the `vis_` input buffers at the west end of the centre channel: 1.20% (base) and
  1.40% (narrowed) on VSS, against 1%, on M1 rails that reach the grid from one side only. The sign-off command
  reads 1.06% and 1.18% there. VDD passes (0.61%, 0.85%), as do the macro pins (0.75%). `make signoff` in run 25
  ran the earlier check, which read 0.75%; the second sign-off run ran the present one.
- Own checks otherwise pass: scan shift at every level, wells, four-state, pin comparison, figures (SLVT lane
  24.2%, kernel 13.3%, top 0%, block 17.8%; narrowed 23.1%, 13.2%, 0%, 17.3%).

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

Own checks, each shown to fail on a bad input (runs 09 to 11, 13 and 25); each takes `--revision` where it reads a revision's results:

| script | checks | state |
|---|---|---|
| `scripts/check_scan_shift.py --level LEVEL` | traces every chain of the final netlist and shifts longest + 64 random bits through all of them | pass on run 25's final netlists of every level, both revisions (24 chains at the top, 1,426 shift cycles); fails on a broken chain (run 10) |
| `scripts/check_four_state.sh` | Icarus run of the RTL with X kept; no control output unknown after reset | pass, in CI with its failure when reset is skipped |
| `scripts/check_floorplan.tcl` | placement and floorplan targets of a level: utilization against the revision's rule, macro orientation, pin edges and windows, and at the top five partitions with four channels of at most 12.00 um | pass on the lane's placement and the top's floorplan in CI; fails on a macro turned R90 and on a channel of 12.01 um (CI) |
| `scripts/flat_timing.sh` | the assembled design, each level's netlist and SPEF, both modes at WC and BC, inter-partition paths, `iss_hold` and each partition interface; port budgets from the top's own registers, ranked by the middle of their early and late arrival as sign-off ranks them; ICG libraries read with the enable condition of their falling-only arc dropped, so that gated registers are clocked in `shift` (the copy fails on a library whose ICG cells lack it) | run 25: base setup -6.9 ps and hold -10.5 ps (the `vis_` pin registers, as sign-off reads them), narrowed +4.4 ps and +3.3 ps, both modes; every path between levels passes, the worst setup +4.4 ps and hold +34.3 ps (narrowed), base +71.4 and +34.7 ps |
| `scripts/figures.sh` | start utilization against the revision's rule, channels, SLVT share of each level and of the block against 28%, clock arrival by sink class, hold cells per level, cell counts | pass on run 25's final databases, both revisions: start utilization 49.87% and 49.90% (base), channels 11.88 um, SLVT lane 24.2%, kernel 13.3%, top 0%, block 17.8% (narrowed 23.1%, 13.2%, 0%, 17.3%); fails on a lane database with 3,504 cells swapped to SLVT (45.2%, run 25) |
| `scripts/check_macro_ir.py` | the top's static drop at its own cells and at macro and partition pins, one network a net with every source at once: each cell's power on its M1 rail, each macro's and partition's current spread along its pin shapes, M7 pins as sources | fails on run 25's tops: VSS 1.20% (base) and 1.40% (narrowed) at the `vis_` input buffers at the west end of the centre channel; VDD 0.61% and 0.85%; macro pins 0.75%; fails on scaled current, a tighter limit and a copy without 999 VSS vias (run 25) |
| `scripts/check_partition_wells.py` | every n-well of the partitions and the top, in the merged GDS, reaches a tap cell | pass on run 25's merged GDS, both revisions; fails when a cell's taps are deleted (runs 09, 11) |
| `scripts/compare_pins.py` | the west, east and south pins of the two revisions' tops keep name, layer and shape, the north pins their order | PINS PASS on run 20's final databases (66 west, 268 east, 51 south the same, 83 north in order); fails on a moved pin (run 13) |

`make ci` (about 10 minutes on a clean clone, 18 checks) runs `signoff run --only lock,design,bench,coverage,mutants`
at every level (coverage stays in CI), the reference model's tests, the four-state check and its failure without
reset, the lane through global placement with its placement checks, the floorplan target check and its failure
on a database with a macro turned R90, the top's floorplan with its check and the check's failure on a channel
of 12.01 um, and `signoff run --early` on the lane's and kernel's stitched placements and on the top's netlist.
It ends with a count of passed and failed checks.

## Closed and open

Closed:
- Release 1.0 (commit a92f16c): one `make signoff` from an empty build folder on a clean checkout built both
  revisions, every level, ECO stages included, and signed them off (run 20). It reproduced run 19's figures
  exactly.
- Specification, interface, integration and review documents; bit-exact reference model and generated cases.
- RTL of every level at full size, `POINTS` = 2; all twelve testbench runs pass. The top's RTL changed at baad1f4
  (table writes while `TABLES_HELD` is 1); the partitions' RTL is c3a3a5d's.
- A table load with a word sent on a held credit waiting in the FIFO completes, and the word is gridded with the
  new set alone (`tables` run; it fails on the earlier RTL). Laid out in run 25 in both revisions; the narrowed
  top's frozen-netlist item passes.
- `scan_en` is timed in `shift` at every level, against both clocks at the top, and passes at every level of
  both revisions in run 25 (the base top's shift-mode miss is the `vis_` path, not `scan_en`).
- Testbench, coverage and mutant bars pass at every level. The two kernel survivors on `running` were shown
  reachable and are now caught by the `tables` case (run 06); the eight survivors left are argued unreachable
  there.
- Scan: 24 chains stitched by location (4 per lane, 4 in the kernel, 3 top core, 1 top APB), synchronizer first
  stages left out. The shift simulation passes through all 24 chains of run 25's final netlists, both revisions.
- `grd_lane` and `grd_kernel`, both revisions: `SIGNOFF PASS` in runs 20 and 25.
- Floorplan: channels of 11.88 um, checked at 12.00 um; start utilization 49.9% in both partitions against 50%;
  the narrowed partitions at 52.14% and 52.34% against at most 56%.
- The SLVT share is judged at every level and for the block (`scripts/figures.sh`; run 25 passes at 24.2% at
  most, and a lane database with cells swapped to SLVT fails).
- The narrowed top of run 25 is `SIGNOFF OPEN` on the ir and lvs rows alone (setup +6.0 ps, hold +3.3 ps): run
  24's slew and clock-slew misses are gone (worst slew 310.3 ps, clock slew 48.5 ps at TT).
- The top's ECO settings live in `flow/gyantse_grd/eco.mk`, which keys the ECO stage alone.
- Pin comparison on run 25's final databases: `PINS PASS` (66 west, 268 east and 51 south pins the same, 83 north
  pins in order). Hand-off views of both revisions (`make handoff`, `make handoff REVISION=narrowed`) built from
  run 25's data; the pin lists (`doc/pins_base.rst`, `doc/pins_narrowed.rst`, unchanged) and the port budgets
  (`doc/port_budgets_base.rst`, `doc/port_budgets_narrowed.rst`) generated from it (`make handoff-docs`).
- Review findings R1 to R10 and S1 to S4 show their covering test or run (`doc/design_review.rst`).
- Flat timing takes sign-off's port references and times the gated registers in `shift`: it reads the same
  figures as sign-off at every level boundary (runs 20 and 25).

Open:
- Release 1.0 (run 20) is the last release. Its tops stood `SIGNOFF OPEN` on two `tool:` rows, the drop model and
  the well tracing; the drop check that stood in then gave the top's own cells no current, so release 1.0's top
  drop at its cells was never judged. Only `SIGNOFF PASS` is signed off, so the design is not.
- Base top, run 25: `SIGNOFF FAIL` on its `vis_` pin registers, setup -7.02 ps at SS, hold -10.27 ps at FF (both
  modes) and port skew 47.9 ps at FF against 47.15 ps. The registers' three clock leaves stood 40 ps after the mean
  at the tree stage, and the leaf step found no ancestor within 60 um to move them to. A second routed-ECO run,
  now in `flow/gyantse_grd/eco.mk` but not yet run in the flow, reached -0.32 ps and +1.76 ps outside it. The
  leaves are not mended.
- Drop at the top's own cells, both revisions: 1.20% (base) and 1.40% (narrowed) on VSS at the `vis_` input
  buffers at the west end of the centre channel, against 1%, by `scripts/check_macro_ir.py` with every source at
  once (the sign-off command reads 1.06% and 1.18% there). The VSS strap at x = 0.3 um has no via stack on the
  rails at y 135.3 to 139.6 um where a `vis_` pin's M4 shape (x 0 to 0.3 um) lies within a via's reach, so those
  rails reach the grid only from x = 5.7 um (that the pins kept the grid step from placing the stacks is read
  from their positions, not from its log). The VSS drop items are plain pending rows;
  the VDD items stay `tool:` rows for the command's one-node partition model (2.25% and 2.35% at `u_lane2`),
  where the own check reads the top's cells at 0.61% and 0.85%.
- Wells: the command reads 3,056 and 3,060 n-wells inside the partitions untapped in the merged GDS while the
  partitions' own runs pass the item (`tool:` rows); `scripts/check_partition_wells.py` stands in and passes.
- The global route's slew step still does not settle: in run 25 its fifth round found 55 (base) and 68
  (narrowed) nets over the threshold and added buffers again, while the report after the `vis_` window step read 0
  and 9 pins over 250 ps. Letting a net wait for its driver's input changed little (0 or 1 net a round). Why the
  rounds read slews that the later report does not was not read.
- The routed ECO's incremental route of its delay cells can end with violations where the top is crowded (run
  24's narrowed top, south of the kernel); the reroute step then clears them (`flow/gyantse_grd/eco_reroute.tcl`),
  at the cost of a second detailed route and a second ECO pass.
- Why the global route's estimate and the routed figures of the `vis_` paths differ by up to 33 ps was not read.
- `runs/signoff.csv` holds release 1.0's figures, so the `record` item fails at the tip unless the run records
  (`SIGNOFF_RECORD=1`).
- `make signoff` runs up to four builds side by side (`SIGNOFF_JOBS`, default 4); in run 20 the four partitions'
  detailed routes together used 46.2 of 48.3 GB. A machine with less memory needs `SIGNOFF_JOBS=2`.
- No limit was found to misstate the requirements.
