===========================================================
Run 14: the top's channels, one clock trunk, pin registers
===========================================================

The partitions of the base revision were not rebuilt: their databases, views and whole sign-off runs are run
13's (flow of commit 847a2b6). The sign-off command's notes on closing (version 1.6d) were read again before this
run. Its corrected line, to write a partition's timing view for each corner in a session of its own, was already
the flow's (``make abstract-LEVEL`` runs one session a corner, from an SDC without ``set_driving_cell``), so the
partitions' views stand. The top was built from its placement on, on 8 threads, with the changes below; each
was judged at the tree or at global route, read one corner at a time as sign-off reads it
(``report_checks`` on the committed SDC with one Liberty corner loaded), before detailed routing started.

Global route: the east junction
===============================

Run 13 ended global route with 223 overflowing gcell edges at x 270 to 290 um, y 120 to 170 um, and detailed
routing took M6 wires into ``u_lane1`` (shorts to VDD inside its outline after 27 passes). Run 13 had put that
down to the gcell grid. Reading where the cells stood gave the cause: the global placer had put 715 um2 of top
cells in the east channel and the centre channel east of it (drain FIFO entries, their hold cells and
multiplexers: 28 to 30% of those channels' area), where ``u_lane1``'s drain pins, the 256-bit tile stream and
those cells' own nets meet, while the top region held 12% of its area.

Soft placement blockages now keep the global placer out of both channels (``flow/gyantse_grd/blockages.tcl``);
the FIFO entries stand in the top region. Hard blockages were tried first and stopped detailed placement
(``DPL-0036``): the repair's wire buffers on the 163 um of the centre channel had no legal site within reach.

==========================================  ==================  ==================  ==================
Top, global route                           Run 13              Run 14, east only   Run 14, final
==========================================  ==================  ==================  ==================
top cells in the east channels (um2)        715                 115 (repair only)
overflowing gcell edges, first route        223                 10                  2
==========================================  ==================  ==================  ==================

The final column also has the west channel kept clear and the pins off the straps' tracks (below).

The top's clock: one trunk
==========================

At the tree, run 14's first placement read -60.1 ps of setup at SS and -66.7 ps of hold at FF. The tree showed
why: the top's registers arrived at a mean of 827 ps at SS, and the tree builder had put a separate chain of 20
to 25 delay buffers ahead of the register tree, of the output slice's gates and of the FIFO entries' gates, each
balancing against the kernel (its pin plus about 430 ps inside). Paths between top registers, and port paths
counted from a register near the mean, shared only the ``clk`` pin, with 5% derate on both sides.

A buffer now stands ahead of every top sink (``grd_top_trunk``, ``flow/gyantse_grd/gate_clones.tcl``), so the
tree builder balances the partitions' pins against that one buffer, and the delay that it adds is one chain
shared by all top sinks.

``tile_tready`` into the slice gates' enables went 150 um west to a repair buffer placed at its loads' centre
and back (-60 ps at the gates' ENA). Loads within 30 um of the pin are now driven by the buffer at the pin
(``flow/gyantse_grd/clock.tcl``).

==================================  =================  =================
At the tree, one corner at a time   before             trunk and ready
==================================  =================  =================
top register mean, SS               827.2 ps           636.5 ps
``u_kernel`` pin, SS                424.0 ps           311.1 ps
setup, SS (worst)                   -60.1 ps (ENA)     -15.8 ps (vis\_)
hold, FF (worst)                    -66.7 ps (vis\_)   -24.5 ps (vis\_)
==================================  =================  =================

The ``vis_`` pin registers
==========================

The ``vis_`` budget leaves 330 ps inside for setup at SS and no hold delay at FF, and the derate applies to both
the reference register's and the pin register's clock paths (OpenSTA removes no pessimism between an input's
reference pin and the capturing register). Three placements of the 65 pin registers were tried:

========================================  ===========================  ============  ============
Pin registers                             clock arrival against mean   setup at SS   hold at FF
========================================  ===========================  ============  ============
where the placer put them (160 um         -20 to +81 ps, five leaves   -15.8 ps      -24.5 ps
spread), trunk
beside their pins (x 3 um), one leaf      +47 ps (SS), +44 ps (FF)     -69.0 ps      -38.1 ps
25 um west of the west channel, pin       -17 ps (SS), -15 ps (FF)     -7.0 ps       met (+9.8 ps
buffers at the pins, leaf fed early                                                  worst of all)
========================================  ===========================  ============  ============

Beside the pins the registers were at the far end of the register tree, with a leaf 160 um from its parent,
mostly wire. In the third placement every bit has the same 135 um of wire from its pin buffer, whose delay
changes little between corners (51 ps at SS, 42 ps at FF on ``vis_data[28]``), so it buys hold at FF for little
setup at SS, and the leaf is fed from an ancestor early enough and brought to about 5 ps before the mean
(``flow/gyantse_grd/slice.tcl``, ``vis_leaf.tcl``). The ``vis_credit`` register joined them, with its output
buffers at its pin (-40.7 ps at SS where it had stayed in the top region).

Stops and their causes
======================

* ``RSZ-3009 insert_buffer failed on drvr_pin 'input4168/Y'`` in the stock hold repair at global route: every
  load of that driver was a hold cell carrying dont-touch from the tree's rounds. The hold cells' dont-touch is
  now released at the end of the tree step (``grd_release_hold_cells``); marking the whole input chain
  dont-touch instead stopped the same repair at the port itself.
* ``invalid command name "NULL"`` in the hold cells at global route: the rounds there started their names at
  ``port_hold_1_1`` again, which the tree's rounds had used, and ``dbInst_create`` returned NULL. Names are now
  taken free (``grd_hold_name``), and the step prints its trace before it stops.

Detailed routing: pins against straps, the west channel
=======================================================

With the channels and the trunk, detailed routing of the top went 8,629, 1,422, 1,006, 100, 62 and then held
between 38 and 41 violations from pass 8 to pass 18. They stood in three places:

* 16 at the APB pins on the north edge (x 163.7 to 165.3 um, M7): the pin placement had put M7 pins on the
  tracks of the top's M7 strap pair there, whose ends stop 0.07 um below the pins, and M7 runs only north and
  south.
* 4 at the ``vis_`` pins on the west edge (M6), against the M6 straps of the centre channel, for the same reason.
* About 20 at the kernel's west edge (x 175.5 to 176.4 um, y 153 to 159 um): nets from the top region to cells
  in the west channel beside the kernel, where 1,500 top cells stood (the APB read multiplexers among them),
  went into the kernel's outline.

The run was stopped. The pin placement now leaves out the tracks within clearance of a same-layer strap, from
the strap plan that the grid uses (``flow/gyantse_grd/straps.tcl``), and the west channel beside the kernel is
kept from the global placer like the east one.

Routed top and its ECO stage
============================

Built again from its floorplan with both fixes, the top's global route ended with 2 overflowing gcell edges and
its detailed routing went 8,018, 1,393, 912, 43, 3 and then 1 violation from pass 23 to pass 45: one M6 short of
``drn_data[88]`` 0.15 um inside ``u_lane0``'s east edge (x 162.93 um, y 160.5 um).

At the tree and at global route the ``vis_`` pin registers had been spread over four leaves this time, two of
them without an ancestor within 60 um, so the leaf step left them 20 and 31 ps after its target; the flow's hold
cells at global route (timed over both corners in one session) then put four HB1 cells on some bits. The ECO
stage timed the routed database one mode and corner at a time:

=====  ======  ===================  =====================  ==================  ==================
Mode   Corner  Setup: routed        after 67 setup swaps   Hold: routed        after 28 hold swaps
=====  ======  ===================  =====================  ==================  ==================
func   SS      -56.8 ps (48 late)   -9.8 ps (2 late)       -40.8 ps (32)       -40.8 ps (19)
func   FF      +108.5 ps            +124.6 ps              -29.9 ps (34)       -29.9 ps (31)
shift  SS      +4,252.6 ps          +4,252.6 ps            -40.8 ps (32)       -40.8 ps (19)
shift  FF      +4,591.5 ps          +4,591.5 ps            -29.9 ps (35)       -29.9 ps (32)
=====  ======  ===================  =====================  ==================  ==================

(Hold misses in brackets are endpoints under the 2 ps margin.) It then inserted delay cells on the 33 endpoints
left, all ``vis_`` pin registers, and routed them incrementally: the router took up the whole top again (1,338
violations after its first pass, about 8 minutes a pass), which would not end within the run's time. That step
was stopped, and the database after the swaps was finished outside the flow as the stage's output
(``5_route.odb`` from the stage's ``pass1_round1.odb``, then ``make final-gyantse_grd``). The committed flow
runs the whole stage, insertion included; its result is not known.

Step outside the flow: supply pins of the hold cells
====================================================

The top's first sign-off run on this database failed ``grid``: 1,748 supply pins of hold cells on no net. The
flow's hold cells carry dont-touch, and ``global_connect`` leaves dont-touch cells alone. On the final database the
dont-touch was cleared, ``global_connect`` run and the dont-touch set again (874 cells, 0 pins left), and the
sign-off run was made again. The flow now joins the supply pins when it makes the cells (commit f668037).

Sign-off of the top
===================

``signoff run signoff/gyantse_grd.toml -j 8 --record``, whole, on this database (36 minutes in the DRC deck, on
267 of the die's 1,334 windows)::

    SIGNOFF FAIL gyantse_grd (not signed off): 23 passed; failed: routing, lvs, clocks, electrical; open: ir,
    slack; not applicable: frozen, antenna, rebuilt, faults, record

It failed on run 12's pending rows with nothing left under them (capacitance, port skew, the routing and LVS
shorts) and on two misses without a row (two slew pins, one M6 short). The rows were then written anew, and
``--only routing,lvs,slack,clocks,electrical,ir,grid,levels`` run on the same database with its own output folder::

    SIGNOFF PARTIAL gyantse_grd (not signed off): 3 passed; open: routing, ir, lvs, slack, electrical

================  ===================  ========================================================================
Group             Run 12 (last whole)  Run 14
================  ===================  ========================================================================
setup             -63.6 ps (11)        -9.8 ps (1, ``vis_data[53]``)
output setup      -32.0 ps             -0.7 ps (``vis_credit``)
hold              -69.8 ps at SS (65)  -40.8 ps at SS (19), -34.2 ps at TT (22), -29.9 ps at FF (31), all ``vis_``
slew              143 pins             2 pins (491 and 367 ps against 320 ps)
capacitance       5 pins               0
port skew         48.6 ps (47.2)       passes
routing           2 shorts, 6 markers  1 M6 short at ``u_lane0``'s edge
LVS               1 short, wells       no short; wells (``tool:``)
IR                2.25%, 2.60%         2.25%, 2.60% (``tool:``); own check 0.75%
DRC               pass (sampled)       pass (267 of 1,334 windows)
================  ===================  ========================================================================

Own checks on run 14's final data: scan shift through all 24 chains of the assembled netlists (pass), flat
timing (only the ``vis_`` paths fail: func WC setup -11.4 ps and hold -40.7 ps; every path between levels passes),
figures (pass), drop at macro pins (pass, 0.75%), partition wells (pass).

Narrowed revision
=================

Both partitions were built from the base's stitched netlists (``REVISION=narrowed``). The kernel routed and
passed its ECO stage (7 LVT to RVT swaps). The lane's first global route ended with 72 gcell edges over by one
track at the cache-bank boundary and under banks 5 and 6, where the strip under the banks is 9.2 um high
against 14.8 in the base, and the stock step stops there (``GRT-0116``). It now keeps single-track overflow
for detailed routing, with ten extra iterations (fifty took 29 minutes and left 56), and skips the antenna
repair, which stopped on the parasitics after the congested route (``EST-0005``); the kit has no antenna rules
and the base lane's repair finds nothing.

Detailed routing of the narrowed lane then went from 8,229 to 14 violations in 26 passes and held there for 15
more, all at one point: the corner of bank 6 and cache 3 (x 92.3 um, y 42.8 um), where the banks' tops and the
caches' bottoms leave a 0.144 um slot. The base lane, with the same slot and 14.8 um under its banks, routed clean. The narrowed
lane then closed the bank-cache seams to routing on M1 to M4 (six seams) and was built again from its floorplan:
global route ended with 216 overflowing edges and detailed routing held at 438 violations after 10 passes, at the
same corner on M4 to M6. That change was taken out again, and the narrowed lane stays unrouted at that corner.

