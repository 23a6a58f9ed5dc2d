==================================================================================
Run 17: every level rebuilt from an empty build folder; the top's routed misses
==================================================================================

Every level of both revisions was built again from the committed files into an empty build folder: the
machine's build cache was gone. Threads: 8 for every flow stage (the partitions' base and narrowed builds ran
side by side, the narrowed ones at a lower priority), sign-off runs of the partitions on 3, of the tops on 8.

Commits of each level's stages:

====================================  ==========================================================================
Level and stages                      flow commit (no later commit changed these stages' inputs)
====================================  ==========================================================================
base lane and kernel, all stages      39d35c3 (inputs unchanged since run 16)
narrowed kernel, all stages           39d35c3
narrowed lane, all stages             a584657 (first attempt on 39d35c3 stopped at global route, below)
base top, synthesis to tree           606983a
base top, global route to final       eedd312 (second pass; the first pass on 9573577)
narrowed top, synthesis to tree       9573577
narrowed top, global route to final   eedd312
====================================  ==========================================================================

Partitions: the same results from an empty folder
==================================================

The partitions' flow had not changed since run 16. ``make abstract-grd_lane`` and ``make abstract-grd_kernel``
(base: 33 and 71 minutes of stage time, the two side by side with the narrowed builds) and the same for the
narrowed revision gave the same sign-off figures to the
last digit as the recorded runs: base lane setup +58.288 ps, hold +9.307 ps, wire 211,103 um; base kernel
setup +37.7 ps, hold +0.881 ps; narrowed lane +15.655 ps and +8.598 ps, wire 239,735 um. Whole sign-off runs,
recorded: base ``grd_lane`` and ``grd_kernel`` ``SIGNOFF PASS`` (27 passed each), narrowed ``SIGNOFF PASS`` (29
passed each); in each the check ``record`` reads N/A ("15 figures were written to runs/signoff.csv, not
compared"), where run 16's summaries gave 28 and 30 checks. Scan shift on the four partitions' final netlists:
``PASS``.

One fault of the committed flow showed: the narrowed lane's configuration sourced the top's
``global_route.tcl`` for its incremental-route wrapper, and since run 16 that file also sets the top's ``vis_``
wires, so the narrowed lane stopped at global route (``GRD: 0 vis_ long wires found, 67 expected``). Run 16's
narrowed lane had been routed before that change. The wrapper is now ``flow/lib/grt_incremental.tcl``, which the
top and the narrowed lane both read, and it is in the narrowed lane's global-route key. A build from a clean
checkout with run 16's commit would have failed there.

Top: changes at their causes
============================

Each change answers one of run 16's routed misses (specification, section 7):

- ``vis_`` windows scored with 12 ps of setup credit at global route (run 16: routed setup 15.2 ps better and
  hold 3.1 ps better than the global route's figures, on average over the 65 register inputs); sized again
  under 35 ps.
- Slew at global route: buffers half way along long wires, the driver's threshold kept, two rounds.
- Delay cells at the FIFO macro's inputs with 20 ps of hold margin at global route.
- ``pclk`` leaves spanning more than 60 um split in two after the tree.
- Obstructions over the 0.6 um rim that the top leaves open inside each partition's east and west edges: V6
  first, then M7 as well (below).

The top's first pass (flow commit 9573577)
==========================================

Base top from synthesis. Global route: no overflow; the flow's two-corner timing at its end read setup
-23.9 ps and hold +9.2 ps. The slew step found 74 nets over 250 ps and put 69 buffers along their wires; 63
remained over 250 ps for its second round, most of them the kernel's broadcast nets into the four lanes'
pins, whose loads lie 100 to 170 um apart, so that one buffer half way does not bring every pin under the
step's threshold. 1,157 delay cells went in at partition outputs and 85 at the FIFO macro's inputs. The
``vis_`` windows (setup at SS plus hold at FF) came to 20 to 56 ps at global route, median 35 ps; their
sizing ended at -11.2 ps setup and +10.0 ps hold as sign-off reads them, with the credit counted. No
``pclk`` leaf spans more than 60 um in the base top.

Detailed routing ended after 64 passes with two violations, both on ``drn_data[88]``: the M6 short at
``u_lane0``'s east edge and a V6 cut short with the new band. The routed wire shows why the band alone did
not help: from its pin's M4 at (163.07, 164.22) um the net climbs to M5 at x 163.40 um, jogs west on M6 to an
M7 track at x 162.96 um, 0.12 um inside the lane's edge, and runs down M7 to y 142.74 um below the lane. The
jog's M6 pad lies in the lane's M6 obstruction, which reaches its east edge, and the router takes an
obstruction when its guide leaves it no other way. M7 along the rim is the track that lets a net run there,
so an M7 obstruction over the same rim was added (flow commit eedd312).

The routed ECO (swaps only): setup at SS -36.6 -> +5.0 ps with 160 swaps; hold at FF -14.8 ps on 166
endpoints, all into ``u_drain.g_entry[7]``'s registers, as in run 16; the clock ECO made that gate's three
clock buffers LVT: -14.8 -> +1.9 ps, no other miss. No ``vis_`` input missed hold or setup.

The whole sign-off run of this database (recorded; its figures were then overwritten by the second pass's)
ended ``SIGNOFF FAIL``: 25 passed; failed: slack, only because the pending row for run 16's hold misses had
nothing under it any more (setup, hold, slew, capacitance and clocks all met); open: routing (the two
violations above), ir and lvs (the ``tool:`` rows). Own checks on it: scan shift ``PASS`` (24 chains, 1,426
cycles), macro drop ``MACRO IR PASS`` (0.75%), wells ``WELLS PASS``; flat timing met every ``func`` figure
(setup +4.1 ps at WC, hold +1.9 ps at BC) and read hold -4.0 ps on 3 endpoints in ``shift`` at BC.

The second pass (flow commit eedd312)
=====================================

The base top was taken again from its tree (in a copy of its build folder, moved into place once finished, so
that the first pass stayed whole until the second had routed). Global route: no overflow, setup -26.4 ps and
hold +8.6 ps on the flow's two-corner timing; 72 and then 62 nets over 250 ps in the slew step (125 buffers
along wires); 1,086 delay cells at partition outputs and 87 at the FIFO macro's inputs; ``vis_`` sizing ended at
-12.9 ps setup and +8.6 ps hold as sign-off reads them. Detailed routing: **0 violations** after 64 passes
(50 minutes); the rim obstructions on V6 and M7 took ``drn_data[88]``'s M7 run outside ``u_lane0``.

Routed ECO (swaps only): before it, hold at FF +4.0 ps with no miss (the ``g_entry[7]`` gate's misses of the
first pass and of run 16 did not come back) and setup at SS -60.5 ps on 128 late endpoints; after 255 swaps,
``ECO PASS``: setup +5.2 ps at SS, hold +4.0 ps at FF, every mode and corner. The clock ECO found nothing to do.

Whole sign-off run on the final database, recorded (``signoff run signoff/gyantse_grd.toml -j 8 --record``,
after the pending rows were written again): ``SIGNOFF OPEN`` (25 passed; open: ir, lvs, clocks, electrical).
Setup +5.2 ps at SS and hold +4.0 ps at FF pass at every corner and mode, routing and the DRC deck pass. Open
under rows with their causes: 19 pins of ``net9217`` (about 60 loads of the drain's output multiplexers over 48
um, one BUFx6f LVT) up to 6.1 ps over the 320 ps slew limit: the slew step took the BUFx5 to a BUFx6f and then
left the net at 276 ps, since it counts a BUFx6f as strong enough and the loads lie within its 60 um reach; and
one clock pin of ``g_entry[0]``'s gated leaf 0.6 ps over 60 ps at TT. The first whole run on this database,
started before those rows were written, was stopped part way; it had read the same two misses.

Narrowed top (flow commit eedd312)
==================================

Built from the base's stitched netlist of this run, from synthesis; its first detailed route (flow commit
9573577) was stopped at 4 violations, 4 passes in, when the V6 band alone had been seen to fail in the base,
and the narrowed top was taken again from its tree with both bands. Global route: 7 overflowing edges (1 in
run 16); the slew step found 99 and then 70 nets over 250 ps; 1,458 delay cells at partition outputs and 44 at
the FIFO macro's inputs; one ``pclk`` leaf split (``clkbuf_3_5_0_pclk``, 9 sinks over 108 um, into 4 and 5);
``vis_`` sizing at -13.2 ps setup and +16.0 ps hold. Detailed routing ended after 64 passes with **8
violations** on two nets. Routed ECO: setup at SS -58.3 -> -8.4 ps (135 swaps), hold at FF -0.33 ps on one
endpoint left (``ECO FAIL``, recorded and left to sign-off).

Causes read on the narrowed top's final database:

- Routing: ``net7721`` and ``net7723``, repeater nets of ``u_lane0``'s drain outputs, come from the south
  channel up M7 at x 176.34 um, 1.4 um inside the kernel's west edge (174.96 um), and down through V6 to M6 at
  y 147.66 um inside the kernel, then west on M6 across its edge: shorts with the kernel's M6 obstruction and
  its supply, and cut shorts with the top's V6 obstruction. They sit at the kernel's south-west corner, where
  the south and west channels meet; the guides of both nets pass over the corner, and the router took the
  obstructions in them. The edge bands do not reach this, since the wire drops 1.4 um inside the outline.
- Slew: ``tile_tdata[34]`` and ``[53]`` are two-pin wires of about 230 um from a BUFx6f at (244, 116) um to the
  output slice in the east strip at (442, 117) um. Their straight line crosses ``u_lane3``, so the slew step
  found no free spot along it ("no free spot along its 199 um", 12 nets so in its log) and left them. A spot
  on the routed path (the channels) is what the step lacks.
- Clock slew: ``clkbuf_3_7_0_pclk`` drives 12 APB registers at y 138 to 142 um and 3 at y 240 to 247 um, and a
  tree-builder dummy load (``clkload46``, an inverter); the split step takes a leaf with any inverter or buffer
  load for an inner node and left it.
- Setup at SS: 4 endpoints, ``vis_data[42]`` into its pin register the worst (-8.4 ps); the window sizing
  with the 12 ps credit left these bits at about -13 ps at global route, and routing gave back less than the
  credit.
- Hold at FF: -0.33 ps on the scan hop ``u_apb.waiting`` to ``u_apb.pslverr``/SI, both modes.

Whole sign-off run on the final database, recorded, with the rows above: ``SIGNOFF FAIL`` (24 passed; failed:
routing, lvs; open: ir, slack, clocks, electrical). The two failed items, ``routing:shorts`` and ``lvs:shorts``,
are the two shorts to VDD of the routing row's nets, which had no row of their own; their rows were written
after the run, and ``signoff run signoff/gyantse_grd_narrowed.toml --only routing,lvs`` with its own output
folder read routing and lvs ``OPEN`` under them (``SIGNOFF PARTIAL``, 0 passed; open: routing, lvs). The DRC deck, grid, frozen netlist and pin order pass.

Own checks on run 17's final data
=================================

=============================  ===================================  ==================================
check                          base                                 narrowed
=============================  ===================================  ==================================
scan shift, every level        PASS (top: 24 chains, 1,426 cycles)  PASS
macro drop                     MACRO IR PASS, worst 0.75%           MACRO IR PASS, worst 0.75%
partition wells                WELLS PASS                           WELLS PASS
figures                        start 49.87% / 49.90%, channels      start 52.14% / 52.34%, channels
                               11.88 um                             11.88 um
flat timing, func WC / BC      setup +5.2 ps / hold +3.1 ps         setup -9.7 ps (4) / hold -0.3 ps (1)
flat timing, shift BC hold     -0.4 ps (2), vis_data[1] the worst   -9.5 ps (4)
pin comparison                 PINS PASS: 66 west, 268 east and     (both revisions' final databases)
                               51 south the same, 83 north in
                               order
four-state                     PASS
=============================  ===================================  ==================================

Every path between levels passes in flat timing in both revisions (worst ``iss_hold`` setup +134.9 ps, hold
+111.7 ps). ``make handoff`` and ``make handoff REVISION=narrowed`` rebuilt the hand-off views from this
run's data.

Before and after, by violation class
====================================

===============  ==============================  ==============================  ==============================
class            base top, run 16                base top, run 17                narrowed top, run 16 -> 17
===============  ==============================  ==============================  ==============================
setup (SS)       +1.3 ps                         +5.2 ps                         -1.4 ps (1) -> -8.4 ps (4)
hold (FF)        -2.7 ps (4)                     +4.0 ps                         -2.4 ps (1) -> -0.33 ps (1)
slew             met                             19 pins, 6.1 ps over            4 pins, 462 ps -> 3, 470 ps
capacitance      met                             met                             met
clock slew (TT)  met                             1 pin, 60.6 ps                  5 pins, 113 ps -> 3, 112 ps
routing          1 M6 short                      0                               0 -> 8 on two nets
DRC deck         pass                            pass                            pass
LVS              wells (tool)                    wells (tool)                    wells (tool); 1 short
IR               tool row; own check 0.75%       the same                        the same
===============  ==============================  ==============================  ==============================

Open after this run
===================

- Base top: the slew step's strongest driver (BUFx6f) for a 60-load net, and one gated clock leaf 0.6 ps over.
- Narrowed top: two nets through the kernel's south-west corner; the slew step's spot along a wire that
  crosses a partition; the ``pclk`` leaf split with a dummy load; setup on 4 ``vis_`` bits; one scan hop.
- Each of these was read on the final database; none was tried in a further run.
- ``make signoff`` was not run as one command; release 1.0 is not made.
