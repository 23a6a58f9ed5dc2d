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

**The flow at the tip is not release 1.0's.** Commits c6bb3b2 to 8a09892 put the kernel's stronger clock gate
and tree back into the flow (run 23), and commits 51b3492 to ccc4643 fix the top failures that run 23 found on
it. Run 24 ran the tops on that flow (section below). Release 1.0 stays the last release, and its figures below
stay run 20's; the tip's figures are run 24's.

**The design is not signed off.** In release 1.0 all four partitions are `SIGNOFF PASS`. Both tops are `SIGNOFF OPEN`: every
timing, electrical, routing, DRC-deck and function item passes, and two items stay open, each the sign-off
command's own reading, which it cannot yet judge for this design (`tool:` rows in `signoff/pending`, each with
an own check that stands in and passes). Only `SIGNOFF PASS` is signed off.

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
| SLVT share | at most 28% of cells | lane 24.2%, kernel 13.1%, top 0% | lane 23.1%, kernel 12.9%, top 0% |
| IR drop | at most 3% per rail, shared: 2% a partition, 1% the top | lane 1.66%, kernel 0.28%; top: own check 0.75%, the command's one-node model 2.25% and 2.60% (`tool:` row) | lane 1.56%, kernel 0.25%; top: own check 0.75%, the command's 2.35% and 2.71% (`tool:` row) |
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
  and 2.60% base, 2.35% and 2.71% narrowed, at `u_lane2`, against 1%; `scripts/check_macro_ir.py` stands in and
  passes, worst 0.75%) and its well tracing (3,048 and 3,051 n-wells read untapped inside the partitions;
  `scripts/check_partition_wells.py` stands in and passes).
- Own checks on run 20's final data, both revisions: scan shift through every level `PASS`, macro drop
  `MACRO IR PASS` (worst 0.75%), wells `WELLS PASS`, flat timing the figures of sign-off in both modes at WC and BC (base setup +6.4 ps and hold +2.0 ps, narrowed
  +5.1 ps and +2.2 ps) with every path between levels passing (worst base +71.9 ps and +34.9 ps, narrowed +6.8 ps
  and +29.7 ps), figures pass (start utilization, channels 11.88 um), four-state `PASS`.

