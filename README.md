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

Every level has been through a first full pass: scan chains, clock trees, hold repair, global and detailed
routing, fill and GDS. The lane and the kernel are routed clean and have run the sign-off command whole; the top
is routed on the partitions' final views (run 09), and its whole sign-off run was started but had not ended when
this was recorded.

The design is **not signed off**. The lane passes the sign-off command whole (`SIGNOFF PASS grd_lane`, run 08);
the kernel's whole run is open on one item, its port-register clock skew (`SIGNOFF OPEN`, run 08,
`signoff/pending`); the top is routed with known setup, hold, slew, crossing and congestion misses (run 09). The
RTL is frozen at commit c3a3a5d (specification, section 10).

Partition figures come from commit 7997643 (runs 07 and 08), the top's from commit 1e33cb1 (runs 09 and 10), the
testbench, coverage and mutant figures from `make ci` on commit 02c8a9c (15 checks passed on a clean clone).

The table compares the targets with what has been measured.

| target | limit | measured | where |
|---|---|---|---|
| core clock | 943 ps at SS 0.63 V 100 C | sign-off setup slack: lane +58.3 ps, kernel +43.9 ps, top -305.7 ps (353 endpoints, from the top's unfinished run) | runs 08, 09 |
| hold, every corner | no negative slack | lane +9.3 ps, kernel +4.6 ps, top -44.7 ps at FF (161 endpoints, the `vis_data` pin registers) | runs 08, 09 |
| throughput, four lanes busy | at most 8.0 cycles per visibility | 8.00 (`bench_cycles_per_vis`) | sign-off bench |
| placed cells | about 114,000 | top 20,293 + 4 x 21,316 + kernel 39,188 = 144,745 standard cells without fill and taps, 27% over the plan: hold buffers (1,854 a lane, 4,140 kernel, 3,347 top) and the kernel's size | runs 08, 09 |
| start utilization | 50% per partition | final: lane 51.5%, kernel 55.9% (cells, taps and macros over the core) | run 08 |
| outline | about 1.6 : 1 | 451.3 x 280.8 um (1.61 : 1): lanes 163.08 x 133.92 um, kernel 88.99 x 133.92 um | runs 05, 08 |
| channels | at most 12 um | 12.07 and 12.01 um (vertical), 12.12 um (centre): each 0.01 to 0.12 um over, from rounding to the site and row | run 10 |
| SLVT share | at most 28% of cells | lane 24.2%, kernel 13.0%, top 0%; 17.8% in all | run 10 |
| IR drop | at most 5% in all | lane 1.66%, kernel 0.28%; top 2.25% (VDD) and 2.60% (VSS) against its 1% share | runs 08, 09 |
| DRC, LVS | clean | lane and kernel: 0 router and 0 DRC violations, LVS passed; top: 0 detailed-route violations, sign-off not finished | runs 08, 09 |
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

Own checks, each shown to fail on a bad input (runs 09 and 10):

| script | checks | state |
|---|---|---|
| `scripts/check_scan_shift.py --level LEVEL` | traces every chain of the final netlist and shifts longest + 64 random bits through all of them | pass on the final netlists: lane 4 x 612, kernel 1,361 to 1,362, top 24 chains (83 to 1,362 flops); fails on a broken chain (run 10) |
| `scripts/check_four_state.sh` | Icarus run of the RTL with X kept; no control output unknown after reset | pass, in CI with its failure when reset is skipped |
| `scripts/flat_timing.sh` | the assembled design, each level's netlist and SPEF, both modes at WC and BC, inter-partition paths and `iss_hold` | ran on the final netlists and SPEF; func at WC: setup -305.7 ps (390 endpoints), hold -60.2 ps; `iss_hold` setup +120.4 ps or more, hold +306.1 ps or more; kernel to lanes +467.9 ps setup, +110.0 ps hold (run 10) |
| `scripts/figures.sh` | utilization, channels, clock latency and skew, SLVT share, cell counts | ran on the final databases: SLVT 17.8% in all, clock insertion mean 249 ps (lane), 406 ps (kernel), 608 ps (top), channels 12.07 / 12.01 um (x) and 12.12 um (y) (run 10) |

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
  stages left out, each chain buffered at its ports.
- Lane: routed, GDS, sign-off PASS. Kernel: routed, GDS, sign-off with one pending miss.
- Top: routed with 0 detailed-route violations on the partitions' final views, fill and GDS (run 09); scan shift
  passes through all 24 chains of the assembled netlists.

Open:
- `grd_kernel:clocks:port_skew/func/SS/clk` (56.0 ps against 47.2 ps): the free-clock capture registers are not
  balanced against the gated branches.
- The top's whole sign-off run (started on the routed top, not finished in this pass) and its pending rows. Known
  from the flow and from the checks that had finished: sign-off setup -305.7 ps on the drain's FIFO read path (353
  endpoints) and -85.2 ps at `tile_tdata`, hold -25.0 ps at the `vis_data` pin registers at SS (161 endpoints at
  FF), 169 slew misses up to 559 ps, clock slew and port skew on the output slice, 176 nets routed on M8 above the
  top layer, IR drop 2.25% (VDD) and 2.60% (VSS) against the top's 1%, 3,056 n-wells without a tap inside the
  kernel's outline in the merged GDS (LVS), unlisted clock-domain crossings (the APB handshake and its data, the
  scan ports), and the east channel's global-route overflow (R9).
- Flat timing has finished only for `func` at the slow corner (run 10); `make signoff` runs it for both modes and
  corners.
- R10's check of `POINTS` against the count after the first tree is not made: at 144,745 cells every level is over
  its first count, and `POINTS` stays at 2.
- The narrowed revision and the hand-off views.
- The kernel is 39,200 cells against the planned 26,000; with hold buffers every level is above its first count
  (R10 in the review table).
