=====================================================
Run 12: kernel tree trim, top planned skew and repair
=====================================================

Run 11 left the top with setup, hold, slew and clock misses whose paths all led to the same cause: the tree
builder takes a partition's clock pin, the FIFO macro's clock pins and every clock gate's clock pin as leaves at
the arrival of the registers beside them, and what hangs below them comes on top. The kernel carried a port skew
miss of the same kind. The sign-off command was 1.6d from this run on; its 'tool:' rows were tried again with it.
All runs on 8 threads.

Arrivals read on run 11's routed top
====================================

From the sign-off run's database and SPEF at the slow corner (latest rising arrival, ps):

========================================  ======================  =====================================
Sinks                                     Arrival                 Note
========================================  ======================  =====================================
top registers (3,983)                     mean 775, 119 to 836    the APB domain at 119 to 123
FIFO entries, gated (2,128)               694 to 819, mean 772
clock pins of ``u_lane0`` to ``u_lane3``  427, 478, 358, 372      each lane adds 175 to 292 inside
clock pin of ``u_kernel``                 267                     the kernel adds 285 to 490 inside
FIFO macro ``wclk`` and ``rclk``          612
========================================  ======================  =====================================

Worst slacks through each partition (slow corner, ps): from ``u_lane2`` setup +205, hold -52.6; from ``u_lane3``
setup +226, hold -48.6; into ``u_lane2`` setup +13.2. The lanes 2 and 3 launched early enough to miss hold into
the FIFO entries while they had 200 ps of setup to spare; the stock hold repair put HB4xp67 cells after the
entries' input multiplexers, on the arbiter's setup paths (the -155.7 ps path of run 11).

Kernel: free branch trimmed
===========================

In the kernel's routed tree its 55 ungated port registers (``bin_q``, ``table_*_q``, ``start_q`` and others) sat
behind 14 delay buffers (``delaybuf_7`` to ``delaybuf_20``) at 448 ps, against a mean of 393.6 ps over its 5,449
registers: the port skew miss of 56.0 ps. The placement's estimate shows only 1 to 28 ps of it, by the
parasitics used, so the trim is counted from the sign-off figure: ``flow/grd_kernel/clock.tcl`` takes two
buffers (25 ps each) out of the one chain of delay buffers on the ungated clock, then runs the common repair.
The Makefile hands that file to the kernel's tree step only, so the lane's stages keep their keys.

Kernel sign-off after the trim (whole run): 26 checks passed; ``port_skew/func/SS`` passes (the pending row had
nothing left under it), and one new miss, ``hold/func/FF: -0.00074 ns, u_chirp.bin_bits[0]$_SDFFCE_PN0P_/QN to
table_data_q[0]$_DFFE_PP_/SI; 1 of 11105 endpoints``. The kernel's repair after the tree then took a hold margin
of 25 ps in place of 15, and was run again from the tree (results below).

Top: planned skew (third pass, not kept)
========================================

``flow/gyantse_grd/skew.tcl``, after the tree and before the repair: for every partition, the FIFO macro and
every clock gate, the worst setup and hold slacks into and out of what it clocks are read, and a delay d is
built ahead of its clock pin from BUFx12f buffers beside the pin, with d = (falling - rising) / 2, where rising =
min(setup in, hold out + 30) and falling = min(setup out, hold in + 30), between 0 and 200 ps. A first try put
the buffers at the partitions' origins and built 377 to 469 ps with one buffer; it was stopped after the tree.

