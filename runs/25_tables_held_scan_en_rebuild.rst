=================================================================================
Run 25: table writes under TABLES_HELD, scan_en in shift, every level rebuilt
=================================================================================

Two changes reach the layout: a table-class write is accepted while ``TABLES_HELD`` is 1 (``rtl/grd_top_regs.v``,
commit baad1f4), and ``scan_en`` is timed in ``shift`` at every level, with hold checks against both clocks in
the top's flow constraints (commit 3247dbf). The SLVT share is now judged by ``scripts/figures.sh`` (66fd04c),
and the top's flow carries run 24's open items: the slew step takes long wires near the threshold and lets a net
wait while its driver's input is repaired, and the tree stage moves a far pclk leaf to its registers (a1023f7).

The build folder was empty (the machine had been replaced). Every level of both revisions was built from a clean
clone, then ``SIGNOFF_RECORD=1 make signoff`` ran on that clone at commit a1023f7, which found every build up to
date by content and ran ``scripts/signoff.sh`` whole. The partitions were built from the clone at 66fd04c and the
tops after a fast-forward to a1023f7; the commits between them change no partition input, and ``make signoff`` at
a1023f7 reran no partition stage. Threads: 8 a flow stage, 4 for the ECO, as in run 20.

Schedule
========

=================================  ==============  ==============================================================
step                               time (UTC)      notes
=================================  ==============  ==============================================================
partitions, both revisions         18:30 to 19:40  base lane 19:05, base kernel 19:29, narrowed kernel 19:40
base top, synthesis to final       19:29 to 20:53  tree 19:42, global route 19:58, route 20:23, ECO 20:51
narrowed top                       19:40 to 20:39  route 20:21, ECO 20:36 (``ECO PASS``)
sign-off runs and own checks       20:59 to 22:05  ``make signoff``, exit 1 on the base top's verdict
hand-off views and documents       21:57 to 22:12  ``make handoff``, both revisions, then ``make handoff-docs``
second sign-off run                22:07 to 23:16  ``scripts/signoff.sh`` at a0bb487, the same build
=================================  ==============  ==============================================================

Results
=======

=====================  ============================================  ============================================
level                  base                                          narrowed
=====================  ============================================  ============================================
``grd_lane``           ``SIGNOFF PASS`` (26 passed), +58.3/+9.3 ps   ``SIGNOFF PASS`` (28 passed), +15.7/+8.6 ps
``grd_kernel``         ``SIGNOFF PASS`` (26 passed), +33.5/+7.8 ps   ``SIGNOFF PASS`` (28 passed), +40.7/+5.4 ps
``gyantse_grd``        ``SIGNOFF FAIL`` (24 passed; failed: slack,   ``SIGNOFF OPEN`` (27 passed; open: ir, lvs),
                       clocks; open: ir, lvs), -7.02/-10.27 ps       +6.0/+3.3 ps
=====================  ============================================  ============================================

Slacks are setup at SS and hold at FF. The partitions read as in run 23, now with ``scan_en`` timed in ``shift``
(both modes pass). Both tops pass electrical (narrowed worst 310.3 ps at ``slew_along_5/A`` at SS, where run 24
read 357.0 ps on two output-slice pins) and clock slew (52.4 ps base and 48.5 ps narrowed at TT, where run 24's
narrowed top read 103.3 ps). The tree stage moved 2 pclk leaves in the base top and all 8 in the narrowed top, 20
to 74 um, to their registers' centres. The frozen netlist item of the narrowed top passes, so its netlist is
still the base's.

Base top: the ``vis_`` window
-----------------------------

The base top fails on the ``vis_`` pin registers alone::

  setup/func/SS   -0.00702 ns, vis_data[62] to u_input.pin_data[62]$_DFF_P_/D; 2 of 8903 endpoints miss
  hold/func/FF    -0.01027 ns, vis_data[7] to u_input.pin_data[7]$_DFF_P_/D; 4 of 8900 endpoints miss
  hold/shift/FF   -0.01027 ns, the same path
  port_skew/func/FF/clk  0.047865 ns (at most 0.04715), u_input.pin_data[33]$_DFF_P_/CLK at 0.3523, mean 0.3045

At the tree stage the three leaves of those registers stood 40 ps after the mean target, and the step that moves
such a leaf found no ancestor within 60 um (``GRD: vis leaf clkbuf_leaf_6_grd_top_clk_regs 40.9 ps after the
mean target``); the narrowed top's stood 20 ps after it. The window at global route read -24.8 ps setup and
-7.2 ps hold (run 24: -15.0 ps). The routed ECO made 149 swaps, added 20 delay cells and resized 13, and ended at
-7.02 ps and -10.27 ps, the figures that sign-off then read. Flat timing agrees: -6.9 ps and -10.5 ps.

