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

Every level has been through its first full pass; the kernel through a second tree and the top through a fourth
pass: scan chains, clock trees (with a trimmed kernel branch and planned skew at the top), hold repair, global
and detailed routing, fill and GDS, and the sign-off command run whole at every level, with every miss listed in
`signoff/pending`.

The design is **not signed off**. The lane passes the sign-off command whole (`SIGNOFF PASS grd_lane`, run 08);
the kernel is open on one hold miss of 0.74 ps on a scan path at the fast corner (`SIGNOFF OPEN`, 26 checks
passed, run 12); the top is open on setup (11 endpoints), hold at the `vis_data` pin registers, slew and
capacitance of its new hold cells, port skew by 1.4 ps at the slow corner, two routing shorts, and two items
where the command cannot serve a hierarchical top, its drop at partition pins and its well taps inside
partitions, for which own checks stand in. Its whole run on this database ended `SIGNOFF FAIL` (22 checks
passed, DRC among them), since the misses that were new in it had no row yet; with their rows written, a run
of the failed groups alone (`--only`) reads every miss as open (run 12). A whole run with the new rows was not
made in this session. The RTL is frozen at commit c3a3a5d
(specification, section 10).

The lane's figures come from commit 7997643 (runs 07 and 08); the kernel's and the top's from the flow of commit
e46a1a9 (run 12: databases, whole sign-off runs, own checks); the testbench, coverage and mutant figures from
`make ci` on a clean clone of commit 0fd0667, which records run 12 (15 checks passed).

The table compares the targets with what has been measured.

| target | limit | measured | where |
|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C | sign-off setup slack: lane +58.3 ps, kernel +37.7 ps, top -63.6 ps (11 endpoints: `tile_tready` into the output slice's gate enables) | runs 08, 12 |
| hold, every corner | no negative slack | lane +9.3 ps; kernel -0.74 ps at FF (one scan path); top -69.8 ps at SS (65 endpoints, all at the `vis_data` pin registers) | runs 08, 12 |
| throughput, four lanes busy | at most 8.0 cycles per visibility | 8.00 (`bench_cycles_per_vis`) | sign-off bench |
| placed cells | about 114,000 | top 22,196 + 4 x 21,316 + kernel 39,052 = 146,512 standard cells without fill and taps, 29% over the plan: hold cells and the kernel's size | runs 08, 12 |
| start utilization | 50% per partition | final: lane 51.0%, kernel 55.2% (cells, taps and macros over the core) | runs 08, 12 |
| outline | about 1.6 : 1 | 451.3 x 280.8 um (1.61 : 1): lanes 163.08 x 133.92 um, kernel 88.99 x 133.92 um | runs 05, 08 |
| channels | at most 12 um | 12.07 and 12.01 um (vertical), 12.12 um (centre): each 0.01 to 0.12 um over, from rounding to the site and row | runs 10, 12 |
| SLVT share | at most 28% of cells | lane 24.2%, kernel 13.1%, top 0%; 17.6% in all | run 12 |
| IR drop | at most 3% per rail, shared: 2% a partition, 1% the top | lane 1.66%, kernel 0.28%; top at macro and partition pins: own check (below; the command reads 2.25% and 2.60% from its one-node model of a partition) | runs 08, 12 |
| DRC, LVS | clean | lane and kernel: 0 router and 0 DRC violations, LVS passed; top: two shorts to VSS at the east junction, LVS wells read untapped inside the partitions by the command, tapped by the own check | runs 08, 12 |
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

The same targets build the narrowed revision (specification, section 6.4) with `REVISION=narrowed`; the default
is `base`. Its results go to the variant `narrowed` and its views to `build/LEVEL/views_narrowed`. It has no
synthesis of its own: each level starts from the base's stitched netlist, taken from the base's global placement,
so the base must be placed first. Its sign-off configurations are `signoff/LEVEL_narrowed.toml`, and
`openroad -exit -no_init -no_splash -python scripts/compare_pins.py` compares the top pins of the two revisions.

Required tools: the machine's `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy.

Own checks, each shown to fail on a bad input (runs 09 to 11), run again on run 12's databases:

| script | checks | state |
|---|---|---|
| `scripts/check_scan_shift.py --level LEVEL` | traces every chain of the final netlist and shifts longest + 64 random bits through all of them | pass on the final netlists: lane 4 x 612, kernel 1,361 to 1,362, top 24 chains (83 to 1,362 flops, 1,426 shift cycles); fails on a broken chain (runs 10 to 12) |
| `scripts/check_four_state.sh` | Icarus run of the RTL with X kept; no control output unknown after reset | pass, in CI with its failure when reset is skipped |
| `scripts/flat_timing.sh` | the assembled design, each level's netlist and SPEF, both modes at WC and BC, inter-partition paths and `iss_hold` | ran on the final netlists and SPEF; func at WC: setup -107.1 ps (41 endpoints), hold -129.7 ps (port references taken over every register); `iss_hold` setup +34.4, +95.5, +26.3 and +47.3 ps into lanes 0 to 3, hold +370.1 ps or more (run 12) |
| `scripts/figures.sh` | utilization, channels, clock latency and skew, SLVT share, cell counts | ran on the final databases: SLVT 17.6% in all, clock insertion mean 248.8 ps (lane), 402.7 ps (kernel), 745.1 ps (top), channels 12.07 / 12.01 um (x) and 12.12 um (y) (run 12) |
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
  assembled final netlists (run 12).
- First full pass at every level, with the sign-off command run whole at each and every miss listed: lane PASS
  (run 08), kernel OPEN and top OPEN (run 12).
- Kernel port-register clock skew: passes at every corner after two delay buffers came out of its ungated branch
  (run 12).
- Top: the FIFO entries' setup and hold against the arbiter and the lanes, and `iss_hold` in flat timing, met
  with planned skew at the partitions', the FIFO macro's and the clock gates' clock pins and hold cells at the
  partitions' output pins; clock slew passes; the repair at global route runs (run 12). Crossings and
  constraints pass; no net above M7 (run 11).

Open:
- `grd_kernel`: hold -0.74 ps at FF on one scan path (`u_chirp.bin_bits[0]` to `table_data_q[0]/SI`); a repair
  margin of 25 ps ran out of buffers, so an ECO on the routed kernel is the next step.
- Top, rows in `signoff/pending` (run 12): setup -63.6 ps on 11 endpoints, `tile_tready` into the output slice's
  gate enables, and output setup -32.0 ps on one `tile_tdata` pin; hold -69.8 ps at the `vis_data` pin registers
  (65 endpoints), whose window is shorter than the derate on the tree; 143 slew and 5 capacitance misses from the
  new hold cells, which stand at the partitions' pins and drive their whole nets; port skew 48.6 ps against
  47.2 ps at SS; two shorts to VSS at the east junction (R9).
- Tool items at the top, each with an own check standing in, tried again with sign-off 1.6d: the command's drop
  figure (`tool:` row; `scripts/check_macro_ir.py`) and its LVS wells item (`tool:` row;
  `scripts/check_partition_wells.py`).
- R10's check of `POINTS` against the count after the first tree is not made: at 146,512 cells every level is
  over its first count, and `POINTS` stays at 2.
- The narrowed revision and the hand-off views.
- The kernel is 39,100 cells against the planned 26,000; with hold cells every level is above its first count
  (R10 in the review table).
