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

Every level has been through its first full pass, and the top through a second: scan chains, clock trees, hold
repair, global and detailed routing, fill and GDS, and the sign-off command run whole at every level, with every
miss listed in `signoff/pending`.

The design is **not signed off**. The lane passes the sign-off command whole (`SIGNOFF PASS grd_lane`, run 08);
the kernel is open on one item, its port-register clock skew (`SIGNOFF OPEN`, run 08); the top is open on
setup, hold, slew, clock slew, one routing short and two items where the command cannot serve a hierarchical top,
its drop at partition pins and its well taps inside partitions, for which own checks stand in (`SIGNOFF OPEN`,
22 checks passed, DRC among them, run 11). The RTL is frozen at commit c3a3a5d (specification, section 10).

Partition figures come from commit 7997643 (runs 07 and 08); the top's from the flow of commit dbd107a (run 11:
its database, whole sign-off run and own checks); the testbench, coverage and mutant figures from `make ci` on
commit 4762324 (15 checks passed on a clean clone).

The table compares the targets with what has been measured.

| target | limit | measured | where |
|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C | sign-off setup slack: lane +58.3 ps, kernel +43.9 ps, top -155.7 ps (423 endpoints: FIFO entries' gated branches 161 ps early, hold buffers on setup paths) | runs 08, 11 |
| hold, every corner | no negative slack | lane +9.3 ps, kernel +4.6 ps, top -52.7 ps at SS (473 endpoints: lane drain data into the FIFO entries, `vis_data` pin registers) | runs 08, 11 |
| throughput, four lanes busy | at most 8.0 cycles per visibility | 8.00 (`bench_cycles_per_vis`) | sign-off bench |
| placed cells | about 114,000 | top 19,996 + 4 x 21,316 + kernel 39,188 = 144,448 standard cells without fill and taps, 27% over the plan: hold buffers (1,854 a lane, 4,140 kernel, 3,093 top) and the kernel's size | runs 08, 11 |
| start utilization | 50% per partition | final: lane 51.0%, kernel 55.3% (cells, taps and macros over the core) | runs 08, 11 |
| outline | about 1.6 : 1 | 451.3 x 280.8 um (1.61 : 1): lanes 163.08 x 133.92 um, kernel 88.99 x 133.92 um | runs 05, 08 |
| channels | at most 12 um | 12.07 and 12.01 um (vertical), 12.12 um (centre): each 0.01 to 0.12 um over, from rounding to the site and row | run 10 |
| SLVT share | at most 28% of cells | lane 24.2%, kernel 13.0%, top 0%; 17.8% in all | run 11 |
| IR drop | at most 3% per rail, shared: 2% a partition, 1% the top | lane 1.66%, kernel 0.28%; top at macro and partition pins 0.76% (own check; the command reads 2.25% and 2.60% from its one-node model of a partition) | runs 08, 11 |
| DRC, LVS | clean | lane and kernel: 0 router and 0 DRC violations, LVS passed; top: DRC passes, one router short, LVS wells read untapped inside the partitions by the command, tapped by the own check | runs 08, 11 |
| testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants caught | pass at every level: lines 99.8 / 100 / 99.5%, mutants 100 and 90% (top), 100 and 90% (lane), 96.7 and 80% (kernel) | `make ci` |

## Building

The flow runs OpenROAD-flow-scripts (in `$FLOW_HOME`) on the ASAP7 kit, driven by make. Build results go to
`build/`, which may be a link to a cache folder. Each stage is keyed on the content of its inputs.

| command | result |
|---|---|
| `make final-grd_lane`, `make final-grd_kernel` | a partition from synthesis through scan stitching, clock tree, routing and fill to GDS |
| `make abstract-grd_lane`, `make abstract-grd_kernel` | the routed partition's LEF and Liberty views, one session a corner |
| `make final-gyantse_grd` | the top to GDS with the partitions as hard macros (after their views) |
| `make signoff` | every level from a clean checkout to GDS, then `scripts/signoff.sh`: the sign-off command whole at every level and the own checks |
| `make pictures`, `make final_pictures` | the placement and routed-layout pictures in `doc/images/` |
| `tb/run_bench.sh` | the twelve testbench runs in Verilator |
| `python3 model/gen_cases.py` | the testbench cases in `tests/cases/`, from the reference model |
| `make ci` | the test command of continuous integration (`.ci/run`) |

Required tools: the machine's `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy.

Own checks, each shown to fail on a bad input (runs 09 to 11):

| script | checks | state |
|---|---|---|
| `scripts/check_scan_shift.py --level LEVEL` | traces every chain of the final netlist and shifts longest + 64 random bits through all of them | pass on the final netlists: lane 4 x 612, kernel 1,361 to 1,362, top 24 chains (83 to 1,362 flops, 1,426 shift cycles); fails on a broken chain (runs 10, 11) |
| `scripts/check_four_state.sh` | Icarus run of the RTL with X kept; no control output unknown after reset | pass, in CI with its failure when reset is skipped |
| `scripts/flat_timing.sh` | the assembled design, each level's netlist and SPEF, both modes at WC and BC, inter-partition paths and `iss_hold` | ran on the final netlists and SPEF; func at WC: setup -155.7 ps (594 endpoints), hold -145.0 ps (port references taken over every register); `iss_hold` setup -21.1, +68.0, -50.6 and +12.0 ps into lanes 0 to 3, hold +394.4 ps or more (run 11) |
| `scripts/figures.sh` | utilization, channels, clock latency and skew, SLVT share, cell counts | ran on the final databases: SLVT 17.8% in all, clock insertion mean 249 ps (lane), 406 ps (kernel), 751 ps (top), channels 12.07 / 12.01 um (x) and 12.12 um (y) (run 11) |
| `scripts/check_macro_ir.py` | the top's static drop at macro and partition pins, each macro's current spread along its pin shapes over the top's wiring, M7 pins as sources | pass: worst 0.76% at the FIFO macro, partitions at most 0.28%; fails on scaled current, a tighter limit and a database without a lane's V6 vias; its point model reproduces the command's figures within 8% (runs 09, 11) |
| `scripts/check_partition_wells.py` | every n-well of the partitions and the top, in the merged GDS, reaches a tap cell | pass; fails when a cell's taps are deleted (runs 09, 11) |

`make ci` (about 7 minutes on a clean clone, 15 checks) runs `signoff run --only lock,design,bench,coverage,mutants`
at every level (coverage stays in CI), the four-state check and its failure without reset, the lane through
global placement with its placement checks, the floorplan target check and its failure on a database with a macro
turned R90, and `signoff run --early` on the lane's and kernel's stitched placements and on the top's netlist. It
ends with a count of passed and failed checks.

## Closed and open

Closed:
- Specification, interface and review documents; bit-exact reference model and generated cases.
- RTL of every level at full size, `POINTS` = 2; all twelve testbench runs pass; RTL frozen at c3a3a5d.
- Testbench, coverage (kept in CI) and mutant bars pass at every level; survivors are answered or argued
  unreachable (run 06). Two kernel survivors (`running`) stay listed there.
- Scan: 24 chains stitched by location (4 per lane, 4 in the kernel, 3 top core, 1 top APB), synchronizer first
  stages left out, each chain buffered at its ports; the shift simulation passes through all 24 chains of the
  assembled final netlists (run 11).
- First full pass at every level, with the sign-off command run whole at each and every miss listed: lane PASS,
  kernel OPEN (run 08), top OPEN (run 11).
- Top: crossings and constraints pass (the APB handshake listed, the APB chain's ports on `pclk`); no net above
  M7; port skew within 5%; the FIFO macro's drop 0.76% after its own M5 pairs (run 11).

Open:
- `grd_kernel:clocks:port_skew/func/SS/clk` (56.0 ps against 47.2 ps): the free-clock capture registers are not
  balanced against the gated branches.
- Top, rows in `signoff/pending` (run 11): setup -155.7 ps (423 endpoints) and hold -52.7 ps (473 endpoints), both
  from the tree's balance of the drain FIFO's gated branches against the free branches and the lanes, with hold
  buffers left on setup paths; 245 slew misses, worst at the cloned slice gates' `scan_en` pins; clock slew
  141.9 ps on 3 pins; one routing short at `u_lane1`'s west edge. The repair at global route is still skipped.
- Tool items at the top, each with an own check standing in: the command's drop figure (`tool:` row;
  `scripts/check_macro_ir.py` passes at 0.76%) and its LVS wells item (`tool:` row;
  `scripts/check_partition_wells.py` passes).
- Flat timing (run 11): `iss_hold` misses setup at the slow corner into `u_lane0` (-21.1 ps) and `u_lane2`
  (-50.6 ps): the top's registers stand about 200 ps after the lanes' inner registers.
- R9 (east junction) is open until the short is gone; R10's check of `POINTS` against the count after the first
  tree is not made: at 144,448 cells every level is over its first count, and `POINTS` stays at 2.
- The narrowed revision and the hand-off views.
- The kernel is 39,200 cells against the planned 26,000; with hold buffers every level is above its first count
  (R10 in the review table).
