=====================================================================================
Run 24: the tops' clock detours, partition clock pins and slew step, read and fixed
=====================================================================================

Run 23 left both tops failing the sign-off command on slew (one pin each) and the narrowed top on clock slew,
and flat timing of the narrowed revision missing setup between levels by 14.3 ps. This run reads each of them
to its cause, puts a fix for each into the top's flow, and runs ``SIGNOFF_RECORD=1 make signoff`` again in the
build folder of runs 20 to 23, whose stages rerun by content: only the tops ran again, from the tree stage
on. It was not a clean checkout with an empty build folder.

Causes and fixes
================

Narrowed clock slew: the detour step moved clock leaves away from their registers
-------------------------------------------------------------------------------------

Run 23's detour step moved a clock buffer that lay across a partition from its driver to a corner of that
partition. Two APB clock buffers were moved so (``clkbuf_3_6_0_pclk_split``, ``wire5839``), which left their
registers 100 um and more away on one unbuffered net, and 21 pclk clock pins read up to 124.2 ps of slew at TT
against 60 ps.

- ``flow/gyantse_grd/clock.tcl`` (commit 51b3492): the load buffer now stays beside its registers, and a chain of
  BUFx12f leads from the driver round the corner to it: one at the corner, which holds the route to the clear
  L, and more along either leg so that no piece of wire is longer than 80 um. A corner must lie inside the core:
  the narrowed top's kernel ends 0.5 um below the core's north edge, and a buffer at its north corners could not
  be legalised (``DPL-0036``, seen outside the flow on run 23's tree-stage database).

Checked outside the flow on run 23's narrowed tree-stage database, with the two moved buffers put back: both
loads were led round the kernel's south-west corner (172.0, 137.4 um), by 4 and 3 buffers, over 296 and 223 um
of route; the chain buffers' inputs read 25 to 37 ps of slew at SS on the placement's estimate, and the two load
buffers' inputs 30.7 and 37.2 ps (151.5 ps at ``wire5839``'s input as run 23 built it).

Flat timing of the narrowed revision: partition clock pins driven from afar
---------------------------------------------------------------------------

Sign-off and flat timing were set side by side on run 23's narrowed top, path ``u_lane1/drn_req`` into
``u_drain.grant[3]`` at SS (sign-off's own databases and parasitics, its constraints, the lane's view against
the lane's netlist). Both have the same clock path up to ``clkbuf_1_1__f_clk`` (322.1 ps) and the same top
path after the lane's output pin. Sign-off, on the lane's view, has the lane's pin ``drn_req`` at 845.6 ps;
flat timing has it at 870.1 ps: 24.5 ps later. The lane's clock pin read 165.1 ps of slew there: a tree
buffer drove it, with two other loads, from afar. The lane's timing views are written with no transition on
the clock pin, and their clock-to-output arcs are indexed by output load alone, so the view reads the lane's
outputs as if its clock had a sharp edge. In run 23's sign-off databases the partitions' clock pins read:

==========  =================  =================
pin         base (SS, routed)  narrowed
==========  =================  =================
u_lane0     22.3 ps            27.3 ps
u_lane1     91.9 ps            165.1 ps
u_lane2     20.5 ps            28.1 ps
u_lane3     20.3 ps            98.4 ps
u_kernel    25.2 ps            24.0 ps
==========  =================  =================

The pins with about 20 ps had a buffer of the skew step beside them; the others were driven straight from the
tree. On run 23's tree-stage databases (the placement's estimate) the same pins read 95.4 ps (base ``u_lane1``),
154.6 and 106.6 ps (narrowed ``u_lane1``, ``u_lane3``), so the tree stage sees them.

- ``flow/gyantse_grd/clock.tcl`` (commit b26758c): a partition's clock pin over 40 ps of slew at SS gets one
  BUFx12f at the pin (legalised beside it), ahead of the skew step, which then sees and balances the arrival
  that the view gives. On run 23's narrowed tree-stage database, outside the flow, it took ``u_lane1``'s pin
  from 154.6 to 27.7 ps and its arrival from 404.0 to 412.6 ps, and ``u_lane3``'s from 106.5 to 27.2 ps.

