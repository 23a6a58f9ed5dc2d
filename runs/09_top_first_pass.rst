==============================
Run 09: top, first full pass
==============================

The top went from its netlist to GDS on the routed partitions' views (lane from run 08, kernel from run 08),
with the flow of commit 1e33cb1 on 8 threads. This is the first pass and it is dirty: the figures below are
where closure starts.

Flow figures
============

=====================  ===========================================================================================
Stage                  Result
=====================  ===========================================================================================
scan stitching         chains 20 to 22 of 1,295, 1,296 and 1,296 flops (``clk``), chain 23 of 83 flops (``pclk``);
                       the first stages of ``u_acknowledge_sync``, ``u_core_reset_sync`` and ``u_request_sync``
                       left out
clock tree             registers balanced to the kernel's insertion (491 ps in its slow view) at about 770 ps;
                       leaves of at most 30 um with buffers every 40 um
repair after the tree  3,347 hold buffers, HB delay cells allowed; left setup -190.5 ps (182 endpoints, the
                       output-slice clock gate's enable) and hold -116.3 ps (``u_input.pin_data`` from the
                       ``vis_data`` pins)
global route           overflow on 559 gcell edges (319 on M6), at the pin edges of ``u_kernel`` and ``u_lane1``
                       beside the east channel; allowed, repair at global route skipped
detailed route         12,772 -> 1,898 -> 1,608 -> 90 -> ... -> 0 violations in 20 passes, 35 minutes
final                  20,293 cells (no SLVT), 12.2% of the free area with the FIFO macro; the flow's own
                       IR analysis 2.12%; GDS with the partitions' layouts merged
=====================  ===========================================================================================

Causes as far as read
=====================

* Setup at ``u_drain.u_out_gate.u_icg/ENA``: the gate sits about 320 ps ahead of its 266 registers in the tree,
  which all wait at the kernel's insertion, and its enable comes from ``skid_valid`` through the buffer tree that
  also drives the 266-bit skid multiplexer. At placement, with ideal clocks, the path met.
* Hold: the top's registers stand 700 to 770 ps behind the root, so leaf-to-leaf spread (a leaf along the east
  strip took 187 ps at the fast corner with the stock clusters) turns into hold misses on scan links and on the
  drain's FIFO-to-skid paths. The first tree stopped at the hold-buffer limit (4,716 buffers, RSZ-0060).
* Congestion: the east channel carries the kernel's east broadcast copy across to ``u_lane1`` and that lane's
  drain and issue nets down to the top region; the gcells over the partitions' pin edges have no horizontal
  capacity.

The sign-off command's lines
============================

