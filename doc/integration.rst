=======================
Gyantse-GRD integration
=======================

Gyantse-GRD is delivered as one hard block, ``gyantse_grd``, in ASAP7. It holds four ``grd_lane`` partitions,
one ``grd_kernel`` partition, its own top-level logic and 51 SRAM macros, and it is placed in the chip as a
macro with pins on all four edges. Two revisions exist. The base revision is the block as designed, and the
narrowed revision gives the north 4% of the height to a neighbouring HBM controller with the same netlist. The
function and the ports are specified in Gyantse-GRD specification and Gyantse-GRD interface.

1 Outline and placement
=======================

The table gives the outline of each revision, with the origin at the lower left corner of the block.

=========  ==============  =================  ===============================================
Revision   Outline (um)    Partition height   Pins that move
=========  ==============  =================  ===============================================
base       451.3 x 280.8   133.92 um          none
narrowed   451.3 x 269.6   128.25 um          north pins, down with the north edge
=========  ==============  =================  ===============================================

The narrowed height is 0.96 of the base height, and the exact outline of each revision, on the row grid, is
given with its pins in Gyantse-GRD pins of that revision. The block is placed only in R0, MX, MY or R180,
because its M7 supply pins and the M7 tracks run vertically and its west and east pins lie on the horizontal
layers M4 and M6. The pin tables give R0 coordinates.

2 Hand-off views
================

2.1 Files
---------

``make handoff`` writes the views of every level from its final database into ``build/handoff/REVISION/LEVEL``,
and ``make handoff REVISION=narrowed`` does so for the narrowed revision. ``make handoff-docs`` writes the pin
and port budget documents from the same data. The table lists the files of a level.

=============================  ==================================================================================
File                           Content
=============================  ==================================================================================
``LEVEL.gds``                  Layout. The top's holds the partitions' layouts.
``LEVEL.lef``                  Abstract: outline, pins, and obstructions over every layer the level occupies.
``LEVEL_WC.lib`` and so on     Timing model of each corner, one OpenSTA session a corner, with the routed tree.
``LEVEL.v``                    Gate-level netlist, as the flow's final stage writes it.
``LEVEL_WC.spef`` and so on    Extracted parasitics for each corner.
``LEVEL_func.sdc``             Constraints of mode ``func``.
``LEVEL_shift.sdc``            Constraints of mode ``shift``.
``manifest.txt``               Checksum of every file, the variants read and the commit (one for the revision).
=============================  ==================================================================================

The timing models are made from the flow's constraints without ``set_driving_cell``, which would otherwise be
added to every arc, with propagated clocks and no source latency. The constraints of each mode are the files
that the level's sign-off configuration lists for that mode, read as sign-off reads them on the routed clock
tree and written out again by OpenSTA, so they need none of the sign-off kit's procedures. Each port delay
counts from the clock pin of the register nearest the clock's mean arrival at all three corners, and the file's
header names that register.

Chip integration reads the top's views. The partitions' views serve an analysis that descends into the
hierarchy: the three netlists are read together, and each partition's SPEF is read once for every instance
with its instance path.

The kit ships no layout of its SRAM macros, so the GDS holds them as empty cells, and their Liberty views are
typical only. Paths through the macros carry a derate of 10% at every corner, and every figure through them is
an estimate.

2.2 Corners
-----------

The table gives the corners of the hand-off and the kit's libraries behind them, with the nominal conditions
that the libraries state.

======  ===========  =======  ===========  =========================
Corner  Library set  Supply   Temperature  Use
======  ===========  =======  ===========  =========================
WC      SS           0.63 V   100 C        setup, hold
TC      TT           0.70 V   25 C         typical, power, IR drop
BC      FF           0.77 V   0 C          hold
======  ===========  =======  ===========  =========================

Only the cell libraries differ between corners. The kit has one set of RC extraction rules, so every level is
extracted once (OpenRCX with the kit's rules, as in the flow's final stage) and the three SPEF files of a level
are that one extraction, with the same checksum in the manifest. No RC corner is modelled. Every corner applies
5% on-chip variation to cells and nets.

3 Pins
======

The table gives the signal pins by edge. Pins lie on tracks of their layer at the block's edge, 0.3 um deep,
and layers alternate from pin to pin where two are listed.

========  =====  ============================================  ==========  ==========================================
Edge      Count  Ports                                         Layers      Placement
========  =====  ============================================  ==========  ==========================================
west      66     ``vis_valid``, ``vis_data[63:0]``,            M4, M6      y 134.7 to 140.2 um in both revisions
                 ``vis_credit``
east      268    ``tile_*``                                    M4, M6      on the east strip, below y 269.1 um
south     51     ``clk``, ``rst_n``, ``scan_en``,              M5          below the top region
                 ``scan_in[23:0]``, ``scan_out[23:0]``