Slew: the global route's step and what routing reads
----------------------------------------------------

The slew step at global route (``grd_slew_fix`` in ``flow/gyantse_grd/port_hold.tcl``) ran two rounds at
250 ps. Slews of every signal input pin over 150 ps were read on run 23's tops twice, at the end of the global
route stage (``5_1_grt.odb``, the global route's estimate) and on the final database with sign-off's SS
parasitics. For the pins over 200 ps at global route, the routed figure was 0.914 (base) and 0.924 (narrowed)
of the estimate at the median, 1.010 and 1.011 at the 90th percentile, and up to 1.424 and 1.462:

- Base ``_14468_/A2``: ``drn_data[220]`` runs from ``u_lane0``'s east edge (163.0, 176.9 um) to an AO22 at the
  kernel's east edge (265.2, 174.3 um), round the kernel; 236.3 ps at global route, 336.6 ps routed. The
  lane's own pin read 264.1 ps: the lane's output cell drives the whole net.
- Narrowed ``slew_along_6/A``: the step put this buffer at 0.8 of a 247 um net (the spots nearer the middle lay
  in the kernel), so the wire in front of it stayed about 200 um long. The estimate at the end of the stage
  read 494.1 ps there; the second and last round had only made the buffer itself stronger.

- ``flow/gyantse_grd/grt_hold.tcl``, ``port_hold.tcl`` (commit 51b3492): the rounds go on until one changes
  nothing, five at most, and a net that a partition's output drives is taken from 210 ps; after the ``vis_``
  window the stage prints the pins still over 250 ps.

Schedule
========

Times in UTC, 8 threads a stage for each top.

==================================  ==============  ==========================================================
step                                time            notes
==================================  ==============  ==========================================================
first ``make signoff``              03:38 to 03:42  stopped by hand in the tree stage, to add the clock pin
                                                    step (commit b26758c)
second ``make signoff``             03:43 to 05:46  tops from the tree stage; stopped when the narrowed top's
                                                    routed ECO failed (below)
third ``make signoff``              05:57 to 08:13  tops from the ECO stage (commit ccc4643); base final
                                                    stage done 06:48, narrowed 08:13 (after the reroute)
base top sign-off, own checks       06:59 to 07:49  by hand, as below
narrowed top sign-off, own checks   08:13 to 09:02  by hand, as below
==================================  ==============  ==========================================================

Results
=======

Tree stage and global route
---------------------------

Base: the clock pin step drove all four lanes' pins (179.5, 95.4, 84.6 and 76.2 ps of slew before, 20.1 to
21.6 ps after); the detour step found nothing to lead round. Narrowed: it drove all five pins (58.1 to
154.6 ps before, 23.6 to 27.7 ps after), and the detour step led the same two APB clock loads round the kernel's
south-west corner by 7 buffers, as outside the flow.

The slew rounds did not settle: each found about as many nets as the one before (base 82, 67, 66, 67, 67;
narrowed 117, 80, 79, 79, 79), and all five ran. In the narrowed top's fifth round, 35 of the 79 nets were left
as they were, each driven by a BUFx12f within 60 um of its loads, and 43 took one more buffer, among them nets
that the step's own BUFx6f drives over about 108 um to 4 loads with up to 490 ps read at the loads. Neither
cell makes such a slew over such a wire alone; by reasoning, not by a path report, the slow edge comes from the
driver's own input, that is from the net before it, which the same round repairs, and the step counts the net
again as one of its own (narrowed: 316 buffers along wires over five rounds, against 199 over two in run 23).
This is a weakness of the step, not fixed in this run: a net whose driver's own input is over the threshold
should wait for the round that repairs that input. After the ``vis_`` window
the base top had 4 signal pins over 250 ps (worst 286.4 ps at ``u_lane0/iss_data[40]``), the narrowed top none.
Both global routes passed the guard (no guide below M7 more than 2 um inside a partition).

Detailed route: 0 violations in both tops.

Routed ECO
----------