Run again outside the flow on the ECO's output (``flow/lib/hold_eco.py`` with the flow's arguments), the ECO kept
9 swaps and added one delay cell and ended at -0.32 ps setup and +1.76 ps hold. That second run is now a step
of ``flow/gyantse_grd/eco.mk`` (commit c3d14bf) for a first run that ends with misses; it has not run in the flow.
The late ``vis_`` leaves, the cause, are not mended.

Drop at the top's own cells
---------------------------

``scripts/check_macro_ir.py`` now solves one network a net over the whole top with every source at once (commit
c13542a). It ran in a second whole sign-off run on this run's build (below), with the same figures as when it
was first run by hand on the final databases and power tables::

  VDD cells  worst   4.290 mV  0.613%, within 1.00%, at grd_skew_buf_4810381 (BUFx12f_ASAP7_75t_R)
  VSS cells  worst   8.385 mV  1.198%, over 1.00%, at input4122 (BUFx6f_ASAP7_75t_R) M1 (0.378, 135.810)
  VSS macros worst   5.276 mV  0.754%, within 1.00%, at u_queue.u_ram.u_macro
  MACRO IR FAIL worst 1.20% at input4122 VSS, limit 1.00%

The narrowed top reads 0.845% (VDD) and 1.398% at ``input184`` (VSS), ``MACRO IR FAIL``. The worst cells are the
``vis_`` input buffers at the west end of the centre channel, on M1 rails at y 135.3 to 139.6 um that reach the
grid only from x = 5.7 um. The VSS strap at x = 0.3 um (M5) carries via stacks on the other rails but not on
these seven, and each of them lies within a via's reach of a ``vis_`` pin's M4 shape (x 0 to 0.3 um; for example
``vis_data[3]`` at y 135.264 um beside the rail at 135.27 um). The VDD strap at x = 0.49 um, clear of the pins,
has a stack on every rail. That the pins kept the grid step from placing the stacks is read from these positions,
not from its log. The sign-off command's own
``ir/VSS.voltage.csv`` reads 7.43 mV (1.06%) at ``input4122`` and 8.24 mV (1.18%) at ``input184``. The earlier
check, which ``make signoff`` ran in this run, read 0.75% at the FIFO macro in both revisions, since the top's
cells drew no current in it. ``signoff/pending`` now lists the VSS items as misses and keeps only VDD as a
``tool:`` row.

The new check fails on current scaled by 4 (1.13%), on a copied limits file at 0.2%, and on a copy of the
placed database with 999 VSS vias taken out (4.11%, where the earlier check read 0.28%).

SLVT share
==========

``scripts/figures.sh`` now adds a miss for any level or the whole block over 28%. It ran in this run: lane
24.2%, kernel 13.3%, top 0%, block 17.8% (narrowed 23.1%, 13.2%, 0%, 17.3%), ``FIGURES DONE``. On a copy of the
lane's placed database with 3,504 RVT cells swapped for SLVT it ended ``FIGURES FAIL grd_lane SLVT 45.2% over
28%, block SLVT 45.2% over 28%``.

Second sign-off run
===================

After the drop check and the pending rows changed, ``SIGNOFF_RECORD=1 scripts/signoff.sh`` ran again on the same
clone, fast-forwarded to a0bb487, and the same build folder (22:07 to 23:16 UTC): the sign-off command whole at
every level of both revisions and every own check, no build step. Every level read the same verdict and figures
as in ``make signoff``; the narrowed top is ``SIGNOFF OPEN`` with its VSS drop item on a plain pending row. The
drop check ended ``MACRO IR FAIL worst 1.20% at input4122 VSS`` (base) and ``1.40% at input184`` (narrowed); the
others read as below.

Other own checks
================

Scan shift passes through every chain at every level of both revisions, the wells check and the four-state check
pass, and the pin comparison reads ``PINS PASS``. Flat timing of the narrowed revision reads +4.4 ps setup and
+3.3 ps hold, with no violating path. The port budget documents were generated again from this run's hand-off:
``scan_en`` now has a budget in ``shift``.

Not done
========

- The base top was not built again with the second ECO run, and the ECO does not mend the late ``vis_`` leaves.
- The west-channel rails were not given via stacks, so both tops miss the 1% drop at those cells.
- ``runs/signoff.csv`` keeps release 1.0's figures; this run's recorded figures were not committed.