north     83     ``pclk``, ``presetn``, APB                    M5, M7      mouth of the channel west of the kernel
========  =====  ============================================  ==========  ==========================================

The coordinates and sizes of every pin shape are given in Gyantse-GRD pins, base revision, and Gyantse-GRD pins,
narrowed revision, which are generated from each revision's final database. The constraints assume that every
input is driven by a ``BUFx4_ASAP7_75t_R`` and that every output drives 5 fF. A weaker driver or a larger load
must be timed again with the block's timing model.

4 Clocks
========

4.1 Clocks and periods
----------------------

The table gives the clocks in each mode. ``clk`` and ``pclk`` are asynchronous to each other, and the block
crosses between them internally, so the chip need not relate them. Every clock carries 28 ps of setup and 8 ps
of hold uncertainty.

========  =================  =========  ====================================
Clock     ``func``           ``shift``  Ports timed against it
========  =================  =========  ====================================
``clk``   943 ps (1.06 GHz)  10 ns      ``vis_*``, ``tile_*``, chains 0 to 22
``pclk``  10 ns              10 ns      APB, chain 23
========  =================  =========  ====================================

In ``shift`` ``scan_en`` is timed against both clocks. Either clock may run slower than its rated period,
``clk`` up to 8 ns and ``pclk`` up to 25 ns, at any ratio and phase. The minimum reset lengths, counted in
``pclk`` periods, hold over that range.

4.2 Insertion delay
-------------------

The delay from ``clk`` and ``pclk`` to the block's registers is given by the minimum and maximum clock tree
path of the top's timing model at each corner. Those figures are listed in Gyantse-GRD partition port budgets of
the revision (one document a revision, generated from its hand-off), section 3, for the top and for each
partition. The specification sets no target for them. To clock the block's
registers with its own, the chip's tree delivers each clock to the block's pin that much earlier than to its
own registers.

4.3 Port budgets and skew
-------------------------

The port budgets count from the mean clock arrival at the block's port registers. The table gives the delay
outside the block in ``func``, which the chip's launching or capturing register and its wires must fit, and
the part of the period left inside the block.

=======================  ======  ============  ======  ========================
Ports                    Period  Outside       Inside  Inside after uncertainty
=======================  ======  ============  ======  ========================
``vis_*``                943 ps  613 ps (65%)  330 ps  302 ps
``tile_*``               943 ps  425 ps        518 ps  490 ps
APB                      10 ns   5 ns          5 ns    4.972 ns
every port in ``shift``  10 ns   5 ns          5 ns    4.972 ns
=======================  ======  ============  ======  ========================

The minimum delay outside is 0 for every port. The sign-off limit holds every port register within 5% of the
period of the mean arrival at every corner, which is 47.2 ps at 943 ps. The chip's tree must clock its
registers on the ``vis_`` and ``tile_`` interfaces at the block's mean arrival, and any skew between them comes
out of the outside budget for setup. For hold, a chip register that launches into the block may be early by no
more than its own minimum clock-to-output and wire delay, and a chip register that captures from the block may
be late by no more than its wire delay less its hold time.

5 Resets
========

``rst_n`` (core) and ``presetn`` (APB) are active low. Each is asserted asynchronously and released through a
two-flop reset synchronizer in its own clock domain, so the chip may release it at any time. Each reset alone
clears its own domain only. The table gives the minimum lengths, which count clock edges, so ``clk`` and
``pclk`` must run while either reset is low.

===========  ==============================================  ==========================================
Reset        Minimum length                                  Derived in
===========  ==============================================  ==========================================
``rst_n``    8 ``pclk`` periods (80 ns, about 85 ``clk``     Gyantse-GRD specification, section 5.2
             cycles)
``presetn``  4 ``pclk`` periods (40 ns)                      Gyantse-GRD specification, section 5.2
===========  ==============================================  ==========================================

In ``func`` each reset input is bounded by one core period (943 ps) from its pin, without a hold check. In
``shift`` both are held at 1. After ``rst_n`` the lanes clear their banks in 128 cycles, and ``vis_credit``
pulses only once ``CTRL.ENABLE`` is written 1, as given in Gyantse-GRD interface, sections 2.2 and 5.

6 Power
=======

6.1 Supply pins
---------------

The block has one supply, ``VDD`` and ``VSS``. Its pins are the top grid's M7 straps, which run vertically over
the whole height of the block, 0.544 um wide, with ``VDD`` and ``VSS`` 0.48 um apart and each net every
10.8 um. Their positions are given in Gyantse-GRD pins of the revision, section 2. The chip's grid joins the
straps from its horizontal M8 straps with V7 vias at every crossing. It must join every strap, because the
block's IR-drop analysis feeds the current in at all of them. The ends of the M1 and M2 rails and of the M6
straps at the west and east edges appear in the abstract as supply pins too, and the analysis does not use
them.