Pin comparison (`scripts/compare_pins.py` on both revisions' final databases of run 20): `PINS PASS` (66 west, 268 east and 51 south pins the same, 83 north pins in order). It failed on a
moved pin (run 13).

Run 20 reproduced run 19 exactly: the same sign-off figures to the last digit (`runs/signoff.csv` unchanged by
its record), the same ECO reports and byte-identical layout pictures.

## The tip: run 24 (the flow of commit ccc4643)

Figures from run 24 (`runs/24_top_clock_pins_slew.rst`): `SIGNOFF_RECORD=1 make signoff` on commits
51b3492 to ccc4643 in the build folder of runs 20 to 23, whose stages rerun by content (only the tops ran again,
from the tree stage on); the tops' sign-off runs and own checks were then started by hand, one revision at a
time, as `scripts/signoff.sh` runs them, without its partition runs. It was not a clean checkout with an empty
build folder. The partitions' figures are run 23's (their inputs did not change). `make ci` on a clean clone of
ccc4643, empty HOME: 18 passed, 0 failed, 1,080 s; on a clean clone of 2dda5be (run 24's record), 18 passed,
0 failed, 1,036 s; later commits change only run 24's record and this README.
The run's recorded figures (`--record`) were not kept: `runs/signoff.csv` still holds release 1.0's.

| level | base revision | narrowed revision |
|---|---|---|
| `grd_lane` | `SIGNOFF PASS` (run 23: 27 passed; setup +58.3 ps, hold +9.3 ps) | `SIGNOFF PASS` (run 23: 29 passed; +15.7 ps, +8.6 ps) |
| `grd_kernel` | `SIGNOFF PASS` (run 23: 27 passed; +33.5 ps, +7.8 ps; cell area 5,541.3 um2, 7.42 mW) | `SIGNOFF PASS` (run 23: 29 passed; +40.7 ps, +5.4 ps) |
| `gyantse_grd` | `SIGNOFF OPEN` (27 passed; setup +2.37 ps, hold +2.16 ps, clock slew 53.1 ps at TT; open: ir, lvs, the two `tool:` rows) | `SIGNOFF FAIL` (26 passed; setup +5.98 ps, hold +1.19 ps; failed: electrical, 2 pins at 357.0 and 338.2 ps against 320 ps; clocks, 29 clock pins over 60 ps at TT, worst 103.3 ps, on one pclk leaf; open: ir, lvs) |

- Three causes of run 23's top failures are fixed in the top's flow: the clock detour step leads a clock load
  across a partition round its corner by a chain of buffers and leaves the load beside its registers (narrowed
  clock slew, 124.2 ps in run 23); a partition clock pin driven from afar gets a buffer beside it, since the
  partitions' views read their outputs as if the clock edge were sharp (flat timing of the narrowed revision
  read `u_lane1`'s outputs 24.5 ps later than sign-off in run 23); and the global route's slew step runs its
  rounds until one changes nothing, with nets from partition outputs taken from 210 ps (run 23's routed slew
  misses, 336.6 and 366.1 ps).
- The base top is back at `SIGNOFF OPEN` on the two `tool:` rows alone, now on the kernel's shorter tree:
  electrical and clocks pass, routing and the DRC deck pass with 0 violations. Flat timing agrees with sign-off
  (+2.4 ps, +2.2 ps, no violating path). Own checks pass: scan shift at every level, macro drop 0.75%, wells.
- The narrowed top still fails: slew at two D pins of the output slice (357.0 ps at SS), and clock slew on one
  pclk leaf (`clkbuf_3_2_0_pclk`, 46 um from its registers; 29 pins over 60 ps at TT, worst 103.3 ps).
  Flat timing now agrees with sign-off (+5.9 ps, +1.2 ps, no violating path; run 23's -14.3 ps between levels
  is gone). Own checks pass: scan shift at every level, macro drop 0.75%, wells; four-state and pin comparison
  pass.
- The narrowed top's routed ECO left 7 violations after its delay cells' incremental route; a new step
  (`flow/gyantse_grd/eco_reroute.tcl`) takes the marked nets' wires off and routes again (0 violations), and
  the ECO then runs once more on that database.
- The slew step's rounds did not settle (five rounds, about 70 to 80 nets each): from the second round on it
  also counts nets whose driver's own input is slow, and adds buffers to them (a weakness, listed below).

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
| `scripts/check_scan_shift.py --level LEVEL` | traces every chain of the final netlist and shifts longest + 64 random bits through all of them | pass on run 20's final netlists of every level, both revisions (24 chains at the top, 1,426 shift cycles); fails on a broken chain (run 10) |
| `scripts/check_four_state.sh` | Icarus run of the RTL with X kept; no control output unknown after reset | pass, in CI with its failure when reset is skipped |
| `scripts/check_floorplan.tcl` | placement and floorplan targets of a level: utilization against the revision's rule, macro orientation, pin edges and windows, and at the top five partitions with four channels of at most 12.00 um | pass on the lane's placement and the top's floorplan in CI; fails on a macro turned R90 and on a channel of 12.01 um (CI) |
| `scripts/flat_timing.sh` | the assembled design, each level's netlist and SPEF, both modes at WC and BC, inter-partition paths, `iss_hold` and each partition interface; port budgets from the top's own registers, ranked by the middle of their early and late arrival as sign-off ranks them; ICG libraries read with the enable condition of their falling-only arc dropped, so that gated registers are clocked in `shift` (the copy fails on a library whose ICG cells lack it) | run 20: base setup +6.4 ps and hold +2.0 ps, narrowed +5.1 ps and +2.2 ps, both modes, the references those of sign-off; every path between levels passes, the worst setup +6.8 ps and hold +29.7 ps (narrowed), base +71.9 and +34.9 ps |
| `scripts/figures.sh` | start utilization against the revision's rule, channels, clock arrival by sink class, hold cells per level, SLVT share, cell counts | pass on run 20's final databases, both revisions: start utilization 49.87% and 49.90% (base), 52.14% and 52.34% (narrowed), channels 11.88 um, sink classes of the assembled design, hold cells (base top 3,234 with 499 drivers at its final stage; the routed ECO's 7 `eco_hold` cells fall in none of its columns) |
| `scripts/check_macro_ir.py` | the top's static drop at macro and partition pins, each macro's current spread along its pin shapes over the top's wiring, M7 pins as sources | pass on run 20's tops, both revisions: worst 0.75% at the FIFO macro; fails on scaled current, a tighter limit and a database without a lane's V6 vias (runs 09, 11) |
| `scripts/check_partition_wells.py` | every n-well of the partitions and the top, in the merged GDS, reaches a tap cell | pass on run 20's merged GDS, both revisions; fails when a cell's taps are deleted (runs 09, 11) |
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
- RTL of every level at full size, `POINTS` = 2; all twelve testbench runs pass; RTL frozen at c3a3a5d.
- Testbench, coverage and mutant bars pass at every level. The two kernel survivors on `running` were shown
  reachable and are now caught by the `tables` case (run 06); the eight survivors left are argued unreachable
  there.
- Scan: 24 chains stitched by location (4 per lane, 4 in the kernel, 3 top core, 1 top APB), synchronizer first
  stages left out. The shift simulation passes through all 24 chains of run 20's final netlists, both revisions.
- `grd_lane` and `grd_kernel`, both revisions: `SIGNOFF PASS` in run 20.
- Floorplan: channels of 11.88 um, checked at 12.00 um; start utilization 49.9% in both partitions against 50%;
  the narrowed partitions at 52.14% and 52.34% against at most 56%.
- Both tops, run 20: every timing item met (base setup +6.4 ps, hold +2.0 ps; narrowed +5.1 ps, +2.2 ps), with
  the routed ECO's delay cells and setup swaps (run 19); routing with 0 violations; every slew, capacitance and
  clock limit; the DRC deck, grid, LVS connectivity and, in the narrowed revision, the frozen netlist and pin
  order.
- The top's ECO settings live in `flow/gyantse_grd/eco.mk`, which keys the ECO stage alone.
- Pin comparison on run 20's final databases: `PINS PASS` (66 west, 268 east and 51 south pins the same, 83 north pins in
  order). Hand-off views of both revisions (`make handoff`,
  `make handoff REVISION=narrowed`) built from run 20's data; the pin lists of both revisions
  (`doc/pins_base.rst`, `doc/pins_narrowed.rst`) and the port budgets of each (`doc/port_budgets_base.rst`,
  `doc/port_budgets_narrowed.rst`) generated from it (`make handoff-docs`).
- Review findings R1 to R10 and S1 to S4 show their covering test or run (`doc/design_review.rst`).
- Run 22's two top failures, at their causes (run 23): the global route stage stops on any route below M7
  through a partition (`flow/gyantse_grd/grt_guard.tcl`; it fails on run 22's narrowed global route), and the
  routed ECO's retry after DRT-1231 reads the pin from its log and routes clean (`flow/lib/hold_eco.tcl`).
- Run 23's top failures, at their causes (run 24): the clock detour step leads a load round a partition by a
  chain of buffers (`flow/gyantse_grd/clock.tcl`), a partition clock pin driven from afar gets a buffer beside
  it (same file), and the slew step's rounds go on until none changes anything (`grt_hold.tcl`,
  `port_hold.tcl`). The base top on the kernel's shorter tree is `SIGNOFF OPEN` on the two `tool:` rows alone
  (setup +2.37 ps, hold +2.16 ps), and flat timing reads the same figures.
- Flat timing takes sign-off's port references and times the gated registers in `shift`: it reads the same
  figures as sign-off at every level boundary (run 20).

Open:
- Release 1.0's tops stand `SIGNOFF OPEN` on the two `tool:` rows alone (run 24's tops read the same rows with
  signoff 1.6d, worst rail 2.60% base and 2.71% narrowed, the wells item open in both; the own checks stand in
  and pass again): the command's drop model, which puts each
  partition's whole current into one node per pin shape (`scripts/check_macro_ir.py` stands in and passes,
  0.75%), and its well tracing, which reads the partitions' n-wells untapped in the merged GDS while their own
  whole runs pass the item (`scripts/check_partition_wells.py` stands in and passes). Only `SIGNOFF PASS` is
  signed off, so the design is not.
