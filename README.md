# Gyantse-GRD

Gyantse-GRD is a W-projection visibility gridder with on-the-fly kernel synthesis, for a radio-telescope imaging
accelerator, in ASAP7 at 1.06 GHz (943 ps). Visibilities arrive on a valid/credit stream sorted by w bin and
32 x 32-cell tile. The top level dispatches each one to the lane that owns its tile and checks its w bin against
four kernel caches. On a miss the kernel partition builds the bin's 1,024 taps (taper times chirp, a 32-point
streaming FFT over rows and columns through a corner-turn buffer) and broadcasts them into all four lanes'
caches. Each lane multiplies the visibility by 64 taps, two cells a cycle, and accumulates into its tile, which it
drains as 256 beats of 256 bits on an AXI4-Stream port. The block is hardened in three levels: four `grd_lane`
instances, one `grd_kernel` and the top `gyantse_grd`, with 51 SRAM macros.

![Routed base top (run 17): lanes at the corners, kernel north centre, the top logic in the top region south of it and in the east strip](doc/images/gyantse_grd_final.png)

The routed partitions: `doc/images/grd_lane_final.png`, `doc/images/grd_kernel_final.png`.

The documents are the specification (`doc/specification.rst`), the interface (`doc/interface.rst`) and the design
review (`doc/design_review.rst`). Run records are in `runs/`; `runs/signoff.csv` holds the sign-off command's
recorded figures.

## Status

The design is **not signed off**, and release 1.0 is not made. Run 17 built every level of both revisions again
from the committed files into an empty build folder. The record is `runs/17_clean_rebuild_and_edge_bands.rst`.

- Base revision. `grd_lane` and `grd_kernel`: `SIGNOFF PASS` (27 passed each, the figures equal to the last
  digit to runs 13 and 16). The top `gyantse_grd`, whole run recorded: `SIGNOFF OPEN` (25 passed; open: ir, lvs, clocks,
  electrical). Setup (+5.2 ps at SS), hold at every corner
  (+4.0 ps at FF), routing (0 violations), the DRC deck, grid and LVS connectivity pass. Under pending rows with
  their causes (`signoff/pending`): 19 pins of one 60-load net up to 6.1 ps over the 320 ps slew limit, one
  clock pin 0.6 ps over the 60 ps clock slew limit at TT, and the two `tool:` rows (the command's drop model and
  its well tracing; signoff 1.6d, the same figures as before, and the own checks that stand in pass).
- Narrowed revision. `grd_lane` and `grd_kernel`: `SIGNOFF PASS` (29 passed each, the figures of runs 15 and
  14). The top, whole run recorded: `SIGNOFF FAIL` (24 passed; failed: routing, lvs; open: ir, slack,
  clocks, electrical). The two failed items (`routing:shorts`, `lvs:shorts`) are the two shorts to VDD of the
  routing row below, which had no row of their own when the run started; the rows were written after it, and
  `signoff run --only routing,lvs` with its own output folder then read both `OPEN` under them. Misses, each under a
  pending row with its cause: 8 routing violations on two nets that drop from M7 1.4 um inside the kernel's
  south-west corner, setup -8.4 ps at SS on 4 `vis_` pin registers, hold -0.33 ps at FF on one scan hop,
  3 data pins up to 470 ps against the 320 ps slew limit (wires whose straight line crosses `u_lane3`, so the
  slew step found no spot along them), 3 `pclk` clock pins at 112 ps against 60 ps at TT (a leaf with a dummy
  load that the split step skipped), and the two `tool:` rows. The DRC deck and the grid pass.
- Pin comparison on the two revisions' final databases of run 17: `PINS PASS` (66 west, 268 east and 51 south
  pins the same, 83 north pins in order). Four-state check: `PASS`.
