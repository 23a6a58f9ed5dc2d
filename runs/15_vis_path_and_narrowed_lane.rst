=====================================================================
Run 15: one path a ``vis_`` bit, and the narrowed lane's bank row
=====================================================================

The base partitions were not rebuilt (run 13's). The base top was rebuilt from its placement several times up
to global route on 8 threads; the session's time ran out before a top reached detailed routing, so the base
top's sign-off figures stay run 14's. The narrowed lane was built on 6 threads and signed off.

``vis_`` pin registers: the cause, read one corner at a time
=============================================================

Run 14's final data, timed in a two-corner session with the flow's own port reference and shifted by the
difference between that reference's arrival and sign-off's (the register nearest the mean at each corner),
gives sign-off's figures within 1 ps on all 65 inputs at SS and FF. Two causes came out of it:

- The flow's own rounds read the window against the two-corner reference (``u_drain.g_entry[3].entry[146]``)
  while sign-off takes one a corner (``u_drain.skid_data[140]`` at SS), and they timed delay cells stacked at
  the register before legalization.
- The placement's repair buffered each bit differently (a BUFx2 driving the whole 135 um wire, two repeaters,
  a hold buffer at the pin), so the data delays spread over 60 ps. The window that counts is setup at SS plus
  hold at FF; every cell on the path narrows it, since a cell's delay grows about 2.3 times from FF to SS and
  a wire's hardly changes. With a repeater halfway the window came to 26 to 48 ps; with the pin's BUFx6f
  driving the whole wire and one delay cell at the register, 40 to 57 ps.

Changes (``flow/gyantse_grd/slice.tcl``, ``port_hold.tcl``, ``grt_hold.tcl``): one path a bit, kept from
the repairs; after the tree and at global route each register's delay cell takes the master (BUFx2 to HB4,
RVT or LVT) that gives the best worst slack as sign-off reads it, each tried and timed, with a cell in or out
where no size suffices; the port net is kept too (the stock hold repair failed on a kept load, RSZ-3009), as
is ``pin_valid``'s gate (ODB-0372 on a pin swap). A slew step strengthens drivers of nets over 250 ps after the
global route's hold cells (run 14 left two pins over 320 ps after routing).

==================================  ==============  ==============
``vis_`` inputs, after the tree     sizes fixed     sizes tried
==================================  ==============  ==============
worst slack as sign-off reads it    -1.7 ps         +13.6 ps
==================================  ==============  ==============

At global route the same inputs read -27.3 ps before the sizing step (the global route's wires); the run that
would have sized them there stopped on a kept net (ODB-0373, fixed) and the next one was stopped when the
session's time ran out. Not verified after routing.

Narrowed lane: the bank row
===========================

With the banks under the caches, the narrowed lane's strip under the banks was 8.1 um of rows; the last bank
column lies wholly under cache 3 and the cache column between caches 2 and 3 is closed below by banks 5 and 6.
Run 14 stopped detailed routing at 14 violations at their corner, in the 0.144 um slot that the row grid leaves
between the two rows. Three arrangements were judged at global route:

=======================================  =========================  ================
Narrowed lane                            overflow, global route     detailed routing
=======================================  =========================  ================
banks under the caches (run 14)          72 edges                   14 violations
banks abutting the caches                186 (total overflow)
banks 0.48 um under the caches           160 (total overflow)
banks on the south edge, strip between   61 (total overflow)        0 violations
=======================================  =========================  ================

The last was kept (``flow/grd_lane/narrowed_macros.tcl``): every column opens into the strip. The route left
setup -7.0 ps at SS and three pins up to 7.2 ps over 320 ps, all on one register's net; the ECO stage now takes
setup swaps in a derived revision and lists slew misses as entries of their driver (``flow/lib/hold_eco.tcl``),
and 4 threshold swaps met both (setup +15.7 ps, hold +8.6 ps at FF). Sign-off: ``SIGNOFF PASS``, 29 items,
recorded. The stages up to detailed routing ran under a trial variant name and were moved to ``narrowed``;
their stamps were written again for the new folder name, with the floorplan rerun.

Open after this run
===================

- Base top: not rebuilt past global route; run 14's misses stand in ``signoff/pending``.
- Narrowed top: not built; pin comparison on final databases, hand-off and release not made.
- The base partitions' ECO inputs changed, so ``make`` reruns their ECO and finishing stages.