- The tops on the tip's flow (run 24): the base top is `SIGNOFF OPEN` on the two `tool:` rows alone;
  the narrowed top fails on slew at two pins of the output slice (357.0 and 338.2 ps), which the global
  route's estimate does not hold, and on clock slew at one pclk leaf whose buffer stands 46 um from its 29
  registers in the channel south of the kernel (worst 103.3 ps at TT). Until one whole `make signoff` runs from a clean checkout, release 1.0 (run 20) is the last
  release, with the kernel's earlier tree. Since `runs/signoff.csv` holds release 1.0's figures, the kernel's
  `record` item fails at the tip unless the run records (`SIGNOFF_RECORD=1`), as run 22 showed.
- The global route's slew step (`grd_slew_fix`) counts a net whose driver has a slow edge at its own input as a
  net of its own, and buffers it although the same round repairs the net before it: in run 24 its five rounds
  each found about as many nets (narrowed: 316 buffers along wires, against 199 in run 23). A net whose driver's
  input is over the threshold should wait for the next round. Not changed yet.
- The routed ECO's incremental route of its delay cells can end with violations where the top is crowded (run
  24's narrowed top, south of the kernel); the reroute step then clears them (`flow/gyantse_grd/eco_reroute.tcl`),
  at the cost of a second detailed route and a second ECO pass.
- The `vis_` window at global route still reads setup short (run 24: -15.0 ps base, -14.9 ps narrowed; run 23:
  -13.4 and -14.8 ps, with 24 to 38 ps of hold at the fast corner); the routed ECO's swaps and delay cells close
  it (run 24: base +2.4/+2.2 ps, narrowed +6.0/+1.2 ps).
  Why the global route's estimate and the routed figures differ by up to 33 ps on these paths was not read.
- `make signoff` runs up to four builds side by side (`SIGNOFF_JOBS`, default 4); in run 20 the four partitions'
  detailed routes together used 46.2 of 48.3 GB. A machine with less memory needs `SIGNOFF_JOBS=2`.
- No limit was found to misstate the requirements.
