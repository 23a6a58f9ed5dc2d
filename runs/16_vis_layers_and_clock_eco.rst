=====================================================================
Run 16: the ``vis_`` wires' layers, swaps-only ECO and a clock ECO
=====================================================================

Flow commit ad001af (base top from the tree on; the narrowed top from its netlist). Threads: the top's stages
on 8, the narrowed top on 7, the partitions' ECO and finishing stages on 2 to 5, sign-off runs on 2 to 3 (the
thread count of each stage is in its log). The base partitions' ECO and finishing stages were rerun after the
ECO scripts changed (swaps only); their views came out byte for byte the same as run 13's, and their whole
sign-off runs were made again on the new final data (below).

``vis_`` pin registers at global route: the wires' layers
=========================================================

The top was rebuilt from the tree. At global route the sizing of the pin registers' delay cells ended with the
worst ``vis_`` slack at -14.3 ps (setup) and -3.9 ps (hold), as sign-off reads them, after four rounds that
added and took out the same cells in turn. Per bit the windows were wide enough (setup at SS plus hold at FF
of 42 to 70 ps), but they were not centred alike: ``vis_data[20]``, with the fastest delay cell, had -14.3 ps of
setup and +60.5 ps of hold, while ``vis_data[21]``, with none, had +68 ps of setup and -3.9 ps of hold. The
global route's guides showed the cause: ``vis_data[20]``'s 130 um wire ran on M2 and M3, ``vis_data[21]``'s on
M4 to M6. The router had laid the 65 wires on whatever layer was free, and M2's resistance made up to 80 ps of
difference at the slow corner.

Changes (``flow/gyantse_grd/global_route.tcl``, ``grt_hold.tcl``, ``port_hold.tcl``):

- The 67 long ``vis_`` wires (65 inputs, two on ``vis_credit``) take the clock's layer range, M4 to M7, during
  the global route and its incremental routes: their signal type is CLOCK while they are routed, and the router
  gives that range to a CLOCK net that reaches no register's clock pin. They are SIGNAL again before the
  database is written. A trial global route of run 16's tree with this setting put all 65 input wires on M4 to
  M6, and the bits' windows came to 42 to 59 ps, all with setup between 17 and 55 ps before sizing.
- The sizing now times every combination of masters for the one or two delay cells in front of each register,
  adds a second cell at the fastest master when the slowest single cell leaves hold short, and brings back a
  chain of another length that timed better in an earlier round, after which that bit keeps its length. The
  last round only sizes.

