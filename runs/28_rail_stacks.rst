================================================
Run 28: via stacks on the rails beside the pins
================================================

Run 27 left the VSS drop at the top's own cells over 1% in both revisions, by ``scripts/check_macro_ir.py``
with every source at once: 1.14% at ``input4122`` (base) and 1.50% at ``input184`` (narrowed), ``vis_`` input
buffers at the west end of the centre channel. The rails there reached the grid only from x = 5.7 um: the VSS
strap at x = 0.3 um (M5) had no via stack on the rails whose M4 pad would come within spacing of a ``vis_``
pin's M4 shape (x 0 to 0.3 um). The pins were placed every third M4 track over the window, so some stood on a
rail's own track.

Commit 572202b changes the top's pin placement (``flow/gyantse_grd/pins.tcl``, ``grd_rail_hazards``): a pin on
M3 or M4 at the west or east edge keeps off the rails of any M5 strap within its reach, taking the stack's pad as
two widths of the layer across the rail. At the west edge that leaves out the M4 tracks within 60 nm of a VSS
rail; the ``vis_`` M4 pins now stand every second free track (the M6 pins do not move). At the east edge no M5
strap lies within reach of the ``tile_`` pins, so they do not move. No other input of any level changed.

Probes before the run
=====================

Both probes ran outside the flow, on copies; neither output is used by the run.

- On run 26's tapcell databases, the new pin placement followed by the top's grid script placed a via stack on
  every rail that a top M5 strap crosses at x = 0.3 um. A count of every crossing of a top M5 strap with a rail
  of its own net and no stack found 7 (base) and 6 (narrowed) missing at x = 0.3 um before, none after; the 10
  other crossings that it counts in each revision lie on four rails just north of the ends of the FIFO macro's
  own straps, which those straps do not reach.
- On copies of run 27's final databases, with the missing stacks copied in from a neighbouring rail (and the
  strap lengthened to them), the drop check read ``MACRO IR PASS`` 0.75% (base) and 0.84% (narrowed).

The run
=======

On a clean clone of 572202b in the build folder of runs 26 and 27, ``SIGNOFF_RECORD=1 make signoff`` (08:43 to
12:58 UTC). Every stage is keyed on the content of its inputs, so the partitions' stages were up to date and the
two tops were built again from the floorplan on; then ``scripts/signoff.sh`` ran the sign-off command whole, with
``--record``, at every level of both revisions, and every own check. Threads: 8 for each top's build stages, 4
for each partition's sign-off run, 7 for each top's. ``make handoff`` and ``make handoff-docs`` for each revision
followed (12:02 to 13:02).

=================================  ==============  ==============================================================
step                               time (UTC)      notes
=================================  ==============  ==============================================================
base top, floorplan to route       08:43 to 09:38  global route -19.6 ps at its end (run 26: -12.0 ps); detailed
                                                   route 33 min
narrowed top, same                 08:48 to 09:50  global route -22.4 ps; detailed route 37 min
base top, ECO and final            09:38 to 11:15  hold ECO 46 swaps, 3 delay cells, no second pass; slew step
                                                   to 11:11
narrowed top, ECO and final        09:50 to 10:59  hold ECO 165 swaps, 43 delay cells, no second pass; slew
                                                   step to 10:55
partitions' sign-off runs          11:16 to 11:37  both revisions side by side
tops' sign-off runs                11:37 to 12:44  then each revision's own checks, to 12:58
=================================  ==============  ==============================================================

The ECO stage's slew step changed one driver in the base top (``_22670_`` INVx2 to INVx3 on
``kbc_south_q_data[97]``, 314.9 to 229.2 ps) and four in the narrowed top (``place4299`` BUFx6f to BUFx24 on
``net4294``, 344.5 to 315.4 ps on the same parasitics; ``place4269``, ``place5300`` and ``slew_along_180`` one
size up); both ended ``SLEW ECO PASS no signal pin over 300 ps`` after their new routes (0 violations).

Results
=======

=====================  ============================================  ============================================
level                  base                                          narrowed
=====================  ============================================  ============================================
``grd_lane``           ``SIGNOFF PASS`` (26 passed), +58.3/+9.3 ps   ``SIGNOFF PASS`` (28 passed), +15.7/+8.6 ps
``grd_kernel``         ``SIGNOFF PASS`` (26 passed), +33.5/+7.8 ps   ``SIGNOFF PASS`` (28 passed), +40.7/+5.4 ps
``gyantse_grd``        ``SIGNOFF OPEN`` (26 passed; open: ir, lvs),  ``SIGNOFF OPEN`` (27 passed; open: ir, lvs),
                       +5.07/+0.80 ps                                +5.63/+0.99 ps
=====================  ============================================  ============================================

