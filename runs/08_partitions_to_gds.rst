=====================================
Run 08: partitions to GDS, sign-off
=====================================

Both partitions were built from the committed files to GDS and signed off whole:
``signoff run signoff/LEVEL.toml -j 4 --record``. The lane comes from the flow of commit 6bb8b7a; the kernel from
the same flow with its placement density lowered to 0.62 (commit 7997643). Each run
used 5 (lane) or 6 (kernel) threads.

Flow figures
============

======================  ===============================  ===============================
Stage                   Lane                             Kernel
======================  ===============================  ===============================
scan chains             4 x 612 flops                    1,361 / 1,362 / 1,362 / 1,362
clock tree              setup skew 99 ps, worst setup    setup skew 415 ps (the main gate
                        +130.5 ps after repair           at 106 ps, registers near 490
                                                         ps), worst setup +51.7 ps
hold buffers            1,676 after the tree, 178 at     3,868 after the tree, 272 at
                        global route                     global route
global route            0 overflow, 18.2% of tracks      0 overflow, 19.5% of tracks
detailed route          6,322 -> 558 -> 400 -> 6 -> 0,   8,453 -> 893 -> 512 -> 10 -> 0,
                        22 minutes                       46 minutes
final cells             21,316 (3,615 buffers, 512       39,188 (6,325 buffers)
                        tie cells)
SLVT share              24.2%                            13.0%
utilization             51.5% (sign-off)                 55.9% (sign-off)
======================  ===============================  ===============================

The sign-off command's lines
============================

Lane: ``SIGNOFF PASS grd_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults,
record``. Setup slack +58.3 ps and hold slack +9.3 ps over both modes and the slow, typical and fast corners;
clock latency 243 ps at SS with 51 ps skew and 8.7 ps port skew; IR drop 1.66% (11.6 mV); power 90.8 mW, of which
80.7 mW is the SRAMs' Liberty figure; 0 router and 0 DRC violations; LVS passed.

Kernel (with ``--record``): ``clocks`` failed on one item, ``port_skew/func/SS/clk: 0.056007 ns (at most 0.04715), bin_q[6]$_DFFE_PP_/CLK
at 0.4496, mean 0.3936; 55 of 472 port registers over``. Setup slack +43.9 ps and hold slack +4.6 ps; everything
else passed. The miss stands in ``signoff/pending``: the tree builder balances the registers on the free clock,
which capture ``bld_`` and ``tbl_``, only coarsely against the 5,451 registers behind the main gate. With the row
in place the whole run ends ``SIGNOFF OPEN grd_kernel (not signed off): 27 passed; open: clocks``. IR drop 0.28%
(1.9 mV), power 7.9 mW, clock latency 394 ps with 96 ps skew.

Not run at this level: antenna (the kit has none), ``frozen``, ``goals`` and ``faults`` (nothing listed).

Density and the kernel's route
==============================

At a placement density of 0.85 the kernel's detailed route went 12,048 -> 1,540 -> 1,209 violations in three
passes of 10 to 13 minutes and was stopped; global routing had used only 30% of M2. At 0.62 (minimum feasible
0.54) the first pass left 8,453 and the route finished clean.
