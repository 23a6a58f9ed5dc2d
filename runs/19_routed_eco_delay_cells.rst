=======================================================================================
Run 19: delay cells in the routed top's ECO, and setup swaps that reach the worst paths
=======================================================================================

Run 18 left each top a few picoseconds of timing, and its record named the next step: the routed ECO's delay
cells, whose detailed route had met some 740 spacing violations on the clock tree's non-default-rule nets. This
run put that step into the flow, found and fixed three causes of the setup items that the ECO's swaps had left,
and took both tops again from synthesis, since the ECO's settings sat in ``top.mk``, whose content keys every
stage of the top. Threads: 8 for every flow stage, 4 for the ECO's timing sessions and its detailed route.

Commits
=======

==================================  ==========================================================================
Level and stages                    flow commit (no later commit changed these stages' inputs)
==================================  ==========================================================================
both tops, synthesis to route       b7c6f11 (stage inputs the same as run 18's but for ``top.mk``)
both tops, ECO and final            99c0118
partitions, ECO to views            99c0118 (the narrowed kernel from its global route, below)
pending rows of the recorded runs   41ffcbe (the ``tool:`` rows' texts given run 19's figures after)
the recorded ``make signoff``       41ffcbe, with this session's build folder
==================================  ==========================================================================

Changes at their causes
=======================

- ``flow/gyantse_grd/eco.mk`` (new): the top's ECO settings, inputs and recipe, out of ``top.mk``. Only the ECO
  stage's hash reads it and its settings, so a change there reruns the ECO and the final stage alone.
- Delay cells after routing (``flow/lib/hold_eco.tcl``, insert step): the clock tree's non-default rules come
  off every net before the incremental detailed route. Run 18 had found that the router's re-entry on a routed
  top holds the tree's routed wires to their double spacing and reads some 740 M1/M2 spacing violations on
  them; sign-off's deck holds every net to the technology's spacing. The top's ECO now inserts delay cells
  (``GRD_TOP_ECO_INSERT`` empty; ``--no-insert`` before).
- Setup swaps (``flow/lib/hold_eco.py``, ``hold_eco.tcl``), read from run 18's ECO reports of the base top's
  worst path (``u_drain.read_pointer[1]`` to ``u_drain.tile_tdata[209]``, -7.6 ps):

  * The top has no SLVT libraries, so every LVT cell's proposal was an SL master that the trial refused as
    missing; each still counted toward the path's expected gain, so the path's real candidates were not
    proposed in the same round, and the missing ones came first again in the next. Proposals now take only
    masters that every library set holds.
  * An OA21x2 RVT cell on that path was refused in the first round for 0.02 ps that its input capacitance cost
    ``tile_tdata[239]``, then at -57 ps and mended by a later swap of the same round, and a refused swap was
    never proposed again. With ``--setup-bound local`` a neighbour blocks a swap only when it falls below the
    5 ps target and below both zero and the worst slack beside the cell before the swap; with
    ``--setup-retry`` a refused swap comes up again in the next round.
  * The path's launch register was never proposed, as a cell with a pin on a clock net. With
    ``--launch-swaps`` a late path's launch register may take a faster flavour; the trial times every path
    that it launches at every corner.

  Tried outside the flow on run 18's base ECO result: the launch register and the two OA21x2 cells at LVT read
  SS setup +6.4 ps over the whole view (from -7.7 ps) and FF hold unchanged at +2.0 ps.
- ``vis_`` window delay cells (``--resize-delay``): the narrowed top's worst path (``vis_data[12]``, -1.6 ps
  after the swaps) runs from the pin's buffer through its window cell, an HB3xp67 LVT that has no faster
  flavour here, with +46.8 ps of hold at FF in run 18. Such a cell may now take the next smaller delay cell
  (HB3xp67 to HB2xp67) where hold keeps its margin at every corner; it is applied with its narrower outline,
  left free at the insert step's legalisation, and its nets are routed again with the delay cells.

The partitions' ECO keeps the earlier rules (the options are the top's), so their results stand: their ECO,
final and view stages reran on the new ``hold_eco`` files and gave final databases byte for byte those of run
17's recorded runs and the same 16 view files.

Faults of the run
=================

- The base top's first detailed route was killed by the operating system's out-of-memory killer (``Command terminated
  by signal 9``) 10 minutes in, with the narrowed top's route, the narrowed kernel's route and two ECO trials
  outside the flow beside it (about 46 of 47 GB). The trials were stopped and the route run again; the trials
  after it ran at the lowest out-of-memory priority.
