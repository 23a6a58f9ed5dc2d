=====================================
Run 07: first whole sign-off, lane
=====================================

The lane went from the trial netlist to GDS with the flow of commit c3a3a5d: scan chains stitched after global
placement, the tree builder's own branch for the macros, repair after the tree with the budgets read again,
global and detailed routing, fill and GDS. ``signoff run signoff/grd_lane.toml -j 4`` then ran whole.

Flow figures
============

=========================  =============================================================
Stage                      Result
=========================  =============================================================
scan stitching             4 chains of 612 flops
clock tree                 skew 101 ps (setup view); 1,736 hold buffers after the tree
global route               0 overflow, M2 25.6%, M3 20.8% of tracks; 380 more hold buffers
detailed route             0 violations after 16.6 minutes on 5 threads
final                      20,869 cells, 3,687 buffers, SLVT 24.7%, 50.9% utilization
=========================  =============================================================

The sign-off command's lines
============================

The verdict was ``SIGNOFF FAIL grd_lane (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure,
power, ir, electrical, record``. Setup slack was +49.2 ps and hold slack +2.6 ps over both modes and corners
(``slack`` passed), and routing, DRC, LVS, parasitics, clocks, constraints, coverage and mutants passed.

Misses by class and their causes:

* Function (gatesim, equiv, rtl, structure; power and ir, whose workload runs on the final netlist): ``equiv``
  reported ``512 of 1724 macro inputs differ from the synthesised netlist`` and ``structure`` ``512 undriven
  nets and pins``, all bank write masks. The floorplan log had ``512 cells under macros removed``: the cleanup
  after the tap step destroyed every cell that overlapped a macro, and the tie repair puts its tie cells at the
  pins they drive, on the macro's edge. Every gate-level run then failed on the final netlist and passed on the
  synthesised one.
* Electrical: ``slew/func/SS: 23 pins over; worst bank_wselect_q[8]$_DFF_P_/SI 0.3328 ns (at most 0.32)``, scan
  links and a few long nets that repair had met on placement estimates; ``port_buffers: 2 ports meet logic with
  no buffer or pad between: scan_out[2], scan_out[3]``, chain ends wired straight to a flop's output net.
* Structure: ``8 unread inputs``, ``iss_data[53:46]``, the w bin, which the lane does not read by design.
* Record: no row in ``runs/signoff.csv`` yet.

Fixes, in commit 6bb8b7a
========================

The cleanup now removes only taps and leaves other cells to the placer. The stitcher puts a ``BUFx2`` at both
ends of each chain. Repair keeps 20% margin on slew and capacitance. The unread w-bin bits are listed under
``[[allow]]`` with their reason.

Two earlier lane routes of the same pass stopped in detailed routing (``DRT-0255``, 21 nets on cache and bank
pins): an M5 strap pair stood over the 24 nm M4 pins of ``way_gen[0]``, and the banks and caches sat 18 and 24 nm
off the M4 track grid. Commits fa80793 and 68d3fef choose the strap offset from the pin edges and move
each macro onto the tracks.