Inside the block the top's M7 straps also join the partitions' M6 supply pins, and the top's own M5 and M6
straps (5.4 um pitch) reach the rails of the channels and the top region.

6.2 IR drop
-----------

The static IR-drop limit is 3% of the supply on each rail. Drops at the top and in a partition add, so the
top's grid may drop 1.0% and each partition's 2.0%. Each level is analysed with its own supply pins as ideal
sources (M7 at the top, M6 in a partition), at the typical corner and with the macro powers of Gyantse-GRD
specification, section 6.6. The chip's own drop up to the block's M7 pins is not part of the 3%.

7 Obstructions and routing layers
=================================

The block routes its signals on M2 to M7, and no signal or clock net runs above M7. Its abstract obstructs
every layer that it occupies over its core, M1 to M7, so chip wires may cross the block on M8 and M9 only and
chip cells stay outside its outline. Pins are reached from outside the outline on their own layer. One empty
row of 0.27 um at the south and north edges keeps the block's outer supply rails and their vias inside it.

8 Scan
======

Scan flops replace every flop except those of the reset synchronizers, because no ASAP7 scan flop has an
asynchronous reset, and the first stages of the synchronizers stay out of the chains. Each chain stays within
one clock and is buffered at its ports. ``scan_en`` also drives the test enable of every clock gate, so the
gated clocks run during shift. The table gives the 24 chains.

=========================  ======  ========  ===============================
Domain                     Chains  Clock     ``scan_in`` / ``scan_out`` bits
=========================  ======  ========  ===============================
``u_lane`` k (k = 0 to 3)  4 each  ``clk``   [4k + 3 : 4k]
``u_kernel``               4       ``clk``   [19:16]
top core                   3       ``clk``   [22:20]
top APB                    1       ``pclk``  [23]
=========================  ======  ========  ===============================

In ``shift`` the chip drives ``scan_en`` = 1 and holds ``rst_n`` and ``presetn`` at 1, and both clocks shift at
10 ns with 5 ns outside every port. In ``func`` ``scan_en`` must be 0, and the chain ports carry no data. The
length of every chain and the shift cycles of a full load are printed by ``scripts/check_scan_shift.py --level
gyantse_grd``, with ``--netlist`` given once for each of the three hand-off netlists.

9 Differences between the revisions
===================================

The narrowed revision is made from the frozen scan-inserted base netlist, proved equivalent, and only the
partition shapes, placement, clock trees and routing are redone. The table lists what the chip sees change.

=================================  ==========================  ===========================================
Item                               base                        narrowed
=================================  ==========================  ===========================================
outline                            451.3 x 280.8 um            451.3 x 269.6 um
west, east and south pins          coordinates of the base     the same coordinates
north pins                         at the north edge           same order, moved down with the north edge
M7 supply straps                   full height                 full height of the narrowed outline
netlist, ports, constraints        base                        the same
layout, timing models, parasitics  base                        redone, so every view is delivered again
partition utilization              50% at the start            at most 56%
=================================  ==========================  ===========================================

Every view of one revision comes from one hand-off folder, and views of the two revisions must not be mixed.

10 Sign-off state
=================

Release 1.0 (commit a92f16c) was built and signed off in one run from an empty build folder (run 20), both
revisions:

================  ==========================================  ==========================================
Level             base                                        narrowed
================  ==========================================  ==========================================
``grd_lane``      ``SIGNOFF PASS``                            ``SIGNOFF PASS``
``grd_kernel``    ``SIGNOFF PASS``                            ``SIGNOFF PASS``
``gyantse_grd``   ``SIGNOFF OPEN``: IR drop and LVS wells     ``SIGNOFF OPEN``: IR drop and LVS wells
================  ==========================================  ==========================================

The top is not signed off. Every timing, electrical, routing, DRC-deck and function item passes (setup +6.4 ps
and hold +2.0 ps in the base, +5.1 ps and +2.2 ps in the narrowed revision). Two items stay open, each the
sign-off command's own reading:

- IR drop: the command's model reads 2.25% (VDD) and 2.60% (VSS) at ``u_lane2`` against the top's 1% share
  (2.35% and 2.71% narrowed). It puts each partition's whole current into one node per pin shape. The project's
  own check, with the current spread along the pin shapes and the M7 pins as sources, reads 0.75% at worst. The
  chip's grid must feed every M7 strap of the block, as section 6 states; the figure holds only with that grid.
- LVS wells: the command reads about 3,050 n-wells inside the partitions as untapped in the merged GDS, while
  each partition's own run passes the item and the project's own check finds every n-well of the merged GDS
  tapped. No device-level LVS deck exists for the kit: connectivity is traced from the GDS to the cells' pins.

The README gives the full table of targets against measured results and what is open.