``signoff run signoff/gyantse_grd.toml -j 10 --record`` ran whole on this database, without ``--only``: 1,839 s,
most of it in DRC (267 of the die's 1,334 windows). Its verdict::

    SIGNOFF FAIL gyantse_grd (not signed off): 19 passed; failed: crossings, routing, ir, drc, lvs, slack, clocks,
    electrical, constrained; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, placement, size, structure, design, grid, equiv, parasitics, corners, bench, exceptions, sdc, coverage
(lines 99.8%, branches 99.5%), power (383.3 mW), macros, gatesim (24 of 24, synthesised and final netlists), rtl,
mutants and goals. The misses by class, with the tool's lines and their causes as far as read:

* Setup: ``setup/func/SS: -0.30567 ns (at least 0), u_drain.read_pointer[2]$_SDFFE_PN0P_/QN to
  u_drain.skid_data[136]$_DFFE_PP_/D; 353 of 8893 endpoints miss, by 29.23 ns in all``. The worst path carries a hold
  buffer (``hold10752``, HB4xp67, 318 ps) that the repair after the tree put on a branch which then had setup slack
  on placement parasitics; with the repair at global route skipped nothing took it out again. Without it the path
  meets by about 13 ps. ``output_setup/func/SS: -0.085219 ns ... u_drain.tile_tdata[33]$_DFF_P_/QN to
  tile_tdata[33]; 10 of 302 endpoints miss``.
* Hold: ``hold/func/SS: -0.025007 ns (at least 0), vis_data[8] to u_input.pin_data[8]$_DFF_P_/D; 36 of 8890
  endpoints miss``; -33.2 ps at TT, -44.7 ps at FF (161 endpoints), shift alike. The ``vis_data`` pin registers
  stand at the late end of a 600 ps tree, and the repair inserts no cell on a path that starts at a port.
* Slew and capacitance: ``slew/func/SS: 169 pins over; worst u_drain.tile_tdata[12]$_DFF_P_/D 0.5594 ns (at most
  0.32)`` (74 at TT, 59 at FF); capacitance passed.
* Clocks: ``slew/func/TT: 96.199 ps (at most 60), u_drain.tile_tdata[226]$_DFF_P_/CLK; 29 of 3977 pins over``: the
  leaf ``clknet_leaf_2_u_drain.out_clk`` drives 30 output registers spread over 116 um of the centre channel.
  ``port_skew/func/SS/clk: 0.049724 ns (at most 0.04715)``, 49.7 to 55.9 ps over the corners, at the ``vis_data``
  pin registers and the output slice.
* Crossings: ``unlisted/func: 1053 crossings with no [[crossing]] entry``: the APB request and acknowledge
  synchronizers, the core reset status synchronizer, the handshake's data (``u_apb.request_*`` into ``u_regs``,
  ``u_regs.response_*`` into ``u_apb``) and the partitions' scan inputs; and ``u_apb.pslverr (pclk) to
  scan_out[23] (clk)``. Constrained: ``crossings/func: clk to pclk: no bound on the paths to
  u_apb.request_data[12]$_DFFE_PP_/SI``: the APB chain's ports were referenced to clk, so the functional false paths
  on the scan ports removed a crossing's bound.
* Routing: ``top_layer: 176 nets above M7: _01073_ on M8 at 276.560 135.716 um, ...``. The global route put no
  demand on M8 (its capacity there is zero); the detailed router takes its top layer from the global router's
  signal range, which ``fastroute.tcl`` sets to M2-M8, and used M8 beside the east channel and for APB port nets at
  the north edge. DRC: ``rule/M8.S.5: 8 of 'Min. spacing between two M8' ...``, on those wires.
* IR drop: ``drop/VDD: 2.2524 % (at most 1), 15.8 mV at u_lane2 (81.54, 67.455)`` and ``drop/VSS: 2.5997 %``.
  Read from the command's own files: the solver puts each partition's whole current (130 mA a lane) into one node
  on each supply pin shape, at the partition's centre x, so the west lanes, whose centre lies 1.6 to 2.6 um from
  the nearest M7 strap, read 18.2 mV and the east lanes 6.2 mV. With the current spread along the pin shapes
  (``scripts/check_macro_ir.py``, run 11) the lanes and the kernel read at most 0.28%; the FIFO macro reads 2.66% in
  either model, a real fault of the grid, which reached its M4 stripes through one M5 pair.
* LVS: ``wells: 3056 n-wells reach no tap (fill every row): 219.648,218.982 um, ...``. The points are the centres
  of row-long wells inside the partitions. The merged GDS holds the same 2,287 tap cells in the kernel and 3,708 in
  each lane as the partitions' own GDS, whose whole runs pass this item; ``scripts/check_partition_wells.py`` finds
  no untapped n-well in either partition or in the top on this GDS. The check does not see the taps inside a
  hardened block.
* Levels: ``grd_kernel: build/signoff/grd_kernel/report.json says OPEN``, the kernel's port-skew row.

``record`` wrote 16 figures to ``runs/signoff.csv``. What was not run: the DRC deck on the other 1,067 windows (the
command draws a sample), and no antenna rules exist for the kit.
