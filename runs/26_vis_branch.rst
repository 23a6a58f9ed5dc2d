=========================================================================
Run 26: the ``vis_`` pin registers' clock leaves on a branch of their own
=========================================================================

Run 25's base top missed setup, hold and port skew at the ``vis_`` pin registers, whose three clock leaves stood
40 ps after the mean target at the tree stage with no ancestor within 60 um. This run gives such leaves a branch
of their own (``flow/gyantse_grd/vis_leaf.tcl``, commit 055951e) and keeps a net with any kept load from the
stock repairs at global route (``flow/gyantse_grd/global_route.tcl``, commit c282186).

``SIGNOFF_RECORD=1 make signoff`` ran on a clean clone of c282186 with an empty build folder: it built every level
of both revisions from the committed files to GDS, ECO stages included, then ran ``scripts/signoff.sh``, the
sign-off command whole at every level of both revisions and every own check. Threads: 8 a flow stage, 4 for the
ECO, as in runs 20 and 25. Every figure below comes from this run unless it says otherwise.

Schedule
========

=================================  ==============  ==============================================================
step                               time (UTC)      notes
=================================  ==============  ==============================================================
partitions, both revisions         02:35 to 03:59  base lane 03:12, base kernel 03:41, narrowed lane 03:31, kernel
                                                   03:59
base top, synthesis to final       03:41 to 04:54  tree 03:59, ECO ``ECO PASS``
narrowed top                       03:59 to 05:13  tree 04:14, ECO ``ECO PASS``
sign-off runs and own checks       05:14 to 07:06  ``scripts/signoff.sh`` from ``make signoff``
hand-off views                     05:14 to 05:35  ``make handoff``, both revisions; ``make handoff-docs`` stopped
                                                   (below)
=================================  ==============  ==============================================================

Tree stage: the branch
======================

A probe on run 25's base tree-stage database (``4_cts.odb``, the tree's estimate at the slow corner) traced the
three leaves up the tree. The tree builder had hung them on ``clknet_2_2_0_grd_top_clk_regs``, a net of 19 leaves
driven by ``clkbuf_2_2_0_grd_top_clk_regs`` at (184.0, 95.0) um, whose loads it reached 90 ps after that buffer's
input (455.5 ps to 545.7 ps); the leaves themselves stand at (135.8 to 141.2, 136.3 to 139.6) um, beside their 65
registers (x 134 to 142 um, y 135 to 140 um), which came at 591 ps against a register mean of 557.3 ps. The next
buffer up, the register tree's root ``clkbuf_0_grd_top_clk_regs`` at (197.9, 73.7) um, lies 85 um from the leaves,
beyond the step's reach of 60 um, so the step left them.

Leaves on one parent net with no ancestor within reach now get one clock buffer of the leaves' own master, halfway
from the leaves' centre towards the next ancestor's driver (within reach of the leaves), which drives them; its
input climbs the tree a net at a time until the registers come at or before the target (5 ps before the mean),
and each leaf is then brought to the target in steps of an LVT BUFx12f beside its input, while it is early by
more than half a step. On the probe database the RVT BUFx12f of the skew step took 35 ps a step and the LVT one
18 ps, the finest of the buffers tried.

==========  =========================================  ==================================================
top         leaves at the tree stage                   branch
==========  =========================================  ==================================================
base        3 leaves, 40.3 to 41.1 ps after the        at (168.6, 105.8) um on
            target (mean 556.2 ps)                     ``clknet_0_grd_top_clk_regs``: registers at 541.6
                                                       ps against 550.5 ps; after 2 steps up to 558.2 ps
narrowed    4 leaves, 19.6 to 22.3 ps after it         at (163.1, 104.4) um on the same net: 538.0 ps
            (mean 554.5 ps)                            against 549.2 ps; after 4 steps up to 555.3 ps
==========  =========================================  ==================================================

The ``vis_`` window step then read its worst bit, as sign-off reads it, at +19.9 ps (base; run 25: +8.5 ps) and
+25.1 ps (narrowed) at the tree, and at global route -6.8 ps setup and +13.4 ps hold (base; run 25: -24.8 ps and
-7.2 ps) and +3.3 ps and +19.7 ps (narrowed).

Global route: a net with one kept load
======================================

The change was first built from run 25's tree-stage databases (section "First build" below). At 055951e its
narrowed top stopped at global route: the stock design repair buffered ``net5061``, whose 43 loads include the
kept ``pin_valid`` gate ``_26617_``, and ended with ``ODB-1211`` (load pin dont_touch) and ``RSZ-3006``. The guard
before the stock repairs kept only nets whose loads were all kept cells. It now keeps a net with any kept load
(c282186); ``grt_hold.tcl`` releases them before its own steps, as before. On both tops' tree and global-route
databases of that build a probe listed two such nets a top (base ``_03510_`` and ``net9180``, narrowed
``_03510_`` and ``net5061``); in the base top the stock repairs had left both unchanged, and its global route at
c282186 read the same figures as at 055951e (-12.0 ps and +9.24 ps, window -6.8 ps and +13.4 ps), and its ECO the
same report to the last digit. In this run each top kept 67 nets (``GRD: 67 nets kept for the stock repairs: 2
into a kept cell, 65 from a kept cell``) and released them after the stock repairs.