- Make reads ``eco.mk`` when it starts, and the stage hash reads the file when the stage starts. The two tops'
  make runs had started before the last ECO options were committed, so their ECO stages began with the
  options of their start while their hashes read the new file. Both were stopped at their ECO stage and
  started again.
- The narrowed kernel's global-route key names ``flow/lib/grt_incremental.tcl`` (every derived revision's
  partitions do), which its recorded stages of run 17 predate; its stages from global route reran, to the same
  final database.

Routed ECO
==========

Both tops' routed databases before the ECO were those of run 18 (the same figures to the last digit at every
view before the ECO).

=========  ============================  ================================  ================================
top        setup at SS (ECO's timing)    hold at FF (ECO's timing)         changes
=========  ============================  ================================  ================================
base       -82.1 -> +6.4 ps              -4.3 -> +2.0 ps                   904 swaps (the launch register
                                                                           ``read_pointer[1]`` to LVT
                                                                           among them), 7 delay cells
                                                                           (5 scan inputs, 2 ``vis_``
                                                                           pin registers)
narrowed   -52.8 -> +5.1 ps              -7.8 -> +2.2 ps                   152 swaps, 4 window cells
                                                                           HB3xp67 -> HB2xp67
                                                                           (``vis_data[3]``, [12], [24],
                                                                           [26]), 8 delay cells (6
                                                                           ``vis_`` pin registers, 2 scan
                                                                           inputs)
=========  ============================  ================================  ================================

The incremental route took 20 minutes in each top on 4 threads, with the non-default rules off 58 nets: 4
violations after its first pass and 0 after its second in the base, 15, 1, 1 and 0 in the narrowed.

Sign-off: one ``make signoff``
==============================