The third pass (flow as in this run's first commit, with the run 08 kernel views up to the tree): 119 buffers
over 24 groups (lanes +107, +35, +85, +76 ps; kernel +137; FIFO macro +96; FIFO entries +28 to +109; output
slice gates +108 to +205); 628 hold cells after the tree (run 11: 3,093); global route overflow on 3 edges of M6;
detailed routing 0 violations after 5 passes in 33.1 minutes. Sign-off, whole, on the trimmed kernel's views:

* Setup -73.2 ps, 193 endpoints, TNS -3.8 ns (run 11: -155.7 ps, 423, -21.9 ns): ``read_pointer`` to
  ``tile_tdata`` and ``grant`` to the FIFO entries.
* Output setup -91.2 ps, 46 endpoints (run 11: -11.4 ps, 3); port skew at the top failed at every corner
  (170.5 ps at SS, 266 of 334 port registers over): the output slice's gates were delayed with their port
  registers.
* Hold -101.2 ps at SS, 842 endpoints (TT -71.6, FF -57.5): ``u_lane3`` (514) and ``u_lane2`` (260) into the FIFO
  entries. After the tree these paths had read -17 ps on the placement's estimate; the entries' clock leaves
  came out up to 85 ps slower after routing (``clkbuf_leaf_4_u_drain.g_entry[6].entry_clk``, 147 ps), and the
  stock repair gave up on them (RSZ-0064). The slacks through the lane pins were +239 ps (setup) after routing.
* Slew 72 pins over (run 11: 245), worst 552 ps on a drain net; clock slew 217.7 ps on 10 pins of the same leaf.
* Routing clean: the M6 short of run 11 is gone.

Global route with its repair
============================

On the third pass's tree, the stock repair at global route with its incremental routes (``global_route.tcl``
adds ``-allow_congestion`` to the route that ends each pair, which stopped with GRT-0232 without it): 138 slew
misses repaired with 160 buffers, setup to -20.0 ps (TNS -38.9 ps), 24 hold cells and RSZ-0064 on the FIFO
entries; the step took 12.3 minutes on 3 threads.

Fourth pass (kept)
==================

From synthesis with the flow of commit e46a1a9, the run 08 kernel views through the tree and the trimmed
kernel's views from global routing on (the kernel's layout, merged into the GDS, is the trimmed one). Against
the third pass: the output slice's gates held within 25 ps of the mean arrival (their port registers), a
buffer's overshoot on a partition pin allowed up to 60 ps, the repair at global route on, hold cells at the
partitions' output pins, and guides above M7 dropped before detailed routing.

=====================  ===========================================================================================
Stage                  Result
=====================  ===========================================================================================
clock tree and repair  41 planned-skew buffers over 23 groups (FIFO entries +47 to +71 ps, lanes +42, 0, +41,
                       +53, kernel +74, FIFO macro +53, slice gates 0 to +58); 2,693 hold cells; setup -94.3 ps
                       at a slice gate's ``ENA`` (9 endpoints, TNS -0.53 ns), hold -54.8 ps at the ``vis_data``
                       pin registers (placement parasitics)
global route           repair: setup -146.4 ps at a slice gate's ``ENA`` (10 endpoints, TNS -0.88 ns); hold from
                       -86.5 ps (1,215 endpoints) to -20.8 ps with 884 cells at partition outputs in six rounds;
                       one net (``paddr[10]``) with a via stack to M8 in its pin's gcell, which stopped the
                       detailed router (DRT-0155) until its guides were taken below M7
detailed route         10,134, 1,412, 1,088, 69, 35, ... 25, 14, 6 violations in 60 passes, 45.6 minutes on 8
                       threads; six M6 short markers left on two nets against VSS and the partitions' edges at
                       y 158.6 um (x 263.1 and 277.3 um), the east junction; no wire on M8
final                  GDS with the partitions' layouts merged; 22,196 standard cells at the top (run 11:
                       19,996), 884 of them hold cells at partition outputs
=====================  ===========================================================================================

The sign-off command's lines
----------------------------