Base (``5_4_hold_eco.rpt``): SS setup -44.7 ps (107 late endpoints) and FF hold -9.3 ps before; 204 swaps and
7 delay cells; +2.4 ps and +2.2 ps after, ``ECO PASS``.

Narrowed: 130 swaps took SS setup to +5.3 ps; 16 delay cells (4 of them resized) went in with an incremental
route, which met ``DRT-1231`` on ``u_drain.g_entry[2].entry[114]$_DFF_P_/D``, cleared that net and routed again,
and ended with 7 violations after 64 iterations: five M2 shorts between a new delay cell's net and a
neighbour's, and two M3 spacing markers to the rails, at (179 to 182, 110 to 116 um) and (203 to 204, 126 to
127 um), south of the kernel, where the slew step's extra buffers stand. The ECO stopped with ``ECO FAIL
detailed route``, and with it the run.

- ``flow/gyantse_grd/eco_reroute.tcl`` and ``eco.mk`` (commit ccc4643): when the delay cells' route ends with
  violations, the wires of every net that a marker names (supplies aside) and of every signal net of the cells
  within 3 um of a marker come off, and the router runs again; the hold ECO then runs once more on that
  database. The step fails on a report that it cannot read (seen on an empty report and on one with an unknown
  line) and on any violation left. Outside the flow, on the failed ECO's database: 7 markers, 628 nets'
  wires off, 976 violations after the first pass, 0 after six passes (about 20 minutes).

The third ``make signoff`` reran only the tops' ECO stage (its inputs changed). The base ECO repeated its figures
above. The narrowed ECO met the same 7 violations, and the new step took it on: 7 markers, the wires of 628 nets
off, 0 violations after the second detailed route. The hold ECO's second pass on that database (``retry/``)
read SS setup +2.2 ps and FF hold -6.2 ps, made 10 swaps, and put in 1 more delay cell with 3 resized ones by
another incremental route, which ended with 0 violations: +6.0 ps and +1.2 ps after, ``ECO PASS``.

Sign-off
--------

``make signoff`` runs ``scripts/signoff.sh`` once both revisions are built, and that script signs off the
partitions of a revision before its top. Since the partitions' inputs did not change, the outer make was ended
at 06:59 (``kill -9``, so that its build sub-make went on alone and the script never started), and each top's
whole sign-off run (``signoff run signoff/gyantse_grd.toml -j 7 --record``, and ``-j 8`` for the narrowed
revision) and the script's own checks were started by hand as soon as that top's final stage was done; so were
``scripts/check_four_state.sh`` (``PASS``) and ``scripts/compare_pins.py`` (``PINS PASS``). The partitions'
figures are run 23's.

Base top (06:59 to 07:49):

==========================  =================================================
item                        base
==========================  =================================================
verdict                     ``SIGNOFF OPEN``: 27 passed; open: ir, lvs
setup, hold                 +2.37 ps (func SS), +2.16 ps (func FF)
electrical                  pass
clocks                      pass; clock slew 53.1 ps at TT, clock skew 90.4 ps,
                            port skew 39.8 ps
routing, DRC deck           pass (0 violations)
ir, lvs                     open, the ``tool:`` rows as in run 20 (worst rail
                            2.60%; LVS 6 of 7 items, the wells)
cell area, power            3,137.3 um2, 383.41 mW
==========================  =================================================

Own checks on the base top's final data: scan shift ``PASS`` at every level, ``MACRO IR PASS`` (worst 0.75%),
``WELLS PASS``. Flat timing (``scripts/flat_timing.sh``): setup +2.4 ps and hold +2.2 ps, both modes at WC and
BC, no violating path: the same figures as sign-off's. Figures (``scripts/figures.sh``): the top's registers at
a mean of 595.8 ps at SS (spread 80.2 ps), port registers 579.7 to 620.0 ps, the lanes' clock pins at 369.9 to
393.6 ps and the kernel's at 372.9 ps; pclk's registers 109.2 to 124.8 ps.

