=====================================================================================
Run 18: strong clock leaves, slew buffers round the blocks, channel capacity
=====================================================================================

Both tops were taken again from their clock tree stage with one change for each of run 17's routed misses
other than timing. The partitions were not rebuilt: their stage inputs are those of run 17, and their
recorded runs stand (``SIGNOFF PASS``, run 17). Threads: 8 for every flow stage, the two tops side by side;
sign-off runs on 7 each.

Commits of each top's stages:

==================================  ==========================================================================
Level and stages                    flow commit (no later commit changed these stages' inputs)
==================================  ==========================================================================
both tops, synthesis to placement   as run 17 (inputs unchanged)
both tops, clock tree               fa5c0a7
both tops, global route to final    c5e43fe (third attempt at global route, below)
pending rows of the recorded runs   3d7a24a
==================================  ==========================================================================

Changes at their causes
=======================

Each change answers one of run 17's misses, read on its final databases (the record of run 17):

- Clock slew at TT (base, 60.6 ps on one pin of ``u_drain.g_entry[0]``'s leaf ``clknet_leaf_3``). Run 17's
  routed base, timed at TT with sign-off's parasitics, showed that this was no single leaf: the 20 slowest
  leaves, all BUFx8 leaves of 30 FIFO entry registers (105 such leaves in the top), read 48 to 61 ps, while
  the placement's estimate at SS ranked them in another order (its worst, 62.5 ps, was a leaf that read 53.8
  ps after routing). After the tree,
  ``flow/gyantse_grd/clock.tcl`` now makes every leaf buffer of 25 register sinks or more that is weaker than
  BUFx12f a BUFx12f of its own threshold, before the planned skew is set: 118 leaves in the base top, 120 in
  the narrowed.
- Clock slew at TT (narrowed, 112 ps on 3 ``pclk`` pins). The leaf ``clkbuf_3_7_0_pclk`` drove 12 registers
  near y 140 um, 3 near y 244 um and the tree builder's dummy load ``clkload46``; the split step took the
  inverter for an inner node. Dummy loads are now passed over, and a leaf made of two groups parts at its
  widest gap when that is a quarter of its extent or more. Narrowed: ``clkbuf_3_7_0_pclk`` split 9 / 3,
  ``clkbuf_3_5_0_pclk`` 6 / 2; base: no ``pclk`` leaf over 60 um.
- Slew (base, 19 loads of ``net9217`` up to 326 ps behind a BUFx6f; narrowed, 470 ps on 230 um wires over
  ``u_lane3``). The slew step at global route (``flow/gyantse_grd/port_hold.tcl``) now takes a strong driver
  weaker than BUFx12f that drives its loads from near to a BUFx12f of its threshold, and, where every point of
  the straight line from the driver to the loads' centre lies in a block, puts the buffer at the free point of
  a 2 um grid that is nearest to equal Manhattan distances from both (the channel that the route takes round
  the block). Narrowed: 25 buffers at such spots over the step's two rounds (one at (355.0, 137.3) um, in the
  channel north of ``u_lane3``, for a 218 um wire); base: 3.
