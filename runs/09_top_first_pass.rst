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

``signoff run signoff/gyantse_grd.toml -j 10 --record`` was started on the routed top at 05:03 and had not ended
when this pass was recorded, so the top has no verdict yet. Of the checks that had finished, these passed: lock,
placement, size, structure, design, grid, equiv, parasitics, corners, bench, exceptions, sdc, coverage, power,
macros and gatesim (24 of 24, synthesised and final netlists). These failed, with their lines:

* Setup: ``setup/func/SS: -0.30567 ns (at least 0), u_drain.read_pointer[2]$_SDFFE_PN0P_/QN to
  u_drain.skid_data[136]$_DFFE_PP_/D; 353 of 8893 endpoints miss, by 29.23 ns in all`` and ``output_setup/func/SS:
  -0.085219 ns ... u_drain.tile_tdata[33]$_DFF_P_/QN to tile_tdata[33]; 10 of 302 endpoints miss``. With the
  repair at global route skipped, the drain's FIFO read path and the slice stayed as the tree left them.
* Hold: ``hold/func/SS: -0.025007 ns (at least 0), vis_data[8] to u_input.pin_data[8]$_DFF_P_/D; 36 of 8890
  endpoints miss`` (49 at TT; shift alike, 161 at FF): the pin registers sit at the late end of a 600 ps tree.
* Slew and clocks: ``slew/func/SS: 169 pins over; worst u_drain.tile_tdata[12]$_DFF_P_/D 0.5594 ns (at most
  0.32)``; clock slew 96.2 ps against 60 at TT (29 of 3,977 pins, the output slice); port skew 49.7 to 55.9 ps
  against 47.15 (the ``vis_data`` pin registers and the output slice).
* Crossings: ``1053 crossings with no [[crossing]] entry``, the APB request and acknowledge synchronizers, the
  handshake's data (``u_apb.request_data`` into ``u_regs``, ``u_regs.response_*`` into ``u_apb``), the core reset
  and the scan ports; and ``clk to pclk: no bound on the paths to u_apb.request_data[12]$_DFFE_PP_/SI``, the APB
  chain's link from a core register.
* Constrained: ``crossings/func: clk to pclk: no bound on the paths to u_apb.request_data[12]$_DFFE_PP_/SI``, the
  same scan link.
* Routing: ``top_layer: 176 nets above M7``, on M8 beside the east channel (x near 276 um, y 133 to 157 um). The
  global route's fastroute setting keeps M8 in range with no capacity, and the allowed overflow put those nets
  there; detailed routing followed their guides.
* IR drop: ``drop/VDD: 2.2524 % (at most 1), 15.8 mV at u_lane2`` and ``drop/VSS: 2.5997 %``, against the top's
  share of 1%.

* LVS: ``wells: 3056 n-wells reach no tap (fill every row): 219.648,218.982 um, ...``, inside the kernel's outline
  in the merged GDS, although the kernel's own LVS passed; not yet read further.

Also passed by then: rtl and mutants. Not finished when recorded: DRC, levels and record (``antenna``,
``rebuilt`` and ``frozen`` are not applicable). The partitions' own whole runs are in run 08.