The partitions' figures equal run 26's, and their recorded figures in ``runs/signoff.csv`` did not change. Both
tops meet every timing, electrical and clock item in both modes at every corner and pass routing, the DRC deck,
LVS connectivity and every function item, as in run 27; ir and lvs stay open on the rows of ``signoff/pending``::

  base      setup/func/SS  +0.005074 ns, u_queue.count[2][3]$_SDFF_PN0_/QN to u_queue.u_ram.u_macro/raddr_in[4]
            hold/func/FF   +0.000803 ns, vis_data[47] to u_input.pin_data[47]$_DFF_P_/D
            port skew      33.5 ps at SS (at most 47.15 ps)
            slew/func/SS   worst u_drain.tile_tdata[185]$_DFF_P_/D 0.2975 ns; clock slew 55.2 ps at TT
  narrowed  setup/func/SS  +0.005632 ns, u_drain.read_pointer[0]$_SDFFE_PN0P_/QN to u_drain.tile_tdata[101]$_DFF_P_/D
            hold/func/FF   +0.000988 ns, vis_data[3] to u_input.pin_data[3]$_DFF_P_/D
            port skew      20.2 ps at SS
            slew/func/SS   worst output223/A 0.2999 ns; clock slew 55.9 ps at TT

Hold at the ``vis_`` pin registers is less than 1 ps over zero in both revisions (run 27's worst hold: +2.37 and
+2.78 ps); the ECO stage keeps no hold margin at paths from input ports. The narrowed top's clock tree is later
than the base's at every sink class (top registers at SS 587.4 ps mean, against 488.5 ps; the partitions' clock
pins 372 to 388 ps, against 280 to 303 ps); why its tree came out later was not read.

Drop
====

The command's own drop files read 0.35% (base) and 0.53% (narrowed) at the ``vis_`` input buffers at the west
end of the centre channel (run 27: 1.01% and 1.26%). The command's ir items stay open on its one-node partition
model alone (2.25% and 2.60% at ``u_lane2``, base; 2.35% and 2.71%, narrowed), as before. The drop check::

  base      VDD cells 0.979% at grd_skew_buf_4710556 (BUFx12f) M1 (184.950, 25.920); macro pins 0.690%
            VSS cells 0.685% at grd_skew_buf_4710556 M1 (184.950, 25.650); macro pins 0.754%
            MACRO IR PASS worst 0.98% at grd_skew_buf_4710556 VDD, limit 1.00%
  narrowed  VDD cells 1.040% at grd_skew_buf_426027 (BUFx12f) M1 (184.950, 25.920); macro pins 0.690%
            VSS cells 0.963% at grd_skew_buf_426027 M1 (184.950, 26.190); macro pins 0.754%
            MACRO IR FAIL worst 1.04% at grd_skew_buf_426027 VDD, limit 1.00%

The VSS drop at the top's own cells is 0.69% (base) and 0.96% (narrowed), within 1%. The worst cells of both
revisions now stand elsewhere: skew buffers (BUFx12f) at the west end of the rows east of the FIFO macro, at
x = 184.5 um. The top grid has no M5 strap inside the macro's halo (x 183.3 to 184.3 um), where its pair at
x = 183.9 um would stand, so those rails reach the grid only from the pair at x = 189.3 um, 4.4 um east of the
buffers. The narrowed top misses 1% on VDD there (1.04%; run 27: 0.84%, at another cell); the command's own
reading at that cell is 0.82% (VDD) and 0.95% (VSS). The base top passes there at 0.98%. In run 27 the check's
worst VDD cells stood elsewhere (0.61% and 0.84%).

Own checks
==========

=======================  ==================================================  ==================================================
check                    base                                                narrowed
=======================  ==================================================  ==================================================
scan shift               ``PASS`` at every level                             ``PASS`` at every level
drop                     ``MACRO IR PASS`` 0.98%                             ``MACRO IR FAIL`` 1.04% (VDD)
wells                    ``WELLS PASS``                                      ``WELLS PASS``
flat timing              setup +4.5 ps (func WC), hold +1.5 ps (func BC);    setup +4.1 ps, hold +1.0 ps; every path into, out
                         every path into, out of and between partitions      of and between partitions passes, the worst
                         passes, the worst +4.5 ps (out of ``u_lane1``,      +4.1 ps (out of ``u_lane1``, func WC) and +29.2 ps
                         func WC) and +8.4 ps (into ``u_kernel``, shift BC)  (out of ``u_lane2``, shift BC)
figures                  ``FIGURES DONE``: SLVT lane 24.2%, kernel 13.3%,    ``FIGURES DONE``: SLVT lane 23.1%, kernel 13.2%,
                         top 0%, block 17.8%                                 top 0%, block 17.2%
=======================  ==================================================  ==================================================

The four-state check reads ``PASS`` and the pin comparison ``PINS PASS`` (66 west, 268 east and 51 south pins
the same in both revisions, 83 north pins in order). The flat setup figure of the narrowed top lies 1.5 ps under
the sign-off command's (+4.1 against +5.63 ps); the others within 0.7 ps.

Hand-off
========

``make handoff`` and ``make handoff REVISION=narrowed`` rebuilt the tops' hand-off views from this run's final
data, and ``make handoff-docs`` for each revision wrote the pin lists (``doc/pins_base.rst``,
``doc/pins_narrowed.rst``: the ``vis_`` M4 pins' new positions) and the port budgets.

Not done
========

- The narrowed top's VDD drop at the skew buffers east of the FIFO macro (1.04% against 1%) is not mended. A
  strap pair inside the macro's halo, or the rows kept clear of heavy cells at that end, changes the top's grid
  or placement, and needs a new run of the tops.
- The partitions were not built again: no input of theirs differs from run 26's.