- Routing (narrowed, 8 violations and 2 shorts at the kernel's south-west corner). Run 17's global route had
  ended with 7 gcells of M6 overflow, all on the two nets that the detailed router then left in the kernel:
  with the west channel's vertical capacity used up at its mouth, the global router took M7 over the kernel's
  corner and turned west on M6 inside it, where M6 has no capacity. M5 and M7, which carry 9% and 1.3% of their
  capacity over the whole top, now have a global-route adjustment of 0.10 in place of 0.25
  (``flow/gyantse_grd/global_route.tcl``); M2 and M3 keep 0.25.

Global route: three attempts
============================

1. Flow commit fa5c0a7. The base top stopped in the stock hold repair after the global route with
   ``RSZ-3009`` (``insertBufferBeforeLoads: no loads specified``) at ``_25134_/Y``, whose one load is the kept
   window delay cell of ``vis_valid``. The narrowed top finished, and its ``vis_`` sizing ended at -30.6 ps of
   setup: a path report showed a BUFx2 of the stock hold repair (``hold7806``, 35.5 ps) between
   ``vis_data[13]``'s window cell and its pin register, which the window cannot take out. Its detailed route
   was stopped.
2. Flow commit 9616db2: nets whose loads are all kept cells, and nets that a kept cell drives, are kept for
   the stock repairs and released before the project's own steps (66 nets in the base, 65 in the narrowed).
   The base top's figures at global route came out as in attempt 3. The narrowed top's ``vis_`` sizing ended
   at -27.9 ps, on ``vis_valid``: its pin buffer stands 136 um from the pin, so the pin's own net is the long
   wire, and it was routed on M2 (109 ps) where run 17 had it on M6.
3. Flow commit c5e43fe: such a pin's net joins the long wires that the global route keeps on M4 and up
   (one in the narrowed top, none in the base).

Attempt 3, both tops: no overflow (run 17's narrowed: 7). Stock hold repair: 145 and 144 buffers. Slew step:
72 then 62 nets over 250 ps in the base, 112 then 84 in the narrowed, every one given a buffer or a
stronger driver (run 17's narrowed: 12 left with no spot). Delay cells at partition outputs: 1,100 and 1,180;
at the FIFO macro's inputs: 76 and 68. ``vis_`` sizing as sign-off reads it: base setup -13.4 ps and hold
+7.3 ps, narrowed -18.4 ps and +1.8 ps.

Detailed route and ECO
======================

Detailed routing ended with **0 violations after 7 passes** in both tops (32 minutes each; run 17: 64 passes,
0 and 8 violations), the kernel's south-west corner clean in the narrowed top.

Routed ECO (swaps only), timed one mode and corner at a time:

=========  =====================  ============  =============================================================
top        setup at SS            hold at FF    what it left
=========  =====================  ============  =============================================================
base       -82.1 -> -7.6 ps       -4.3 ps (5)   setup: one output slice endpoint; hold: three scan hops from
           (887 swaps)                          ``g_entry[2]`` into other FIFO entry groups and two ``vis_`` bits
narrowed   -52.8 -> -1.6 ps       -7.8 ps (7)   setup: ``vis_data[12]``; hold: six ``vis_`` bits and one scan
           (139 swaps)                          hop, which the clock ECO's two LVT buffers on ``g_entry[5]``'s
                                                gate took to +5.1 ps
=========  =====================  ============  =============================================================

In the base the clock ECO's faster buffers on ``g_entry[3]``'s gate took that gate's registers from -4.3 to
-1.1 ps but made a fifth miss elsewhere, and were undone.

Causes read on the final databases:

- Base setup, -7.6 ps at ``u_drain.tile_tdata[209]``: from ``u_drain.read_pointer[1]`` through the read
  pointer's select (a BUFx8 with 30 loads, then BUFx12f buffers with 40 and 43) into the drain's output
  multiplexer and three BUFx6f repeaters to the output slice in the east strip.
- Base hold: scan hops from ``g_entry[2]``'s registers into ``g_entry[3]`` (-4.3 ps), ``u_regs.tbl_data[20]``
  (-1.7 ps) and ``g_entry[4]`` (-0.6 ps), and ``vis_data[8]`` (-3.8 ps at FF, -1.3 ps at TT) and ``[19]``
  (-2.4 ps). The hops' flops are RVT, the slowest threshold the top uses, with no cell between them.
- Narrowed hold: ``vis_data[9]``'s pin register sits on ``clkbuf_leaf_9_grd_top_clk_regs``, which arrives at
  FF 66 ps after the reference register (``u_drain.g_entry[3].entry[249]``), 68 ps of it from its parent's
  long wire and its own delay; the window sizing at global route had read +19.8 ps for that bit at FF, so
  routing took about 28 ps from it. ``[7]``, ``[49]`` and ``[15]`` lost about as much.
- Narrowed setup, -1.6 ps at ``vis_data[12]``: sized at -14.1 ps before the 12 ps routing credit at global
  route.

A routed ECO with delay cells
=============================

The ECO's delay cells with a detailed route (``hold_eco.py`` without ``--no-insert``) were tried outside the
flow on the narrowed top's routed database (``5_3_fillcell.odb``), with 4 threads beside the sign-off runs.
After its swaps it put 8 BUFx2 delay cells before the 8 endpoints under margin (six ``vis_`` pin registers,
two scan inputs), legalised them with every other cell locked, took the wires of the touched nets off and
routed again: the detailed router's first pass ended with 744 violations (15 minutes), its second with 738 (20
minutes), and it was stopped. The flow's own detailed route of the same design had gone from 9,188 after its
first pass to 0 after its seventh. A detailed route of the routed database before fill (``5_2_route.odb``),
with one net's wire taken off and nothing else changed, met the same kind of count in its first pass (456 at
30%): the router, entered again on a routed database, meets some 500 to 750 violations that the route had not
left, with or without the filler and decap cells.

Their kind, read from that route's report after its first pass (737 violations): every one is a metal
spacing violation on M1 (606) or M2 (131), on the tree's nets (``delaynet_*_clk``, ``clknet_*``, the gated
``entry_clk`` nets) against the supply rails or a cell: the nets that carry the tree's non-default rule of
double spacing, which cannot be kept where they reach their cells' pins. The same route with the non-default
rules taken off the 58 nets that had one (``$net setNonDefaultRule NULL``; sign-off holds those nets to the
LEF's spacing) ended its first pass with **0 violations** in 4.7 minutes on 8 threads. A routed ECO with delay
cells is therefore within reach once its route takes the rules off; the ECO stage of the committed flow was not
changed in this run, since the top's ECO recipe sits in ``top.mk``, whose content keys every stage of the top
from synthesis on.

The whole routed ECO was then run outside the flow on both tops' routed databases of this run, with a copy of
``flow/lib/hold_eco.tcl`` whose insert step takes the non-default rules off before its detailed route (4
threads each, beside each other):

=========  ==========================  ===========================  ===============================
top        delay cells                 detailed route               ECO's timing after it
=========  ==========================  ===========================  ===============================
base       7: scan inputs of 5 hops,   4 violations after its       hold at FF -4.3 -> +2.0 ps, no
           2 ``vis_`` pin registers    first pass, then 0           miss (1 endpoint under the 2 ps
                                                                    margin); setup at SS -7.7 ps,
                                                                    the output slice endpoint
narrowed   8: 6 ``vis_`` pin           9 after its first pass, 0    hold at FF -7.8 -> +2.2 ps, no
           registers, 2 scan inputs    after its fourth (17 min)    miss; setup at SS -2.1 ps on 4
                                                                    ``vis_`` endpoints
=========  ==========================  ===========================  ===============================

Those are the ECO's own figures (one mode and corner at a time, as sign-off reads them), not sign-off's; the
databases stay outside the build. With this step in the flow, each top would be left with its one setup
item.

Whole sign-off runs, recorded
=============================

The pending rows were written from a first whole run of each top's final database, which was stopped once it
had shown every check but the DRC deck: it read each of run 17's slew, clock slew, routing and shorts rows as
having nothing under it any more ("remove the row"), and the timing items above. With the rows of commit
3d7a24a (those rows removed, the timing rows written at their causes), ``signoff run
signoff/gyantse_grd.toml -j 7 --record`` and the same for ``signoff/gyantse_grd_narrowed.toml``:

- Base: ``SIGNOFF OPEN`` (26 passed; open: ir, lvs, slack). Setup at SS -7.6 ps on 1 of 8,903 endpoints; hold
  -4.3 ps at FF on 5 of 8,900 and -1.3 ps at TT on 1, both modes. Electrical (slew, capacitance), clocks,
  routing, the DRC deck (the last check to end, 46 minutes into the run), grid, equivalence, crossings, gate simulation and mutants pass.
- Narrowed: ``SIGNOFF OPEN`` (27 passed; open: ir, lvs, slack). Setup at SS -1.7 ps on 1 endpoint, hold -8.5
  ps at FF on 6, both modes. Electrical, clocks, routing, the DRC deck, frozen netlist and pin order pass.
- In both, ir and lvs are the ``tool:`` rows with the same figures as run 17 (drop 2.25% and 2.60% base,
  2.35% and 2.71% narrowed; 3,036 and 3,051 n-wells read untapped); ``record`` reads N/A ("16 figures were
  written to runs/signoff.csv, not compared").

Own checks on run 18's final data
=================================

=============================  ==================================  ==================================
check                          base                                narrowed
=============================  ==================================  ==================================
scan shift, top                PASS (24 chains, 1,426 cycles)      PASS (24 chains, 1,426 cycles)
macro drop                     MACRO IR PASS, worst 0.75%          MACRO IR PASS, worst 0.75%
partition wells                WELLS PASS                          WELLS PASS
figures                        start 49.87% / 49.90%, channels     start 52.14% / 52.34%, channels
                               11.88 um                            11.88 um
flat timing, func WC / BC      setup -7.6 ps (1) / hold -4.4 ps    setup -1.6 ps (1) / hold -9.4 ps
                               (5)                                 (6)
flat timing, shift BC hold     -5.7 ps (3)                         -14.4 ps (8)
paths between levels, worst    setup +71.9 ps, hold +31.6 ps       setup +6.7 ps, hold +34.4 ps
pin comparison                 PINS PASS: 66 west, 268 east and    (both revisions' final databases)
                               51 south the same, 83 north in
                               order
four-state                     PASS (the RTL, one for both)
=============================  ==================================  ==================================

The partitions' scan shift stands from run 17 (their netlists are unchanged). Figures, assembled design at SS:
top registers 571.9 ps mean (spread 44.1) in the base, 581.9 ps (43.3) in the narrowed; standard cells without
fill and taps 145,579 and 149,395; the base top's hold cells 3,234 at its final stage (1,913 after the tree).
``make handoff`` and ``make handoff REVISION=narrowed`` rebuilt the tops' hand-off views (the partitions' were
up to date), and ``make handoff-docs`` for each revision wrote ``doc/pins_base.rst`` (unchanged),
``doc/pins_narrowed.rst`` (new in this run; unchanged against run 17's floorplan), ``doc/port_budgets_base.rst``
and ``doc/port_budgets_narrowed.rst`` (new) from this run's hand-off and flat timing.

Before and after, by violation class
====================================

===============  ============================  ============================  ============================
class            base top, run 17 -> 18        narrowed top, run 17 -> 18    cause of the change
===============  ============================  ============================  ============================
setup (SS)       +5.2 -> -7.6 ps (1)           -8.4 ps (4) -> -1.7 ps (1)    slew buffers; see above
hold (FF)        +4.0 -> -4.3 ps (5)           -0.33 (1) -> -8.5 ps (6)      leaves and ``vis_`` leaf
slew             19 pins, 6.1 ps over -> met   3 pins, 470 ps -> met         BUFx12f drivers, free spots
capacitance      met                           met
clock slew (TT)  1 pin, 60.6 ps -> met         3 pins, 112 ps -> met         BUFx12f leaves, split
routing          0 -> 0                        8 on two nets -> 0            M5 and M7 capacity
DRC deck         pass -> pass                  pass -> pass
LVS              wells (tool)                  wells (tool); 1 short -> 0
IR               tool row; own check 0.75%     the same
===============  ============================  ============================  ============================

Open after this run
===================

- Timing in both tops, by a few ps, under rows with their causes: the hold misses need delay after routing
  (the flops and window cells are at the slowest threshold), which the routed ECO's delay cells gave outside
  the flow once its route took the tree's non-default rules off; the base's output slice path needs a faster
  read-pointer select, and the narrowed top's ``vis_data[12]`` a little less delay.
- The next step: the top's ECO recipe out of ``top.mk`` into a file that keys the ECO stage alone, the
  insert route without the non-default rules in ``flow/lib/hold_eco.tcl``, delay cells on at the top, and both
  tops rebuilt from synthesis with it.
- The BUFx12f leaves, which met the clock slew limit, also moved the FIFO entry groups' arrivals against
  each other (the base's new scan hop misses) and loaded the ``vis_`` leaves' parents; a leaf of the
  ``vis_`` pin registers hanging from a parent over 60 um away is what the narrowed top's hold misses read.
- ``make signoff`` was not run as one command; release 1.0 is not made.
