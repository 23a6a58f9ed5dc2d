========================================================================================
Run 23: the kernel's stronger gate and tree, with the tops' route and ECO failures fixed
========================================================================================

Run 22 put the kernel's whole-block gate at ICGx4 and its BUFx12f/BUFx8 tree into the flow; the kernel passed,
but the base top's routed ECO stopped on a pin without an access point and the narrowed top's detailed route
held 3 violations, and the change was taken out again. This run reads both failures to their causes, fixes
each in the flow, puts the kernel change back, and runs ``SIGNOFF_RECORD=1 make signoff`` again in the build
folder of runs 20 and 22, whose stages rerun by content.

Causes and fixes
================

Narrowed top: a clock net through the kernel
--------------------------------------------

Run 22 had stopped the narrowed top's detailed route without reading where its 3 violations lay. The router's
intermediate reports (``5_route_drc.rpt-50.rpt``) name them: three shorts on M6 at y 185.28 um, along the whole
width of the kernel (x 174.96 to 263.95 um), between ``clknet_3_7_0_pclk`` and the kernel's obstruction, its
VSS pin and the top's own obstructions over it. The global route had already laid that net straight across the
kernel on M4 guides: its congestion report lists 157 gcell edges of overflow, all on this one net, and the
flow goes on with overflow by design (``config.mk``), since the overflow it expected lies at the partitions'
pin rows.

The net is a branch of the APB clock's tree. pclk's 87 registers lie west and east of the kernel, so the tree
builder's H-tree had its branch points inside the kernel, and its obstruction step moved the level-3 buffer
``clkbuf_3_7_0_pclk`` out to the kernel's west edge (172.9, 184.4 um); the tree's net repair then put a repeater,
``wire5839``, on the straight line to the sinks, where legalisation left it at the east edge (265.1, 218.2 um),
in front of 7 APB registers north-east of the kernel. No layer that the clock may use crosses a partition from
west to east (M6 is obstructed over the partitions and M8 has no capacity at the top), and the box of the net's
two pins lay within the kernel's height, so the router took the overflow rather than the detour.

- ``flow/gyantse_grd/clock.tcl``: after the tree, a clock net's load that is a buffer or inverter, and lies
  across a hard block from its driver (no L-shaped route between them clears every block), moves to the
  block corner, 3 um outside it, from which both its input and its own loads' centre are reached by clear
  L-shaped routes over the shortest distance. Points inside a block (the skew step's buffers at a partition's
  clock pin, before legalisation) count at the block's nearest edge. A register across a block, or a buffer
  that no corner serves, is printed and left.
- ``flow/gyantse_grd/grt_guard.tcl`` (sourced by ``grt_hold.tcl`` before and after its edits): any global route
  guide on M1 to M6 that reaches more than 2 um inside a partition's outline stops the stage, with the nets
  named.

Checks of the fix, outside the flow, on run 22's databases: on the narrowed top's tree-stage database, the step
moved ``wire5839`` to the kernel's north-east corner and ``clkbuf_3_6_0_pclk_split`` (a leaf copy made by the
leaf split, on the same kind of net) to its north-west corner, and the global route with the top's layer settings
then ended with 0 overflow (157 gcell edges on the same database without the step). On the base top's database it
moved nothing. The guard failed on run 22's narrowed global-route database (``clknet_3_7_0_pclk over u_kernel``)
and on a fresh global route of its tree-stage database, and passed on run 22's base global-route database
(214,170 guides).

The first version of the step stopped both tops' tree stage in this run (``no corner clears the route of
clknet_1_1__leaf_clk to grd_skew_buf_2710256``): the skew step's buffers stand at a partition's clock pin, inside
its outline, until they are legalised. Commit 8a09892 takes such points to the block's edge and makes a buffer
that no corner serves a printed line, not an error; the run was started again from the tree stage.

Base top: the ECO's delay-cell route
------------------------------------

In run 22 the base top's routed ECO stopped with ``DRT-1231: Pin u_input.pin_data[39]$_DFF_P_/SE does not have
access point``, and its retry found no net to clear. The retry (``flow/lib/hold_eco.tcl``) looked for the pin
in the error that ``detailed_route`` returns, which reads ``DRT-1231`` alone: the pin is named only in the
session's log. The ECO script now gets its log's path (``ECO_LOG``, from ``hold_eco.py``), reads the pins of
every DRT-1231 line from it, destroys their nets' wires and, from the second attempt on, every signal net of
their cells, and routes again.