Before the recorded run, ``signoff run ... --only timing,routing`` on each top's final database read timing met
and routing clean, and failed only on the slack rows themselves ("nothing fails under the pending row"); commit
41ffcbe removed them. Then ``SIGNOFF_RECORD=1 make signoff`` on commit 41ffcbe, with the build folder of this run
(each stage keyed on its inputs' content): the partitions' ECO, final and view stages ran again for the new
``hold_eco`` files (the same databases and views), both tops' final stages for the partitions' new GDS streams,
then ``scripts/signoff.sh`` with the two revisions side by side: about 15 minutes for the builds, then about 75
for the sign-off runs and the own checks, about 90 minutes in all.

=====================  ============================================  ============================================
level                  base                                          narrowed
=====================  ============================================  ============================================
``grd_lane``           ``SIGNOFF PASS`` (27 passed)                  ``SIGNOFF PASS`` (29 passed)
``grd_kernel``         ``SIGNOFF PASS`` (27 passed)                  ``SIGNOFF PASS`` (29 passed)
``gyantse_grd``        ``SIGNOFF OPEN`` (27 passed; open: ir, lvs,   ``SIGNOFF OPEN`` (28 passed; open: ir, lvs,
                       both ``tool:`` rows)                          both ``tool:`` rows)
=====================  ============================================  ============================================

The tops' figures (recorded in ``runs/signoff.csv``): base setup at SS +6.4 ps and hold +2.0 ps at FF, over all
18,462 timed endpoints of both modes and every corner; narrowed +5.1 ps and +2.2 ps. Slack, corners, parasitics,
electrical, clocks, sdc, constrained, exceptions, routing, the DRC deck, grid, power, placement, macros,
equivalence, crossings, gate simulation, mutants, levels and goals pass, and in the narrowed revision the frozen
netlist and pin order; antenna, rebuilt, faults and record are not applicable (record: the figures written to
``runs/signoff.csv``). The ``tool:`` rows,
tried again: the drop model reads 2.25% and 2.60% (base), 2.35% and 2.71% (narrowed) at ``u_lane2``, as before;
the well tracing reads 3,048 n-wells untapped in the base (3,036 in run 18; the first listed at x 219.5 um, y 184
to 216 um, inside the kernel's outline) and 3,051 in the narrowed, while the own well check passes on both merged
GDS files.

Before and after, by violation class (whole sign-off runs of the tops):

==========================  =====================  =====================  =====================  =====================
class                       base, run 18           base, run 19           narrowed, run 18       narrowed, run 19
==========================  =====================  =====================  =====================  =====================
setup (SS)                  -7.6 ps (1)            +6.4 ps                -1.7 ps (1)            +5.1 ps
hold (every corner)         -4.3 ps FF (5),        +2.0 ps                -8.5 ps FF (6)         +2.2 ps
                            -1.3 ps TT (1)
slew, capacitance           pass                   pass                   pass                   pass
clocks                      pass                   pass                   pass                   pass
routing                     0                      0                      0                      0
DRC deck                    pass                   pass                   pass                   pass
LVS                         wells (``tool:``)      wells (``tool:``)      wells (``tool:``)      wells (``tool:``)
IR                          ``tool:`` row          ``tool:`` row          ``tool:`` row          ``tool:`` row
==========================  =====================  =====================  =====================  =====================

Own checks, from the same ``make signoff``
==========================================

=============================  ==================================  ==================================
check                          base                                narrowed
=============================  ==================================  ==================================
scan shift, every level        PASS                                PASS
macro drop                     MACRO IR PASS, worst 0.75%          MACRO IR PASS, worst 0.75%
partition wells                WELLS PASS                          WELLS PASS
figures                        start 49.87% / 49.90%, channels     start 52.14% / 52.34%, channels
                               11.88 um: pass                      11.88 um: pass
flat timing, func WC / BC      setup +6.4 ps / hold +2.0 ps        setup +4.2 ps / hold +1.4 ps
flat timing, shift WC / BC     hold +23.9 ps / -0.2 ps (1)         hold +27.6 ps / -4.8 ps (6)
flat timing, after the fix     setup +6.4 ps, hold +2.0 ps, both   setup +5.1 ps, hold +2.2 ps, both
                               modes                               modes
pin comparison                 PINS PASS: 66 west, 268 east and    (both revisions' final databases)
                               51 south the same, 83 north in
                               order
four-state                     PASS (the RTL, one for both)
=============================  ==================================  ==================================

In that run the own flat timing read the ``vis_`` pin registers' hold from the ports in ``shift`` at BC at -0.2
ps (base, ``vis_data[47]``) and -4.8 ps (narrowed, 6 bits, ``vis_data[9]`` worst), where the tops' sign-off runs
read +3.0 ps and +2.6 ps on the same paths. The paths were the same and the port reference was not: flat timing
had taken ``u_input.push_data[54]`` and ``u_queue.head[2][1]`` where sign-off's ``at_mean_arrival`` took
``u_drain.g_entry[1].entry[40]`` and ``u_input.dropped_count[3]``. Two causes, read in sign-off's own
``at_mean_arrival`` and in the flat session:

- ``scripts/flat_timing.tcl`` ranked the top's registers by their late arrival alone; sign-off takes the middle
  of the early and the late arrival, which the 5% derates put some 10% apart. It now takes the middle too. With
  that alone, the references of ``func`` at both corners and of ``shift`` at WC came out as sign-off's, and
  ``shift`` at BC did not.
- ``scripts/flat_timing.sh`` read the ICG cells' Liberty as the kit gives it. With the clock gates' enable held
  at 1 in ``shift``, OpenSTA passes no rising edge through them, so the registers behind the top's clock gates
  were unclocked in the flat ``shift`` sessions: left out of the mean, and their paths untimed. The libraries
  with ICG cells are now read from a copy whose falling-only arc drops that condition, as the routed ECO reads
  them; the copy step fails when a library's ICG cells lack the condition (seen on an already patched copy).

``scripts/flat_timing.sh`` again on the same final data, both revisions, after the two changes (outside ``make
signoff``, commit of this record): every reference the same as sign-off's, and the figures of sign-off: base
setup +6.4 ps and hold +2.0 ps, narrowed +5.1 ps and +2.2 ps, in ``func`` and ``shift`` at WC and BC. ``shift`` at
WC now reads hold +15.1 ps in the base (+23.9 ps before), the registers behind the gates being timed. Every path
between levels passes (base worst setup +71.9 ps and hold +31.6 ps, narrowed +6.8 ps and +29.7 ps). The port
budget documents were generated again from these figures (``make handoff-docs``, both revisions).

Figures of the assembled design at SS: standard cells without fill and taps 145,586 (base; top 21,270) and
149,403 (narrowed; top 20,835); the top's registers 571.9 ps mean (spread 44.1) and 581.9 ps (43.4); no SLVT
cell at the top. The ECO's delay cells (named ``eco_hold``) fall in none of the figures script's hold-cell
columns, which read as in run 18.

Open after this run
===================

- The ``tool:`` rows: both tops' only open items. Each is the command's own reading, with an own check that
  stands in and passes; the design is not signed off while they stand.
- The kernel's own clock insertion (402.7 ps mean) still sets the top's mean arrival; shortening it changes the
  kernel's views and reruns both tops from synthesis.
- ``make signoff`` ran here with the build folder of the run, each stage redone where its inputs' content had
  changed; a run from an empty build folder, the release run, was not made.
