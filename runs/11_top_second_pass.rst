========================
Run 11: top, second pass
========================

The first pass (run 09) left the top with setup, hold, slew, clock, routing and drop misses. This run tried the
fixes that its reports pointed to, first as an ECO on the routed first pass and then from synthesis, on 6 to 8
threads. The top's database and figures from here on are those of the last run below (flow of the commit that
records this run); the partitions are those of run 08.

ECO on the routed first pass (not kept)
=======================================

A scripted stage on a copy of ``6_final.odb``: parasitics extracted and read for both corners, leaf nets of the
tree longer than 60 um (half perimeter of their sinks) split by sibling drivers on the same parent net, then
``repair_design``, ``repair_timing -setup``, ``repair_timing -hold`` with the HB cells freed, delay cells at the
``vis_data`` pin registers, legalisation of the new and resized cells only, and routing.

=====================================  ==============  ===========  ==========  ================================
Step                                   setup WNS (ps)  TNS (ns)     hold (ps)   notes
=====================================  ==============  ===========  ==========  ================================
routed first pass, extracted           -305.7          -29.46       -39.5       169 slew misses
25 long leaves split (30 drivers)
``repair_design``                      -240.7          -26.66       -60.9       11 slew misses left
``repair_timing -setup``               -130.3          -0.13        -60.9       one endpoint: the slice gate's
                                                                                ``ENA``
``repair_timing -hold`` (422 cells)    -130.3          -0.23        -59.2       ``RSZ-0064``; none at the pins
input-pin delay cells (42)             -130.3          -0.23        -47.6       setup room limits the rest
full reroute, extracted                -409.6          -48.36       -40.0       308 slew, 101 capacitance misses
=====================================  ==============  ===========  ==========  ================================

The repairs took the drain's FIFO read paths out of the misses (the 318 ps hold buffer on the worst one went).
Routing them failed three ways: ``global_route -end_incremental`` ran over 15 minutes without an end on the
overflow that the first route kept (its last line ``GRT-0009 rerouting 1347 nets``); after a full global route of
the 1,972 unrouted nets (66 s) the detailed router routed every net again over the wires that stood (432,984
violations at 40% of its first pass); with every signal and clock wire removed the reroute converged to 0
violations, but with M8 out of reach the routes grew: setup -409.6 ps. The stage was dropped.

``repair_timing`` inserts nothing on the ``vis_data`` hold misses, which start at a port. An own loop
(``flow/gyantse_grd/port_hold.tcl``) adds one HB1xp67 beside the register per round while the endpoint keeps 60 ps
of setup; the pin registers then run out of window, since they stand about 50 ps after the mean arrival that the
port budget counts from.

Output slice in the east strip (not kept)
=========================================

The slice's 267 registers and its gate fixed in the east strip, each in the row of its pin, before global
placement (a placement region instead made the global placer diverge, ``GPL-0304``). The repair after the tree
ended at -115.7 ps over 1,540 endpoints (TNS -33.9 ns, placement parasitics), the paths from the FIFO head and
the skid buffer now crossing 180 um. Stopped after the tree.

Flow changes from synthesis
===========================

Each change answers a line of run 09:

=============================  ================================================================================
Change                         Reason and effect
=============================  ================================================================================
FIFO macro grid                M5 pairs every 1.62 um over the macro, clear of its pin edge (``pdn.tcl``); one
                               top pair had crossed its 8.4 um. ``scripts/check_macro_ir.py``: 2.66% to 0.76%.
                               A macro grid's offset counts from the macro's edge, not from its halo.
output slice gate clones       one ``ICGx1`` per 25 um stretch of the slice's 266 registers before the tree
                               (``gate_clones.tcl``, 10 gates over 248 um); the single gate's clock had come
                               320 ps before its registers'
input-pin delay cells          after the tree's repair (``port_hold.tcl``): 50 cells
detailed routing on M2 to M7   ``set_routing_layers`` before ``detailed_route`` (``detail_route.tcl``): the router
                               reads its range there, and ``-bottom_routing_layer`` is refused as deprecated
                               (DRT-0509)
soft blockage, east junction   x 250 to 278 um, y 124 to 164 um (``blockages.tcl``)
=============================  ================================================================================

A first run without the soft blockage held at 13,117, 3,146, 2,103, 822, 777, 724, 698, 680 and 678 violations
in nine passes and 40 minutes, nearly all in one 20 x 20 um box of the east junction (x 260 to 280 um, y 140 to
160 um): shorts of ``u_lane1``'s ``drn_data`` against the kernel's and the lane's obstructions. That box held
1,404 cells (245 um2 in 12 x 32 um of channel), 343 of them registers and 352 HB4xp67 hold buffers. The first pass
had routed the same place by putting 176 nets on M8. It was stopped, and the soft blockage added.

