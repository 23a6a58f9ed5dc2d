=======================================
Run 13: closing pass from a clean build
=======================================

Every level was built again from the committed files on an empty build folder, on 8 threads a level unless
stated. The partitions' flow had not changed since run 12; the top's flow took the changes below, each judged on
the tree's estimate before the full run.

Parallel make
=============

``make -j4`` over both partitions stopped twice: synthesis read ``mem.json`` while it was still being written
(``JSONDecodeError``), and detailed placement started before the resize step had written its input::

    [ERROR ORD-0007] .../grd_lane/base/3_4_place_resized.odb does not exist.

Under the jobserver of a parallel make, the flow's own steps of one stage ran side by side. The Makefile now
calls them with ``-j1``; the levels still run in parallel.

Partitions
==========

Both partitions came out as in runs 08 and 12, cell for cell (lane 21,316, kernel 39,052 standard cells at
``6_final``), and so did their sign-off. At the start (the stitched netlist, placed, before the tree) the lane
reads 49.9% and the kernel 49.9%, standard cells and macros over the core, within one point of the plan's 50%,
so no width moved between the columns.

``signoff run signoff/grd_lane.toml``, whole::

    SIGNOFF PASS grd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The kernel repeated its one hold miss (``hold/func/FF: -0.00074 ns``, ``u_chirp.bin_bits[0]`` to
``table_data_q[0]/SI``). The new hold ECO stage (``flow/lib/hold_eco.py``) reads the routed block, extracts it
and times each mode and corner alone with the sign-off constraints. It swapped three registers from LVT to RVT,
which keeps every shape and route, with 6 ps kept inside the block on internal paths:

=====  ======  ============  ===========  ===========  ==========
Mode   Corner  Setup before  Setup after  Hold before  Hold after
=====  ======  ============  ===========  ===========  ==========
func   FF      +302.0 ps     +302.0 ps    -0.74 ps     +0.88 ps
func   SS      +37.7 ps      +37.7 ps     +20.5 ps     +20.5 ps
shift  FF      +4,783.0 ps   +4,783.0 ps  -0.74 ps     +0.88 ps
shift  SS      +4,613.4 ps   +4,613.4 ps  +20.5 ps     +20.5 ps
=====  ======  ============  ===========  ===========  ==========

The three swapped registers are ``u_chirp.bin_bits[0]`` and two ``taper_entry`` registers of the chirp table.
The worst hold left (+0.88 ps) starts at an input port, where the top's paths replace the zero hold budget, so
the ECO asks no margin there. On the lane the same stage changed nothing and wrote an identical database.

Top: the tree
=============

The top was first taken through the tree with the partitions' views written after their trees (an estimate,
since their final views were not yet there). The paths there gave the causes that run 12 had left open:

* ``clk`` reaches the kernel's pin 230 to 300 ps after the top's pin, and 414 to 436 ps follow inside the kernel
  (one ICGx1 ahead of the whole kernel, a BUFx24 root and two delay buffers). The tree builder balances the top's
  own registers to that with a chain of 21 delay buffers, so they arrive at about 700 ps.
* The output slice's 266 registers spread over 239 to 264 um of the centre channel, and below each slice gate
  the builder put two levels of buffers, about 130 ps from the gate's clock pin to its registers. The
  ``tile_tready`` enable was captured that much before the mean arrival.

The table gives the tree's estimate at SS for each step (flow timing over both corners; worst setup and hold).

=========================================================  =========  ========  ===============================
Top flow                                                   Setup      Hold      Worst endpoint
=========================================================  =========  ========  ===============================
LVT tree buffers, M5 clock parasitics, ICGx4 gates         -48.1 ps   -63.4 ps  slice gate ENA, FIFO entry SI
slice registers fenced in the east strip                   stopped    stopped   GPL-0304 in global placement
slice registers and ``tile_tvalid`` moved to the strip     -122.1 ps  -32.3 ps  ``tile_tvalid`` output
slice left in place, gates drive their registers directly  -37.9 ps   -63.4 ps  ``vis_`` pin register D
=========================================================  =========  ========  ===============================

With the partitions' final views the tree was built again (flow timing over both corners after the tree's
repair, then the global route's repair):