Narrowed top (08:13 to 09:02): ``SIGNOFF FAIL``, 26 passed; failed: clocks, electrical; open: ir, lvs (the
``tool:`` rows, worst rail 2.71%). Setup +5.98 ps (func SS), hold +1.19 ps (func FF); the DRC deck and every
other item pass (cell area 3,137.9 um2, 384.12 mW). The two failures:

- electrical: slew over 320 ps at two D pins of the output slice, ``u_drain.tile_tdata[176]$_DFF_P_/D``
  (357.0 ps at SS, 332.8 ps at TT) and ``u_drain.tile_tdata[156]$_DFF_P_/D`` (338.2 ps at SS). In run 23 the
  nearest pins of that slice read 302.3 ps (``tile_tdata[160]``) and 300.8 ps (``tile_tdata[201]``) routed,
  against 206.8 and 174.7 ps at global route: the largest gaps between the estimate and the routed figure found
  in that run. In this run's global-route database (outside the flow), ``tile_tdata[176]``'s net is one wire
  from a BUFx6f at (247.7, 119.7 um) to the register at (441.0, 150.5 um), 224 um apart, which the estimate put
  at 185.3 ps; ``tile_tdata[156]``'s, from (266.9, 102.2 um) to (441.0, 146.2 um), at 199.7 ps. Both lay under
  the step's 250 ps, so it never saw them; routed, they read 357.0 and 338.2 ps. A wire of that length wants a
  buffer whatever the estimate reads; the step has no such rule yet.
- clocks: clock slew over 60 ps at TT on 29 of 3,977 clock pins, worst 103.3 ps at
  ``u_apb.request_data[7]$_DFFE_PP_/CLK``. Read on sign-off's TT database: every pclk register over 60 ps (19
  of them) hangs on ``clknet_3_2_0_pclk``, whose leaf ``clkbuf_3_2_0_pclk`` (BUFx12f, 10.0 ps at its output)
  stands at the kernel's west edge (172.9, 181.2 um) while its registers lie some 46 um south, at y 134 to
  137 um, x 154 to 177 um, in the channel between the kernel and the south lanes. The tree stage already
  placed it so in run 23: on both runs' tree-stage databases the leaf stands at the same spot and its 19 loads
  read up to 89.1 ps at SS on the placement's estimate, the worst pclk leaf there (outside the flow). The
  tree builder's leaf is too far from its registers; the leaf split step (``grd_clock_leaf_split``) looks only
  at the registers' spread (23 x 2 um here), not at the buffer's distance from them. How this net's route ran,
  and whether run 23's 21 pins over included its registers, was not read.

Own checks on the narrowed top's final data: scan shift ``PASS`` at every level, ``MACRO IR PASS`` (worst
0.75%), ``WELLS PASS``. Flat timing: setup +5.9 ps and hold +1.2 ps, both modes at WC and BC, no violating
path; run 23's miss between levels (-14.3 ps from ``u_lane1/drn_req``) is gone, with ``u_lane1``'s clock pin
now driven beside it. Figures: the top's registers at a mean of 603.8 ps at SS (spread 62.0 ps), the lanes'
clock pins at 378.8 to 409.9 ps and the kernel's at 417.9 ps; pclk's registers 106.3 to 269.4 ps, the latest
being those behind the detour chains.

So the base top on the kernel's shorter tree is back where release 1.0 stood, ``SIGNOFF OPEN`` on the two
``tool:`` rows alone, and flat timing agrees with sign-off in both revisions. The narrowed top fails on two long
output-slice wires that the slew step never saw and on one pclk leaf that stands far from its registers, both
present in run 23's databases. Next: the slew step buffers a wire by its length as well as by its estimate and
lets a net wait for the repair of its driver's input; the tree stage brings a leaf buffer to its registers; then
one whole ``make signoff`` from a clean checkout for release 1.1. Release 1.0 (run 20) stays the last release.

CI: ``.ci/run`` on a clean clone of ccc4643 (the flow of this run), empty HOME: 18 passed, 0 failed, 1,080 s; on a
clean clone of 2dda5be (this record's first version), 18 passed, 0 failed, 1,036 s.
