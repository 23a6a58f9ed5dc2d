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

=====================================================  =========  ========  ================================
Top flow                                               Setup      Hold      Worst endpoint
=====================================================  =========  ========  ================================
LVT tree buffers, M5 clock parasitics, ICGx4 gates     -48.1 ps   -63.4 ps  slice gate ENA, a FIFO entry SI
slice registers fenced in the east strip               global placement stopped (GPL-0304)
slice registers moved to the strip, ``tile_tvalid``    -122.1 ps  -32.3 ps  ``tile_tvalid`` output
too
slice left in place, gates drive their registers       -37.9 ps   -63.4 ps  ``vis_`` pin register D
directly
=====================================================  =========  ========  ================================