``signoff run signoff/gyantse_grd.toml -j 8 --record`` on this database, whole (38 minutes, 37 of them in the
DRC deck on the command's sample of windows)::

    SIGNOFF FAIL gyantse_grd (not signed off): 22 passed; failed: routing, lvs, clocks, electrical; open: ir,
    slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

It failed on what had no row yet in ``signoff/pending``: capacitance, port skew, the two shorts (routing and
LVS) and the clock slew row with nothing left under it. The rows were then written, and ``--only
routing,clocks,electrical,slack,lvs,levels`` run on the same database with its own output folder (its line
below)::

    SIGNOFF PARTIAL gyantse_grd (not signed off): 0 passed; open: routing, lvs, slack, clocks, electrical,
    levels

Against run 11:

* Setup: ``setup/func/SS: -0.063623 ns (at least 0), tile_tready to u_drain.u_out_gate.u_icg_clone7/ENA; 11 of
  8901 endpoints miss, by 0.3523 ns in all`` (run 11: -155.7 ps, 423 endpoints, 21.86 ns). The FIFO entries'
  and ``read_pointer`` paths are gone; what is left is ``tile_tready`` into the slice gates' enables, whose delay
  the port registers below them hold back. ``output_setup/func/SS: -0.031971 ns``, 1 endpoint.
* Hold: ``hold/func/SS: -0.069793 ns ... vis_data[11] to u_input.pin_data[11]$_DFF_P_/D; 65 of 8898 endpoints
  miss`` (TT -51.9 ps, FF -45.7 ps), all at the ``vis_data`` pin registers (run 11: 473 endpoints, 384 of them
  from the lanes into the FIFO entries). The pin registers have 302 ps inside for setup and the budget's
  reference carries 5% derate on about 800 ps of tree: the window is too short for delay cells.
* Electrical: ``slew/func/SS: 143 pins over; worst _14519_/A2 0.9964 ns`` and ``capacitance/func/SS: 5 pins over;
  worst block_hold_1_161/Y 38.95 fF (at most 23.04)``: the HB1xp67 cells put at the partitions' output pins
  drive the pins' whole nets. A hold cell beside the far load, or a stronger first stage, is the next change.
* Clocks: clock slew passes (run 11: 141.9 ps on 3 pins); ``port_skew/func/SS/clk: 0.048578 ns (at most
  0.04715), u_drain.tile_tdata[42]$_DFF_P_/CLK at 0.7825, mean 0.734; 4 of 334 port registers over``; TT and FF
  pass.
* Routing: ``shorts: 2 shorts: VSS to net13055 on V6 at 263.056 158.613 um, VSS to net8423 on M6 at 277.276
  158.613 um`` and the six markers of the router; ``top_layer`` passes.
* IR drop and LVS wells: the 'tool:' rows tried again with 1.6d, same figures (2.25% and 2.60% at ``u_lane2``;
  wells read untapped inside the partitions).

Flat timing
-----------

``scripts/flat_timing.sh`` on the final netlists and SPEF (ps):

=====  ======  =========  ========  ==============================================
Mode   Corner  Setup WNS  Hold WNS  ``iss_hold`` setup into lanes 0, 1, 2, 3
=====  ======  =========  ========  ==============================================
func   WC      -107.1     -129.7    +34.4, +95.5, +26.3, +47.3
func   BC      +126.1     -52.3     +489.0, +528.7, +507.8, +510.8
shift  WC      +4,145.0   -162.8
shift  BC      +4,568.6   -61.6
=====  ======  =========  ========  ==============================================

``iss_hold`` now meets setup flat into every lane (run 11: -21.1 and -50.6 ps into lanes 0 and 2). Flat setup
reads 41 endpoints and flat hold 68 at WC: the flat run takes the mean arrival for the port budgets over every
register of the assembled design, the partitions' too.

``scripts/figures.sh``: SLVT 17.6% of 146,512 standard cells; clock insertion mean 745.1 ps at the top (355.1 to
812.4), 248.8 ps in a lane, 402.7 ps in the kernel; channels unchanged. ``scripts/check_scan_shift.py``: all 24
chains of the assembled netlists shift (1,426 cycles); the trimmed kernel's 4 chains shift alone.

What was not run
================

No ECO on the routed databases: the two shorts, the slew and capacitance of the hold cells and the kernel's
0.74 ps hold miss are for the next pass. The DRC deck ran on the command's sample of windows.