Check of the fix, outside the flow: ``hold_eco.py`` with the top's settings on run 22's routed base top
(``5_3_fillcell.odb``) met DRT-1231 on the same pin, cleared its net (``net9296``, 43 pins), and the route
then ended with 0 violations; the ECO passed (1,653 s).

Schedule
========

Times in UTC, 8 threads a stage, four builds side by side (``SIGNOFF_JOBS`` = 4).

==================================  ==============  ==========================================================
step                                time            notes
==================================  ==============  ==========================================================
first ``make signoff``              23:04 to 23:30  partitions' ECO, final and view stages again (the ECO
                                                    scripts changed); tops to the tree stage, which stopped
                                                    on the first version of the detour step
second ``make signoff``             23:31           tops from the tree stage
tops, tree to detailed route        23:31 to 00:17  global route 0 overflow both; detailed route 0
                                                    violations both (base 00:16, narrowed 00:17)
tops, routed ECO                    00:16 to 00:50  both ``ECO PASS``; final stage to 00:54
``scripts/signoff.sh``              00:54 to 02:28  partitions 00:54 to 01:16; tops to 02:12 (the DRC
                                                    deck 47 min of it); own checks to 02:28
==================================  ==============  ==========================================================

Results
=======

Partitions
----------

The partitions' ECO, final and view stages ran again, since the ECO scripts changed; the lanes' and the
kernels' ECOs are swaps only (``--no-insert``) and never reach the changed retry. Every partition's sign-off
figures are run 22's to the last digit (kernel) or run 20's (lane):

================  ==================  =========  ========  ===============  ========  ==================
level             verdict             setup      hold      cell area (um2)  power     against run 20
================  ==================  =========  ========  ===============  ========  ==================
lane              ``SIGNOFF PASS``    +58.3 ps   +9.3 ps   3,024.1          90.82 mW  the same
kernel            ``SIGNOFF PASS``    +33.5 ps   +7.8 ps   5,541.3          7.42 mW   5,697.4 um2, 7.85 mW
lane, narrowed    ``SIGNOFF PASS``    +15.7 ps   +8.6 ps   3,119.2          90.97 mW  the same
kernel, narrowed  ``SIGNOFF PASS``    +40.7 ps   +5.4 ps   5,555.7          7.46 mW   5,723.6 um2, 7.89 mW
================  ==================  =========  ========  ===============  ========  ==================

All four ran with ``--record``, so their ``record`` item does not apply.

Tops
----