- Own checks on run 17's final data, both revisions: scan shift through every level (24 chains at the top,
  `PASS`), macro drop (`MACRO IR PASS`, worst 0.75%), partition wells (`WELLS PASS`), figures (start
  utilization, channels 11.88 um: pass). Flat timing: base `func` met at WC and BC (setup +5.2 ps, hold +3.1
  ps), `shift` at BC hold -0.4 ps on 2 endpoints (`vis_data[1]`'s pin register the worst); narrowed `func` WC
  setup -9.7 ps on 4 endpoints, BC hold -0.3 ps on 1, `shift` BC hold -9.5 ps on 4. Every path between levels
  passes in both (the worst `iss_hold` setup +134.9 ps, hold +111.7 ps).

Figures come from run 17. Every stage ran on the flow files of commit eedd312 except the tops' stages before
global route and the partitions, which ran on earlier commits whose files for those stages are the same; the
record gives each level's commit. The testbench, coverage and mutant figures come from `make ci` on a clean clone of commit f4ba2bc
(18 checks passed, 671 s, with empty HOME).

The table compares the targets with what has been measured.

| target | limit | base revision | narrowed revision | where |
|---|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C | setup slack: lane +58.3 ps, kernel +37.7 ps, top +5.2 ps | lane +15.7 ps, kernel +32.1 ps, top -8.4 ps on 4 `vis_` endpoints (pending) | run 17 |
| hold, every corner | no negative slack | lane +9.3 ps, kernel +0.88 ps, top +4.0 ps at FF | lane +8.6 ps, kernel +1.8 ps, top -0.33 ps at FF on 1 endpoint (pending) | run 17 |
| throughput, four lanes busy | at most 8.0 cycles per visibility | 8.00 (`bench_cycles_per_vis`) | the same netlist | sign-off bench |
| placed cells | about 114,000 | 4 x 21,316 (lane) + 39,052 (kernel) + 21,319 (top) = 145,635 standard cells without fill and taps, 28% over the plan (specification, section 8) | the same netlist; 4 x 22,297 + 39,380 + 21,202 after its own repair | run 17 figures |
| start utilization | 50% per partition within one point (base), at most 56% (narrowed) | lane 49.87%, kernel 49.90% | lane 52.14%, kernel 52.34% | run 17 figures |
| outline | about 1.6 : 1; narrowed 0.96 x 280.8 um | 451.3 x 280.8 um (1.61 : 1) | 451.3 x 269.46 um | runs 05, 16 |
| channels | at most 12.00 um | 11.88 um, all four | the same | run 17 figures |
| clock arrival (SS, no derate) | top registers at their mean, partitions balanced to it | top registers 579.4 ps mean (spread 36.5), port registers 566 to 598 ps | top registers 579.9 ps mean (spread 26.9) | run 17 figures |
| SLVT share | at most 28% of cells | lane 24.2%, kernel 13.1%, top 0% | lane 23.1%, kernel 12.9%, top 0% | run 17 figures |
| IR drop | at most 3% per rail, shared: 2% a partition, 1% the top | lane 1.66%, kernel 0.28%; top: own check 0.75%, the command's one-node model 2.25% and 2.60% (`tool:` row) | own check 0.75%; the command's 2.35% and 2.71% (`tool:` row) | runs 13, 17 |
| DRC, LVS | clean | lane and kernel clean; top: DRC deck and routing pass (0 violations), LVS connectivity passes, wells read untapped inside the partitions (`tool:` row) | partitions clean; top: DRC deck passes, 8 routing violations and 2 shorts to VDD on two nets (pending), wells (`tool:` row) | run 17 |
| testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | pass at every level: lines 99.8 / 100 / 99.5%; mutants 100 and 90% (top), 100 and 90% (lane), 96.7 and 90% (kernel, control logic 18/20) | the same RTL | `make ci`, run 06 |

Pin comparison (`scripts/compare_pins.py` on both revisions' final databases of run 17): `PINS PASS`. It failed on
a moved pin (run 13).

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
  stages left out. The shift simulation passes through all 24 chains of run 17's final netlists, both revisions.
- `grd_lane` and `grd_kernel`, both revisions: `SIGNOFF PASS` on run 17's rebuild from an empty build folder,
  with the figures of the earlier runs to the last digit.
- Floorplan: channels of 11.88 um, checked at 12.00 um; start utilization 49.9% in both partitions against 50%;
  the narrowed partitions at 52.14% and 52.34% against at most 56% (run 17).
- Base top: setup (+5.2 ps) and hold (+4.0 ps at FF) met at every corner as sign-off reads them, the `vis_` pin
  registers among them (the window centred with routing's expected gain); routing 0 violations, with V6 and M7
  obstructions over the rim inside the partitions' east and west edges (the M6 short of runs 14 and 16 gone);
  the DRC deck passes (run 17).
- Routed top ECO: threshold swaps timed one mode and corner at a time (base setup -60.5 -> +5.2 ps), a clock ECO
  on a gate's own clock buffers, supply pins joined.
- Pin comparison on final databases: `PINS PASS` (run 17). Hand-off views of both revisions (`make handoff`,
  `make handoff REVISION=narrowed`) rebuilt from run 17's data; `doc/port_budgets.rst` and the pin list were
  generated from run 16's data and were not generated again.
- The narrowed lane builds from a clean checkout: its configuration read the top's global-route script, which
  stopped it there since run 16; the shared wrapper is now `flow/lib/grt_incremental.tcl` (run 17).

Open:
- Base top (`signoff/pending`): 19 pins of one 60-load net up to 6.1 ps over the slew limit (the slew step at
  global route stops at a BUFx6f driver) and one clock pin 0.6 ps over the clock slew limit at TT.
- Narrowed top (`signoff/pending`): 8 routing violations and 2 shorts on two nets at the kernel's south-west
  corner; setup -8.4 ps on 4 `vis_` pin registers; hold -0.33 ps on one scan hop; 3 slew pins (the slew step
  looks for a spot on the straight line, which crosses `u_lane3`); 3 `pclk` clock pins (the split step skips a
  leaf with a dummy load). Its recorded whole run ends `SIGNOFF FAIL` on the two shorts items whose rows were
  written after it started.
- `tool:` rows at the top, tried again with signoff 1.6d in run 17 with the same figures: the command's drop model
  (2.25% and 2.60% base, 2.35% and 2.71% narrowed; `scripts/check_macro_ir.py` stands in and passes at 0.75%)
  and its well tracing inside the partitions (3,036 and 3,051 n-wells; `scripts/check_partition_wells.py`
  stands in and passes).
- The routed ECO inserts no delay cell: the detailed router, run on a routed database, met hundreds of spacing
  violations that the route had not left (run 16). An ECO route that keeps the other nets' wires is not built.
- Clock latency: the kernel's own insertion (402.7 ps mean) still sets the top's mean arrival; its gate and root
  buffer are the next step (specification, section 7.6).
- `make signoff` as one command over both revisions was not run: run 17 ran its steps (every level from an
  empty build folder, the whole sign-off runs and the own checks) as separate commands, and took the base top
  again from its tree after a flow change. Release 1.0 is not made.
- No limit was found to misstate the requirements.