=======================================  ===============================  ===============================
``vis_`` inputs at global route          worst setup / hold (sign-off's   rounds
                                         reading, global route's RC)
=======================================  ===============================  ===============================
wires on any layer, one cell sized       -14.3 / -3.9 ps                  4, cells in and out in turn
wires on M4 and up, one cell sized       -0.3 / +3.1 ps                   4, cells in and out in turn
wires on M4 and up, chains with memory   +4.5 / +4.2 ps                   4; 14 in, 4 out, 11 restored
=======================================  ===============================  ===============================

The global route had no overflow (0 on every layer before the incremental routes).

Detailed route: the M6 short at ``u_lane0``'s edge
==================================================

Detailed routing ended after 64 passes with one violation, the same M6 short as run 14's, on
``drn_data[88]`` at (162.93 to 163.08, 158.59 to 158.62) um. The net's wire shows the cause: it comes down
from M7, which runs over the partitions, by a V6 via at x 162.96 um, 0.12 um inside ``u_lane0``'s east edge
(163.08 um), so the via's M6 pad lies in the lane's M6 obstruction. The partitions' abstracts obstruct M1 to M6
over their whole area and no cut layer; the lane's M6 supply stripes stop 0.54 um short of its east and west
edges, so a V6 obstruction 0.45 um wide inside those edges would cost nothing. Putting it in after routing was
tried and dropped: a detailed route on the routed database in a new session, even with the guides of every
other net taken away, assigned tracks again and met about 450 to 490 spacing violations on M1 and M2 that the
route had not left (the narrowed kernel's ECO below met 865 of the same kind). The obstruction belongs before
the global route, which this run could not repeat; the short stays listed (``signoff/pending``).

ECO stages
==========

The ECO's delay cells with an incremental route (``flow/lib/hold_eco.py``) had never finished on a routed
block: in run 16 the narrowed kernel's 7 delay cells ran the detailed router over the whole kernel, which kept
865 spacing violations on M1 and M2 through three passes and stopped on a pin without an access point
(DRT-1231 on ``u_chirp.g_table[8].phase_entry[4]``'s SE pin) after 50 minutes. Every level's ECO now takes
threshold swaps only (``HOLD_ECO_INSERT``, ``--no-insert``). The narrowed kernel's ECO then made no swap
(its hold of +1.78 ps at FF under the 6 ps margin is left, as in run 14), and its views came out as run 14's.

The routed top's ECO (``flow/gyantse_grd/top.mk``) has two scripted steps:

- ``hold_eco.py`` with setup swaps: setup at SS -33.9 -> +1.3 ps (56 late endpoints -> 1) with 107 swaps, 106
  to a faster flavour. Hold at FF stayed at -10.3 ps on 127 endpoints: 123 of them scan hops into
  ``u_drain.g_entry[7]``'s registers, whose launching flops and HB4 delay cells are RVT already. The stage
  records that verdict and goes on; any other failure stops it.
- ``clock_eco.tcl`` (new): ``g_entry[7]``'s gate was clocked about 78 ps after its neighbours', through the
  planned delay buffers of ``skew.tcl`` and a long-wire buffer that the routed wire slowed. The three RVT
  buffers that clock that gate alone became LVT (same layout, no wire moved): hold into its registers at FF
  -10.3 -> +5.9 ps, the other misses unchanged (4, worst -3.1 ps), setup at SS unchanged (+1.3 ps).
- Supply pins: the base top's first whole sign-off run failed its grid check on 130 supply pins on no net, the
  65 ``vis_`` pin buffers that ``slice.tcl`` keeps (dont-touch), which the finishing stage's global connection
  skips. The clock ECO step now joins every supply pin on no net to VDD or VSS before it writes the database.

Narrowed top
============

Built for the first time, from the base's stitched netlist, with the same flow: global route 1 overflowing
edge, ``vis_`` window at global route -2.3 ps setup and +13.9 ps hold as sign-off reads it, detailed routing 0
violations. The ECO took setup at SS from -40.9 to -1.4 ps with 109 swaps; hold at FF -2.4 ps on one FIFO macro
input stayed; the clock ECO found no gate to act on. The ``vis_`` pin registers pass sign-off here.

Sign-off and own checks
=======================

========================  ==========================================  ==========================================
Violation class           base top                                    narrowed top
========================  ==========================================  ==========================================
setup (SS)                +1.3 ps (run 14: -9.8 ps)                   -1.4 ps, 1 endpoint (pending)
hold (FF)                 -2.7 ps, 4 endpoints (run 14: -29.9, 31)    -2.4 ps, 1 endpoint (pending)
hold (SS)                 met (run 14: -40.8 ps, 19)                  met
slew, capacitance         met (run 14: 2 pins)                        4 pins at SS up to 462 ps (pending)
clock slew                met                                         113 ps at TT on 5 ``pclk`` pins (pending)
routing                   1 M6 short (pending)                        0
DRC deck                  pass                                        pass             
LVS                       wells: ``tool:`` row; connectivity passes   the same
IR                        ``tool:`` row; own check 0.75%              ``tool:`` row; own check 0.75%
========================  ==========================================  ==========================================

The base top's first whole run (before the supply fix and before the pending rows were written again) read
these figures; the second, with ``--record`` and the rows written again, ends ``SIGNOFF OPEN`` (25 passed; open:
routing, ir, lvs, slack). The narrowed top's recorded run ends ``SIGNOFF OPEN`` (25 passed; open: ir, lvs,
slack, clocks, electrical). Partitions, run again
on their final data: base ``grd_lane`` and ``grd_kernel`` ``SIGNOFF PASS`` (28 each), narrowed ``SIGNOFF PASS``
(30 each). Own checks on run 16's final data, both revisions: scan shift through the assembled top, macro drop
(worst 0.75%), partition wells and figures pass; flat timing of the base reads setup +1.3 ps at WC and hold -5.1
ps (``func``) and -9.4 ps (``shift``) at BC on the same ``vis_`` pin registers. Pin comparison on the final
databases: ``PINS PASS``.

Stage stamps
============

``flow/gyantse_grd/top.mk`` is an input of the top's synthesis stamp, and its ECO recipe changed three times
after the base top was routed. The first change set ``make`` off from synthesis; it was stopped in global
placement, whose result matched the routed run's exactly (22,805 of 22,805 instances present in both at the
same location). Each time the stamps up to routing were then written again with the new recipe by their own
make rules and the stages' done files touched in order, so that ``make`` goes on from the ECO; the narrowed
top's stamps were treated the same way after its global route. The recipe's change reaches only the ECO stage.

Open after this run
===================

- Base top: hold at FF on 4 endpoints, the M6 short (its V6 obstruction belongs before the global route).
- Narrowed top: setup, hold, slew and clock slew misses as ``signoff/pending`` gives them.
- No delay cell after routing: an ECO route that keeps the other nets' wires is not built.
- ``make signoff`` from a clean checkout not run; release 1.0 not made.