Both tops were built on the new kernel views from the tree stage on. At global route the base top's figures
were run 22's (the detour step moved nothing there); the narrowed top's step moved ``wire5839`` and
``clkbuf_3_6_0_pclk_split``, and its global route ended with 0 overflow. Both detailed routes ended with 0
violations in about 30 minutes (run 22's narrowed route: 3 violations after 79 minutes).

Routed ECO (``5_4_hold_eco.rpt``):

=============  ===============================  ===============================  ==========================
top            before (SS setup / FF hold)      after                            edits
=============  ===============================  ===============================  ==========================
base           -42.5 ps (62 late) / -8.9 ps     +5.9 ps / +0.7 ps                88 swaps, 7 delay cells
                                                                                 (one DRT-1231 retry)
narrowed       -54.0 ps (75 late) / -6.4 ps     +5.1 ps / +1.3 ps                176 swaps, 22 delay cells,
                                                                                 1 delay cell resized
=============  ===============================  ===============================  ==========================

Sign-off (the whole command, ``--record``):

==========================  =================================================  =================================================
item                        base                                               narrowed
==========================  =================================================  =================================================
verdict                     ``SIGNOFF FAIL``: 26 passed; failed: electrical;   ``SIGNOFF FAIL``: 26 passed; failed: clocks,
                            open: ir, lvs                                      electrical; open: ir, lvs
setup, hold                 +5.85 ps, +0.67 ps (run 20: +6.4, +2.0)            +5.13 ps, +1.30 ps (run 20: +5.1, +2.2)
electrical                  1 pin over the 320 ps slew limit in both modes     1 pin over the slew limit at every corner:
                            at SS: ``_14468_/A2``, 336.6 ps                    ``slew_along_6/A``, 366.1 ps at SS
clocks                      pass                                               clock slew 124.2 ps at TT against 60 ps at
                                                                               ``u_apb.request$_SDFF_PN0_/CLK``; 21 of 3,977
                                                                               clock pins over
routing, DRC deck           pass (0 violations)                                pass (0 violations)
ir, lvs                     open, the ``tool:`` rows as in run 20 (2.25 and    open, the ``tool:`` rows (2.35 and 2.71%;
                            2.60%; 3,052 wells read untapped)                  wells)
cell area, power            3,148.0 um2, 383.37 mW (run 20: 3,159.4,           3,112.6 um2, 384.08 mW (run 20: 3,088.9,
                            383.69 mW)                                         384.13 mW)
==========================  =================================================  =================================================

Own checks of ``scripts/signoff.sh`` on this run's final data: scan shift ``PASS`` at every level of both
revisions, ``MACRO IR PASS`` (worst 0.75%) and ``WELLS PASS`` on both tops, four-state ``PASS``, ``PINS PASS``.
Flat timing (``scripts/flat_timing.sh``): base setup +4.9 ps and hold +0.7 ps, both modes at WC and BC, no
violating path; narrowed setup **-14.3 ps at func WC on 2 endpoints** (``u_lane1/drn_req`` into
``u_drain.grant[3]``, a path between levels; sign-off, on the lane's view, reads the top at +5.1 ps), hold
+0.8 ps. This is a miss of the narrowed revision in this run, not read further. Figures (``scripts/figures.sh``):
base top registers at a mean of 596.0 ps at SS (run 20: 571.9 ps), the kernel's registers 261 to 334 ps behind
its pin (mean 312.6 ps), the kernel's pin at 374.0 ps; the base top's hold cells 2,135 after the tree and
3,020 at the final stage (run 20: 3,234); the narrowed top's pclk registers 105.3 to 251.5 ps (146.1 ps of
spread, from the two moved leaves below).

Causes of the new failures, as read from the final databases:

- Narrowed clock slew: the detour step moved ``clkbuf_3_6_0_pclk_split``, a leaf that clocks APB registers
  east of the kernel, to the kernel's north-west corner (171.9, 268.9 um), so that it drives
  ``u_apb.request$_SDFF_PN0_`` at (265.1, 247.6 um) over about 115 um of wire; and ``wire5839``, moved to the
  north-east corner, takes its input over some 180 um from ``clkbuf_3_7_0_pclk`` at the kernel's west edge. A
  move keeps the whole detour on one net and puts no buffer on it. The step must instead put a new buffer at the
  corner, in front of the load, so that the leaf stays beside its registers and each wire of the detour is
  half as long; the nets that it changes then need the tree's net repair.
- Base slew: ``drn_data[220]``, an output of ``u_lane0`` driven by the lane's own output cell, runs about
  130 um to ``_14468_`` (AO22x1) at (265.1, 174.2 um) in the east strip. The slew step at global route
  (``grd_slew_fix`` at 250 ps on the global route's estimate) did not take it, and the routed net read 336.6 ps.
  In run 20 the same pin passed.
- Narrowed slew: ``slew_along_6``, a buffer that the same slew step put along a long wire, has 366.1 ps at its
  own input: the wire in front of it is still too long for its driver.

One look at the buffer-at-the-corner variant was taken after the run, outside the flow, on this run's narrowed
tree-stage database (SS libraries, placement estimate, the func constraints as sign-off reads them): with
the two moved buffers put back and a BUFx12f inserted in front of each at the kernel's north-west corner
(``insert_buffer -location``), the worst slew at pclk's 87 clock pins read 89.1 ps, on a leaf that the step does
not touch, against 94.1 ps at ``u_apb.request`` as built; ``wire5839``'s input read 105.5 ps against 151.5 ps.
The placement estimate does not follow a wire round the kernel (with both buffers back on the straight line
and no corner buffer it read 89.1 ps too), so it cannot show the routed figure, which only a run can.

Both slew misses are long wires whose slew the global route's estimate read well under the limit; the fix
belongs in that slew step (a threshold that holds what the routed wires read, or buffers on each long leg),
checked against the routed figures. None of the three was tried in this run.

So the kernel's change, with the two fixes of this run, closes the tops' timing as the sign-off command reads it (setup +5.9 and +5.1 ps, hold
+0.7 and +1.3 ps) and routes both clean, but the tops fail on three electrical pins and, in the narrowed revision,
on the clock slew that the new detour step itself causes, and flat timing of the narrowed revision misses setup
between levels by 14.3 ps. The flow at the tip is this run's (commit 8a09892); release 1.0 (run 20) stays
the last release. Next: the detour step puts a buffer at the corner, the slew step holds the routed figures,
the narrowed flat-timing miss is read, and the whole ``make signoff`` runs again from a clean checkout.

CI: ``.ci/run`` on a clean clone of 8a09892, empty HOME, beside the run at low priority: 18 passed, 0 failed,
1,024 s; on a clean clone of 9740f84 (this record's first version), 18 passed, 0 failed, 790 s; on a clean
clone of 70f493f, 18 passed, 0 failed, 707 s.