With it:

=====================  ===========================================================================================
Stage                  Result
=====================  ===========================================================================================
placement              setup -72.7 ps at ``vis_credit`` (ideal clocks, placement parasitics)
clock tree and repair  10 slice gates, 3,093 hold buffers, 50 input-pin delay cells; setup -169.1 ps at a slice
                       gate's ``ENA`` (10 endpoints), hold -117.6 ps at the ``vis_data`` pin registers
global route           overflow on 3 gcell edges of M6 (559 in run 09)
detailed route         9,077, 1,239, 932, 58, 15, ... 4, 1 violations in 51 passes, 36.5 minutes on 8 threads;
                       one short left (``u_drain.beat_data[50]`` on M6 against ``u_lane1``'s obstruction); no
                       wire on M8
final                  GDS with the partitions' layouts merged
=====================  ===========================================================================================

The sign-off command's lines
============================

``signoff run signoff/gyantse_grd.toml -j 10 --record`` on this database, whole, with the rows of
``signoff/pending``::

    SIGNOFF OPEN gyantse_grd (not signed off): 22 passed; open: routing, ir, lvs, slack, clocks, electrical,
    levels; not applicable: frozen, antenna, rebuilt, faults, record

DRC passes on the command's 267 sampled windows (run 09: 8 M8.S.5 markers). Against run 09:

* Setup: ``setup/func/SS: -0.15573 ns ... u_drain.grant[1]$_SDFFE_PN0P_/QN to
  u_drain.g_entry[6].entry[257]$_DFF_P_/D; 423 of 8902 endpoints miss, by 21.86 ns in all`` (run 09: -305.7 ps,
  353 endpoints, 29.23 ns). The FIFO entries' gated branches reach their registers 161 ps before the arbiter's
  free branch, and a 211 ps HB4xp67 hold buffer sits on the path; ``read_pointer`` to ``tile_tdata`` follows (124
  endpoints). ``output_setup/func/SS: -0.011417 ns``, 3 endpoints (run 09: -85.2 ps, 10).
* Hold: ``hold/func/SS: -0.052664 ns ... vis_data[8] to u_input.pin_data[8]$_DFF_P_/D; 473 of 8899 endpoints
  miss`` (TT -37.7 ps, FF -35.1 ps): 384 of them from ``u_lane2`` and ``u_lane3`` ``drn_data`` into the FIFO
  entries, whose gated branches stand late against the lanes' clocks at the slow corner, and 58 at the
  ``vis_data`` pin registers.
* Electrical: ``slew/func/SS: 245 pins over; worst u_drain.u_out_gate.u_icg_clone9/SE 0.7123 ns``: the cloned
  gates joined the ``scan_en`` net after its repair.
* Clocks: port skew passes at every corner (run 09: 49.7 to 55.9 ps over 47.15); ``slew/func/TT: 141.89 ps (at
  most 60), u_drain.g_entry[6].entry[134]$_DFF_P_/CLK; 3 of 3977 pins over``.
* Routing: ``top_layer`` passes (run 09: 176 nets on M8); ``rules/Short/M6: 1``, the short above.
* IR drop: the command's figures are unchanged (2.25% and 2.60% at ``u_lane2``, its one node per pin shape);
  ``scripts/check_macro_ir.py``: ``MACRO IR PASS worst 0.76%``, at the FIFO macro.
* LVS: ``wells: 3040 n-wells reach no tap``; ``scripts/check_partition_wells.py``: ``WELLS PASS``.
* Crossings and constrained pass with the APB handshake listed and the APB chain's ports on ``pclk``.

Flat timing
===========

``scripts/flat_timing.sh`` on the final netlists and SPEF (ps):

=====  ======  =========  ========  ==============================================
Mode   Corner  Setup WNS  Hold WNS  ``iss_hold`` setup into lanes 0, 1, 2, 3
=====  ======  =========  ========  ==============================================
func   WC      -155.7     -145.0    -21.1, +68.0, -50.6, +12.0
func   BC      +136.8     -61.5     +467.7, +499.4, +469.6, +489.9
shift  WC      +4,193.4   -150.4
shift  BC      +4,587.2   -55.0
=====  ======  =========  ========  ==============================================

``iss_hold`` now misses flat at the slow corner into ``u_lane0`` and ``u_lane2`` (run 10: +120.4 ps or more): the
top's registers stand about 200 ps after the lanes' inner registers, which the lanes' views do not show to the
top. Flat hold at the ports reads worse than sign-off's because the flat run takes the mean arrival over every
register of the assembled design, the lanes' too.

What was not run
================

No ECO on this database; the repair at global route is still skipped. The DRC deck ran on the command's sample
of windows.