Routed ECO
==========

==========  ========================  ==========================  ================================================
top         routed, before the ECO    after the ECO               ECO
==========  ========================  ==========================  ================================================
base        setup -40.2 ps at SS      setup +5.46 ps, hold        115 threshold swaps (the ``vis_`` delay cells
            (72 endpoints), hold      +2.44 ps, ``ECO PASS``      and input buffers among them), no delay cell;
            +2.44 ps at FF                                        one pass
narrowed    setup -58.6 ps at SS      setup +5.67 ps, hold        316 threshold swaps, no delay cell; one pass
            (133), hold +2.76 ps      +2.76 ps, ``ECO PASS``
==========  ========================  ==========================  ================================================

The second ECO pass (c3d14bf) did not run: the first ended with no miss in either top. Detailed routing ended
with 0 violations in both tops.

Results
=======

=====================  ============================================  ============================================
level                  base                                          narrowed
=====================  ============================================  ============================================
``grd_lane``           ``SIGNOFF PASS`` (26 passed), +58.3/+9.3 ps   ``SIGNOFF PASS`` (28 passed), +15.7/+8.6 ps
``grd_kernel``         ``SIGNOFF PASS`` (26 passed), +33.5/+7.8 ps   ``SIGNOFF PASS`` (28 passed), +40.7/+5.4 ps
``gyantse_grd``        ``SIGNOFF OPEN`` (26 passed; open: ir, lvs),  ``SIGNOFF FAIL`` (26 passed; failed:
                       +5.46/+2.44 ps                                electrical; open: ir, lvs), +5.67/+2.76 ps
=====================  ============================================  ============================================

Slacks are setup at SS and hold at FF, worst of both modes. The partitions read as in run 25 to the last digit.

The base top meets every timing item in both modes at every corner. Where run 25 missed, it reads::

  setup/func/SS          +0.005456 ns, u_drain.read_pointer[0]$_SDFFE_PN0P_/QN to u_drain.tile_tdata[107]$_DFF_P_/D
  hold/func/FF           +0.002437 ns, vis_data[7] to u_input.pin_data[7]$_DFF_P_/D (the same in shift)
  port_skew/func/FF/clk  0.037711 ns (at most 0.04715), u_drain.tile_tvalid$_SDFFE_PN0P_/CLK at 0.3443, mean 0.3066

(run 25: -7.02 ps, -10.27 ps and 47.9 ps). The ``vis_`` path's worst setup is no longer the top's worst. Clock
slew 54.1 ps at TT, worst signal slew 293.4 ps at SS.

The narrowed top meets setup (+5.67 ps, at ``vis_data[41]``), hold (+2.76 ps) and port skew (39.3 ps at SS), but
fails the electrical item on one pin::

  slew/func/SS   1 pins over; worst u_drain.tile_tdata[93]$_DFF_P_/D 0.3401 ns (at most 0.32)   (the same in shift)

The pin's net ``net4379`` runs 124 um east from ``place4384`` (BUFx3, LVT) at x = 317.5 um to the register at
x = 441.9 um; that buffer's input comes from ``_18127_`` at x = 242.1 um. The global route's slew step had not
taken the net (it names no net4379 among the nets it buffered), and no later step judges slew. In run 25 the
narrowed top passed this item (worst 310.3 ps); the tree and global route of this run differ from run 25's after
the branch, and so does this net's route. The top's ECO stage now changes such drivers (run 27).

Own checks
==========

=======================  ==================================================  ==================================================
check                    base                                                narrowed
=======================  ==================================================  ==================================================
scan shift               ``PASS`` at every level                             ``PASS`` at every level
drop                     ``MACRO IR FAIL`` 1.14% at ``input4122`` (VSS);     ``MACRO IR FAIL`` 1.50% at ``input184`` (VSS);
(``check_macro_ir.py``)  VDD 0.61%, macro pins 0.75%                         VDD 0.84%, macro pins 0.75%
wells                    ``WELLS PASS``                                      ``WELLS PASS``
flat timing              setup +5.5 ps (func WC), hold +2.5 ps (func BC);    setup +6.4 ps, hold +2.8 ps; paths into, out of
                         paths into, out of and between partitions: setup    and between partitions: setup +19.8 ps, hold
                         +89.3 ps, hold +37.7 ps                             +27.9 ps
figures                  ``FIGURES DONE``: SLVT lane 24.2%, kernel 13.3%,    ``FIGURES DONE``: SLVT lane 23.1%, kernel 13.2%,
                         top 0%, block 17.9%                                 top 0%, block 17.3%
=======================  ==================================================  ==================================================

The four-state check passes and the pin comparison reads ``PINS PASS``. ``make signoff`` ended with exit 1 on the
narrowed top's verdict.

Not done
========

- ``make handoff-docs`` stopped with ``BUDGETS FAIL no flat timing figures of mode func``: it was started before
  the sign-off runs had written the flat timing figures that it reads. The port budget documents were made from
  run 27.
- The VSS drop at the ``vis_`` input buffers at the west end of the centre channel is not mended.
