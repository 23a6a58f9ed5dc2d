=====================================================================
Run 20: release 1.0, one make signoff from an empty build folder
=====================================================================

The release run: ``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit a92f16c (no change in the working
tree), with ``build/`` a link to an empty folder, on 15 cores and 47 GB. It built every level of both revisions
from the committed files (synthesis, scan stitching, placement, tree, routing, the routed-database ECO stages,
fill, GDS and the partitions' views one session a corner), then ran ``scripts/signoff.sh``: the sign-off command
whole at every level of each revision, the own checks on each, the four-state check and the pin comparison.
Threads: 8 for every flow stage (``NUM_CORES``), 4 for the ECO's timing sessions and its detailed route, 4 for
each partition's sign-off run and 7 for each top's. The hand-off views (``make handoff``, both revisions) were
built from the same build folder after it, and the generated pin and port budget documents written again from
them (``make handoff-docs``).

Schedule
========

=================================  ==============  ==============================================================
step                               time (UTC)      notes
=================================  ==============  ==============================================================
base partitions, synthesis to      12:41 to 13:48  lane detailed route 22 min, kernel 49 min (12.2 and 14.0 GB)
views
narrowed partitions, from the      12:46 to 13:59  lane detailed route 29 min, kernel 54 min (12.3 and 14.4 GB)
base's stitched netlists
base top, synthesis to final       13:48 to 15:47  tree 8 min, global route 6, detailed route 42 (12.4 GB),
                                                   ECO 52 (its incremental route about 20), final 4
narrowed top, from the base top's  13:59 to 15:51  detailed route 43 min (13.2 GB), ECO 40
netlist
sign-off runs and own checks       15:51 to 17:34  partitions 22 min, tops 55 min (the DRC deck the longest item,
                                                   55 min), own checks from 17:09
=================================  ==============  ==============================================================

The four partitions' detailed routes ran together for about ten minutes (the base kernel's, the narrowed
kernel's and both lanes'): 46.2 of 48.3 GB were in use, with 2.1 GB free, before the base lane's route ended.
None was stopped. ``make signoff`` allows four builds side by side (``SIGNOFF_JOBS``), and on a machine with
less memory it needs a lower value; this is listed open below. The kernel experiment of run 21 ran beside this
run at the lowest priority, from 12:50 to 13:40, and took about 1.3 GB.

Results
=======

=====================  ============================================  ============================================
level                  base                                          narrowed
=====================  ============================================  ============================================
``grd_lane``           ``SIGNOFF PASS`` (27 passed)                  ``SIGNOFF PASS`` (29 passed)
``grd_kernel``         ``SIGNOFF PASS`` (27 passed)                  ``SIGNOFF PASS`` (29 passed)
``gyantse_grd``        ``SIGNOFF OPEN`` (27 passed; open: ir, lvs,   ``SIGNOFF OPEN`` (28 passed; open: ir, lvs,
                       both ``tool:`` rows)                          both ``tool:`` rows)
=====================  ============================================  ============================================

Every figure equals run 19's: the recorded sign-off figures left ``runs/signoff.csv`` unchanged to the last digit
(base top setup +6.4 ps at SS and hold +2.0 ps at FF over 18,462 timed endpoints; narrowed +5.1 ps and +2.2 ps;
lane +58.3 ps and +9.3 ps, kernel +37.7 ps and +0.88 ps; narrowed lane +15.7 ps and +8.6 ps, narrowed kernel
+32.1 ps and +1.8 ps), the tops' and the base kernel's ECO reports read as run 19's (base top 904 swaps and 7 delay cells,
narrowed top 152 swaps, 4 window cells resized and 8 delay cells; the kernel's 3 swaps), and the routed-layout
pictures of all three base levels are byte for byte those committed from run 19. The flow repeats exactly at a
fixed thread count, from an empty build folder too.

The ``tool:`` rows, tried again with signoff 1.6d: the drop model reads 2.25% and 2.60% (base), 2.35% and 2.71%
(narrowed) at ``u_lane2`` (81.54 um, 67.46 um in the base), as before; the well tracing reads 3,048 n-wells
untapped in the base (first listed at x 219.456 um, y 184.7 to 215.5 um, inside the kernel's outline) and 3,051
in the narrowed. The command's own notes say that it traces the partitions to their pins and does not check
inside them, while the own well check finds every n-well of the merged GDS, partitions included, tapped.

Own checks, from the same run
=============================

=============================  ==================================  ==================================
check                          base                                narrowed
=============================  ==================================  ==================================
scan shift, every level        PASS                                PASS
macro drop                     MACRO IR PASS, worst 0.75%          MACRO IR PASS, worst 0.75%
partition wells                WELLS PASS                          WELLS PASS
flat timing, both modes, WC    setup +6.4 ps, hold +2.0 ps         setup +5.1 ps, hold +2.2 ps
and BC
paths between levels           worst setup +71.9 ps, hold +34.9    worst setup +6.8 ps, hold +29.7 ps
                               ps
figures                        start 49.87% / 49.90%, channels     start 52.14% / 52.34%, channels
                               11.88 um: pass                      11.88 um: pass
pin comparison                 PINS PASS: 66 west, 268 east and    (both revisions' final databases)
                               51 south the same, 83 north in
                               order
four-state                     PASS (the RTL, one for both)
=============================  ==================================  ==================================

Run 19's README gave +31.6 ps for the base's worst hold between levels; the port budget document generated
from run 19's flat run (``doc/port_budgets_base.rst``, ``scan_in`` of ``u_lane2`` at BC) reads +34.9 ps, as run 20
does, and the README now gives that figure.

Hand-off
========

``make handoff`` and ``make handoff REVISION=narrowed`` wrote every level's GDS, LEF, Liberty at WC, BC and TC (one
session a corner, from an SDC without a driving cell), netlist, SPEF a corner and SDC a mode under
``build/handoff/``, with a manifest of checksums. ``make handoff-docs`` for both revisions then wrote the pin lists
and port budget documents again, with no change from run 19's.

Continuous integration
======================

``.ci/run`` on a clean clone of dfaf2c2 (the release commit with run 21's record), with an empty HOME, run beside
this run's own checks at a lower priority: 18 checks passed, 0 failed, 1,233 s. Again on a clean clone of 878a5bf (this
record, the README and the integration guide's sign-off section), alone on the machine: 18 passed, 0 failed,
808 s.

Open after this run
===================

- The ``tool:`` rows: both tops' only open items. Each is the command's own reading, with an own check that
  stands in and passes; the design is not signed off while they stand.
- The kernel's own clock insertion still sets the top's mean arrival; run 21 measured a change that takes about
  108 ps off it at the tree, which reruns both tops.
- ``make signoff`` lets four detailed routes run together, which used all but 2 GB of this machine's memory.