=====================================================  ================  ================  ===================
Top flow, final views                                  Tree: setup/hold  Global route      Stopped by
=====================================================  ================  ================  ===================
slice left in place, 23 gates driving directly         -67.6 / -15.5 ps  -101.5 ps, 180    ODB-0370
                                                                         endpoints, TNS
                                                                         -1.6 ns, 220
                                                                         overflow edges
slice registers moved to the strip                     -100.1 / -11.7    (stopped after
                                                       ps                the tree)
registers, their pin buffers and inverters and the     -55.1 / -12.8 ps  -27.3 / -15.5 ps  EST-0104, then kept
enable logic moved; 11 gates driving directly                            after the fix
=====================================================  ================  ================  ===================

Left in place, the slice's registers spread over 264 um of the centre channel, and ``tile_tready`` reached
the farthest gates' enables 101 ps late at global route. Moved alone, the registers left their inverters (QN to
the pin) and the enable's OA21 among the FIFO logic, which cost 77 ps at the outputs and 112 ps at the enables.
Moving those cells with them (``slice.tcl``) removed both from the worst paths; what was left at the tree, read
one corner at a time as sign-off reads it, were the ``vis_`` pin registers (-47.5 ps setup at SS, -23.0 ps hold
at FF).

Two stops came from the new steps themselves. A hold cell of an earlier round carries dont-touch, and the next
round could not disconnect it (``ODB-0370 Attempt to disconnect term A of dont_touch instance``): the flag is now
cleared while its input moves. The electrical repair added after the hold cells at global route stopped on the
parasitics after the congested incremental route (``EST-0104 inconsistent parasitics state``) and was taken out;
the hold cells' own driving buffers stand in.

Global route ends with 223 overflowing gcell edges, against 3 in run 12, nearly all horizontal in x 270 to 290
um, y 120 to 170 um, where the east channel meets the centre channel. Many of them have no capacity at all:
gcells at ``u_lane1``'s and ``u_lane3``'s west edges, whose position against the gcell grid moved with the
channels of 11.88 um.

Top: the ``vis_`` pin registers
===============================

Read one corner at a time, as sign-off reads it, the last tree left only the ``vis_`` pin registers on the worst
lists: -47.5 ps setup at SS where the flow had put three HB1 cells ahead of a register, -23.0 ps hold at FF on
other bits. The flow had judged its 30 ps setup floor over both corners in one session, and read those paths
about 50 ps better than the single-corner view. The hold ECO, given a setup direction (``--setup``: cells on late
paths one threshold faster where hold keeps its margin), was tried on copies of the databases with placement
parasitics:

=======================  ============================  ============================  =========
Database                 Setup at SS, before -> after  Hold at FF, before -> after   Swaps
=======================  ============================  ============================  =========
after the tree           -47.5 -> -20.9 ps             -23.0 -> -23.0 ps             40
after global route       -3.0 -> +6.1 ps               -35.1 -> -31.9 ps             84
=======================  ============================  ============================  =========

Six bits (``pin_data`` 21, 33, 35, 36, 60 and 62) had no window left after the tree: -5 to -21 ps of setup at
SS with -1 to -8 ps of hold at FF. The pin registers' clock arrivals spread over 69 ps (691 to 760 ps), and the
budget counts from a register near the mean, so each bit's window depends on its leaf. Placing the pin registers
on one leaf at the mean is the fix that follows from this. The top ECO stage is not part of the committed top
flow.

Top: routing
============

Global route ended with 223 overflowing gcell edges (run 12: 3), nearly all horizontal at x 270 to 290 um, y 120
to 170 um. Detailed routing then went from 1,430 violations after the first pass to 71 after 27 passes, at
about three minutes a pass on one busy thread, and was still running when this record was written. Neither the
top's final database, its sign-off run, the flat timing, the top's figures nor its hand-off views were made in
this run.

What was not run
================

The sign-off command on the top; flat timing; the top's scan shift and figures; the macro drop and well checks
(they stand from runs 09 and 11); the hand-off of the top and the narrowed revision past placement. The
partitions' whole runs were made without ``--record``; their recorded figures stay within the record check's
bounds, which both runs passed.
