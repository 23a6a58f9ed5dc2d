=========================
Gyantse-GRD specification
=========================

1 Overview
==========

Gyantse-GRD grids radio visibilities onto tiles of 32 x 32 cells by W-projection. Four lanes accumulate
visibilities into their open tiles, a kernel partition builds the W kernel of a w bin when a visibility
needs it, and the top level buffers the input stream, dispatches each visibility to the lane that owns its
tile and streams finished tiles to the memory fabric. The block runs at 1.06 GHz in ASAP7 and holds 51 SRAM
macros.

The design is hardened in three levels. The table lists each level with its module, instances and macros.

======  ===============  ==========================  ====================================  ==========================
Level   Module           Instances                   Macros per instance                   Planned cells per instance
======  ===============  ==========================  ====================================  ==========================
top     ``gyantse_grd``  1                           1 visibility FIFO                     8,000 of its own
lane    ``grd_lane``     ``u_lane0`` to ``u_lane3``  4 kernel caches, 8 accumulator banks  20,000
kernel  ``grd_kernel``   ``u_kernel``                2 corner-turn buffers                 26,000
======  ===============  ==========================  ====================================  ==========================

The clocks are ``clk`` (core) and ``pclk`` (APB). The modes are ``func`` and ``shift``. Top ports carry the
prefixes ``vis_``, ``tile_``, ``p`` (APB3) and ``scan_``. Partition ports carry ``iss_`` (dispatch), ``kbc_``
(kernel broadcast), ``drn_`` (tile drain), ``bld_`` (bin build), ``tbl_`` (table write) and ``scan_``. Every
port and register is specified in Gyantse-GRD interface.

``POINTS`` is the number of footprint cells that a lane processes per cycle. It is a localparam of the package
``grd_pkg``, because the hardened partitions are instantiated without parameter overrides. At the planned
value of 2 a lane takes 8 x ceil(8 / ``POINTS``) = 32 cycles per visibility, and the block takes one
visibility every 8.0 cycles with all four lanes busy. After the first synthesis ``POINTS`` may be set to 3
(24 cycles) or 1 (64 cycles) to bring the total nearest 114,000 placed cells. At 1 the block misses the
throughput target, so 1 is used only if the cell count demands it, and the miss is then listed.

2 Data flow and pipeline
========================

2.1 Visibility word
-------------------

Each visibility arrives as one 64-bit word. It carries the complex value, the first cell (``u0``, ``v0``) of
its 8 x 8 footprint within the tile, the sub-cell phases ``pu`` and ``pv`` (oversampling 4), the w ``bin``, the
``tile`` index and a ``last`` flag. The two low bits of ``tile`` select the lane. Neighbouring tiles overlap by
8 cells, and the sort engine places each visibility in a tile that holds its whole footprint, so ``u0`` and
``v0`` are at most 24. The memory fabric adds the overlaps. The bit fields are given in Gyantse-GRD interface,
section 2.1.

2.2 Input and dispatch
----------------------

``vis_valid`` and ``vis_data`` are registered at the west pins. A word that passes the credit and footprint
checks of Gyantse-GRD interface, section 2.2, is written into the 64-entry visibility FIFO (one
``fakeregfile_64x64``). Flop arrays beside the macro keep a linked list of entries for each lane and a free
list, so a lane that waits or drains never blocks the others.

The dispatcher handles one visibility at a time. It picks, round robin, a lane that has a waiting entry and a
queue credit. Each lane starts with two queue credits. One is taken at issue, one is returned for each
``iss_credit`` pulse, and a dropped issue returns its own. A dispatch runs through four cycles, listed in the
table below.

=====  =================================================================================================================
Cycle  Action
=====  =================================================================================================================
A      The oldest entry of the selected lane is read from the FIFO macro.
B      The entry is registered, and the drain-first flag is formed. It is set when the lane's last-tile register is
       valid and holds a tile other than the entry's.
C      ``iss_valid`` of that lane is asserted with ``iss_data`` and ``iss_drain`` on the bus shared by all lanes. The
       bin is compared with the four cache tags, and the result is registered.
D      ``iss_hold`` carries the miss and ``iss_way`` the hit way to every lane.
=====  =================================================================================================================

On a hit, the lane pushes the word and its way into its two-entry queue. The top then removes the entry from
the list and frees it in the FIFO, increments the reference count of the way, makes the way most recently used
and sets the lane's last tile to the word's tile, valid unless the word has ``last`` set. The next dispatch
starts after cycle D, so the dispatcher issues at most one visibility every four cycles, twice the rate that
four busy lanes take.

The reference count of a way counts the visibilities that have been accepted but have not yet read all their
taps. Each ``iss_done`` pulse with ``iss_done_way`` decrements it, and up to four pulses can arrive in one
cycle.

2.3 Miss stall
--------------

A bin that matches no valid tag is a miss, and it holds the issue stage of every lane from the cycle after the
compare. In cycle D the registered miss reaches every lane as ``iss_hold``, which is driven by one top
register and goes straight to the enables of each lane's issue stage. The lane that captured the word drops
it, and the entry stays at the head of its list. ``iss_hold`` stays asserted until the kernel has built the
bin, and no visibility is issued meanwhile. Lanes keep processing the visibilities they have already accepted,
and drains go on.

The victim is the least recently used way whose reference count is zero. If every way is referenced, the top
waits until one is released. The victim's tag is invalidated and ``bld_start`` is sent with the bin and the
way. When the top's registered copy of the south broadcast carries the word with address 255 of that build,
the tag becomes valid with the new bin and most recently used, ``iss_hold`` falls and the same entry is
dispatched again. The kernel sends address 255 as the last word of every build for this reason. No accepted
visibility refers to a victim, and the lanes empty their queues while the hold is up, so a miss cannot
deadlock.

Tags are invalid after reset. An accepted table write invalidates all four tags, so no bin built from older
tables stays in use.

2.4 Kernel build
----------------

A build takes the bin and the victim way from ``bld_start``. For each of the 64 image-plane pixels the kernel
forms the chirp phase from w(bin) and the pixel's phase coefficient, converts it to cosine and sine through a
table and multiplies the result by the pixel's taper value. The 8 x 8 image is zero-padded to 32 x 32. One
32-point streaming FFT, taking one complex sample per cycle, transforms the 8 non-zero rows into the
corner-turn buffer and then the 32 columns out of it. The column outputs are rounded to 16-bit taps, packed
four to a 128-bit word and broadcast as 256 words. Streaming 256 row samples and 1,024 column samples takes
1,280 cycles, and with pipeline fill a build is planned at about 1,450 cycles. It must send its last word
within 2,200 cycles of ``bld_start``.

The kernel drives three registered copies of the broadcast in the same cycle. The west and east copies feed
``u_lane0`` and ``u_lane1`` directly, and the south copy is registered once more in the top and fanned out to
``u_lane2`` and ``u_lane3``. Every lane registers the broadcast at its inputs before it writes the cache, so a
cache read follows the last write of its build by at least 3 cycles.

The kernel's clock is gated while it is idle. The gate's enable register, the register of ``rst_n`` and the
capture registers of ``bld_*`` and ``tbl_*`` run on the free clock. The gate opens for a build, while the
kernel is in reset and for a pending table write, so reset and table writes always reach the gated flops.

2.5 Lane
--------

The issue stage captures ``iss_data`` and ``iss_drain`` when ``iss_valid`` is asserted. In the next cycle the
word is pushed with ``iss_way`` into the two-entry queue if ``iss_hold`` is 0, and dropped if it is 1. A
visibility is started when the lane is free, and its start frees a queue entry with an ``iss_credit`` pulse.

A visibility with the drain-first flag first drains the open tile, exactly as the drain command does. It
starts, and frees its queue entry, once the drain has ended. The visibility's tile then becomes the open tile. The footprint is walked one column at a time, ``j`` = 0 to 7,
with ``POINTS`` consecutive rows per cycle starting at row 0, so a column takes ceil(8 / ``POINTS``) cycles.
Each cycle reads one cache word and the bank words of the current cells. The complex multiply takes two
stages, and the bank read data is registered before the adder. The sums are written back a few cycles later,
and in-flight sums are forwarded by bank and address, because consecutive visibilities of one tile can touch
the same cell one cycle apart. With a full queue, cache hits and no drains the lane starts a visibility every
32 cycles with no idle cycle between them. ``iss_done`` and ``iss_done_way`` pulse once per visibility after
its last cache read has been issued.

After a visibility with ``last``, the lane drains its tile once the last update is written and then has no
open tile. ``drn_flush`` drains the open tile if there is one, and the top sends it only while the lane is
idle.

A drain waits until every update of the tile is written and then raises ``drn_req``. For each ``drn_credit``
the lane sends one beat, reading four banks and writing zero to each cell behind the read. The lane processes
nothing else while it drains. After reset the lane clears all eight banks in parallel in 128 cycles and then
asserts ``drn_cleared``.

2.6 Tile output
---------------

A round-robin arbiter grants one lane with ``drn_req`` at a time. The granted lane receives exactly 256
credits, one for each entry reserved in the 8-entry output FIFO, and keeps the grant until its ``drn_last``
beat has been received. The arbiter then looks at the requests again, and lanes that were not granted hold
their request meanwhile. The output FIFO feeds the register slice at the east pins, which drives the
``tile_`` outputs. The slice holds an output register and a skid register. The FIFO pops on registered state
alone, and a beat popped while the output stalls waits in the skid register, so ``tile_tready`` reaches only
the slice's enables within the 518 ps that the port leaves inside the block. Eight entries cover the credit
round trip, so no beat waits in a lane register and none is lost under back-pressure.

The drain command from the APB side stays pending until the FIFO is empty, no dispatch is in flight, every
lane reports ``iss_busy`` = 0 and no build is pending. The top then sends ``drn_flush`` to every lane and
clears every last-tile valid bit.

3 Arithmetic
============

3.1 Footprint and product
-------------------------

Cell (u, v) of a tile is column u and row v, both 0 to 31. A visibility adds to the 64 cells
(``u0`` + j, ``v0`` + r), j, r = 0 to 7, as follows.

.. code-block:: text

   cell(u0 + j, v0 + r) += vis * tap(kx(j, pu), ky(r, pv))
   kx(j, pu) = (4 * (j - 3) - pu) mod 32
   ky(r, pv) = (4 * (r - 3) - pv) mod 32

The visibility thus lies at ``u0`` + 3 + ``pu`` / 4 and ``v0`` + 3 + ``pv`` / 4 in cell units. The product of
the tap t = (tr, ti) and the visibility (vr, vi), all 16-bit signed, is formed exactly and then rounded half
up by an arithmetic shift.

.. code-block:: text

   pr = vr * tr - vi * ti          pi = vr * ti + vi * tr
   re = (pr + 2^14) >>> 15         im = (pi + 2^14) >>> 15

3.2 Accumulation
----------------

Each cell holds a 32-bit two's complement sum for the real part and another for the imaginary part. The sums
wrap modulo 2^32 and never saturate. Because wrapping addition is exact and commutative, every sequence of
visibilities gives the same result as adding them one after the other, whatever the overlap of consecutive
footprints.

3.3 Chirp and sine table
------------------------

The kernel holds the registers ``W_ORIGIN`` and ``W_STEP`` (32 bits) and the tables ``PHASE[p]`` (16-bit
signed) and ``TAPER[p]`` (16-bit signed Q1.15). The tables are indexed by p = 8 y + x, where x is the image
column and y the image row, both 0 to 7. For a build of ``bin`` (unsigned, 0 to 255) the chirp is computed as
follows.

.. code-block:: text

   w     = (W_ORIGIN + bin * W_STEP) mod 2^32
   theta = (w * sext(PHASE[p])) mod 2^32       turn fraction theta / 2^32
   idx   = theta >> 22                         10 bits
   cos   = Q((idx + 256) mod 1024)
   sin   = Q(idx)

The sine table holds Q(i) = floor(32768 sin(2 pi i / 1024) + 0.5) for i = 0 to 1023, as 17-bit signed values
from -32768 to 32768. The reference model generates the integer table, and the RTL ROM is generated from the
same integers. The ROM holds the quarter wave S[k] = Q(k), k = 0 to 256, and the rest follows by symmetry:
Q(i) = S[i] for i <= 256, S[512 - i] for 256 < i <= 512, -S[i - 512] for 512 < i <= 768, and -S[1024 - i] for
768 < i < 1024.

3.4 Pixel and image placement
-----------------------------

The pixel is the taper times the chirp, rounded half up.

.. code-block:: text

   pixel = ((TAPER[p] * cos + 2^14) >>> 15, (TAPER[p] * sin + 2^14) >>> 15)

The pixel enters the 24-bit FFT data path sign-extended. Its only value outside 16-bit signed range is
+32768, which arises from ``TAPER`` = -32768 with a cosine or sine of -32768, and it must be carried exactly.
Pixel column x lands at transform index (x - 4) mod 32, and pixel row y likewise. All other inputs are zero.

3.5 FFT
-------

For each image row y = 0 to 7, a 32-point forward FFT over x of the padded row gives R_y[kx]. For each kx, a
32-point FFT over the padded column, holding R_y[kx] at index (y - 4) mod 32 and zeros elsewhere, gives
X[kx][ky]. Both use radix-2 decimation in frequency with five stages of spans D = 16, 8, 4, 2, 1, in that
order. A stage works on blocks of 2D points starting at m, for i = 0 to D - 1.

.. code-block:: text

   a = x[m + i]      b = x[m + i + D]
   y[m + i]     = a + b
   y[m + i + D] = round_tw((a - b) * W(i * 16 / D))

   W(k) = (wr, wi) = (Q((32 k + 256) mod 1024), -Q(32 k))         k = 0 to 15
   round_tw:  re = ((dr * wr - di * wi) + 2^14) >>> 15
              im = ((dr * wi + di * wr) + 2^14) >>> 15

W(0) = (32768, 0), so the twiddle at index 0 passes the difference unchanged. The data path is 24-bit signed
two's complement with 15 fraction bits. Row outputs stay within 8.0 and column outputs within 64.0 in
magnitude, so no value leaves 24 bits, and the reference model asserts this. After the five stages, output
position n holds X[bitrev5(n)], where bitrev5 reverses the five index bits. Any order of computation that
gives these exact numbers is allowed.

The corner-turn buffer holds the 24-bit row outputs sign-extended to 32 bits, real parts in one
``grd_turn_ram`` and imaginary parts in the other. Its address map is internal to the kernel.

3.6 Tap rounding and saturation
-------------------------------

A tap is the column output scaled by 1/64, rounded half up and saturated to 16 bits.

.. code-block:: text

   tr = clamp((Xr + 32) >>> 6, -32768, 32767)
   ti = clamp((Xi + 32) >>> 6, -32768, 32767)

3.7 Cache word and address map
------------------------------

Each cache way holds one bin as 256 words of 128 bits. Word address ``pu`` x 64 + ``pv`` x 16 + j x 2 + h holds
the four taps of footprint column j for rows 4h to 4h + 3, where h = 0 for rows 0 to 3 and 1 for rows 4 to 7.
Bits [32t + 15 : 32t] hold tr and bits [32t + 31 : 32t + 16] hold ti of tap (kx(j, ``pu``), ky(4h + t,
``pv``)), t = 0 to 3.

3.8 Bank layout
---------------

Each lane holds its open tile in eight ``grd_bank_ram`` banks. Cell (u, v) lives in bank (v mod 8) at address
u x 4 + (v >> 3), as the 64-bit word {im[31:0], re[31:0]}. The ``POINTS`` cells of one cycle are consecutive
rows of one column, so they always fall in different banks. A drain reads four banks per beat in the beat
order given in Gyantse-GRD interface, section 3.2.

3.9 Check case
--------------

With ``W_ORIGIN`` = ``W_STEP`` = 0 (w = 0), ``TAPER`` = 32767 at p = 36 (x = 4, y = 4) and 0 elsewhere, every
tap of every cache address is (512, 0). The single pixel (32767, 0) lands at transform index (0, 0), both FFTs
spread it unchanged to every output, and (32767 + 32) >>> 6 = 512.

4 Memories
==========

All 51 macros are kit macros behind wrapper modules. The table lists them.

==================  =================  =============================  ============  =====  ==========
Use                 Wrapper            Macro                          Size (um)     Count  Level
==================  =================  =============================  ============  =====  ==========
kernel cache        ``grd_cache_ram``  ``fakeram_256x128`` (1RW)      16.72 x 84.0  16     4 per lane
accumulator bank    ``grd_bank_ram``   ``fakeregfile_128x64`` (1R1W)  8.36 x 33.6   32     8 per lane
corner-turn buffer  ``grd_turn_ram``   ``fakeram7_256x32`` (1RW)      8.36 x 42.0   2      kernel
visibility FIFO     ``grd_fifo_ram``   ``fakeregfile_64x64`` (1R1W)   8.36 x 28.0   1      top
==================  =================  =============================  ============  =====  ==========

Every macro reads at the rising edge, with an access time of 218 ps, and its read data is valid only in the
cycle after an enabled edge. A 1RW macro returns the old data on a write. A 1R1W macro that reads the address
written at the same edge returns the old data, and the design never relies on it. Inputs need 50 ps of setup
and about 50 ps of hold. All signal pins lie on the left edge on M4. The supply pins are horizontal M4
stripes, so the macros are placed only R0, MY, MX or R180. The write masks are tied high inside the wrappers.
The kit's register-file models have the wrong ports, so the project simulates its own models of the four
macros and of the clock-gate cell. The Liberty of the macros is typical-only, so every figure through them is
an estimate.

5 Clocks, resets and test
=========================

5.1 Clocks
----------

The table gives the clocks in each mode. ``pclk`` is asynchronous to ``clk``. Setup uncertainty is 28 ps and
hold uncertainty 8 ps for every clock.

========  =================  =========  ==============================
Clock     ``func``           ``shift``  Reaches
========  =================  =========  ==============================
``clk``   943 ps (1.06 GHz)  10 ns      top core logic, all partitions
``pclk``  10 ns              10 ns      APB slave in the top
========  =================  =========  ==============================

The only clock-domain crossing is in the top, between the APB slave and the core-side registers. It uses a
four-phase request and acknowledge handshake through two-flop synchronizers, with the address and data held
stable. The partitions have ``clk`` alone.

5.2 Resets
----------

``rst_n`` (core) and ``presetn`` (APB) are active low. Each is asserted asynchronously and released through a
two-flop reset synchronizer (``grd_reset_sync``) in its own domain. The synchronized core reset ``core_rst_n``
drives the ``rst_n`` port of every partition, which registers it once at its input and uses the registered
value as a synchronous reset. The top's core logic uses ``core_rst_n`` synchronously and may register it once
more. Control registers have a synchronous reset, and datapath registers have none. Each reset alone
clears its own domain only. The table lists what each reset does to every part of the block.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Part
     - ``rst_n`` alone
     - ``presetn`` alone
   * - APB slave and its side of the handshake
     - Keeps running. Accesses to core-side registers end with PSLVERR while the core is in reset.
     - Reset. ``pready`` is low, and a transfer in progress is abandoned.
   * - ``CTRL``, ``STATUS``, counters
     - Reset to 0.
     - Kept.
   * - ``W_ORIGIN``, ``W_STEP``, ``PHASE``, ``TAPER``
     - Kept (never reset, undefined at power-up).
     - Kept. A write in flight takes effect whole or not at all.
   * - credit logic and input register
     - ``vis_credit`` low, words ignored. ``owed`` = 64, ``held`` = 0.
     - Unaffected.
   * - FIFO lists, dispatcher, tags
     - Lists empty, tags invalid, reference counts 0, last-tile bits invalid, pending drain cleared.
     - Unaffected.
   * - tile arbiter, output FIFO, ``tile_`` slice
     - Emptied, ``tile_tvalid`` low. A tile being sent is cut.
     - Unaffected.
   * - lanes
     - Queues and pipelines emptied, open tiles lost, banks cleared in 128 cycles after release.
     - Unaffected.
   * - kernel
     - Build aborted, ``bld_busy`` and ``kbc_*_valid`` low. Cache contents stay but their tags are invalid.
     - Unaffected.

The minimum reset lengths are set by the longest chain of events that each reset must let finish while it is
asserted. For ``rst_n`` the two chains are listed below, counted from the assertion. They run at the same
time.

=========  =============================  ==============================================================
Chain      Worst-case time                Event
=========  =============================  ==============================================================
core       1 ``clk`` edge                 partition input register takes ``core_rst_n``
core       3 ``clk`` edges                kernel gate-enable register sees it, gated flops take it
core       1 ``clk`` edge                 second top register of ``core_rst_n``
handshake  2 ``pclk`` edges (20 ns)       core reset through the two-flop synchronizer into ``pclk``
handshake  1 ``pclk`` edge (30 ns)        waiting APB access ends with PSLVERR, request falls
handshake  3 ``clk`` edges (about 33 ns)  falling request through the two-flop synchronizer into ``clk``
=========  =============================  ==============================================================

``rst_n`` must therefore stay low for at least 8 ``pclk`` periods, 80 ns or about 85 ``clk`` cycles, which
is more than twice the longest chain.

``presetn`` must stay low for at least 4 ``pclk`` periods (40 ns). Its longest chain starts with the APB-side
registers taking the reset at the first ``pclk`` edge, which lowers the request. The core side sees it within
3 ``clk`` edges and lowers its acknowledge, and the falling acknowledge passes the APB-side synchronizer by the
third ``pclk`` edge, 30 ns after the assertion. The APB side raises no new request until it sees the
acknowledge low.

5.3 Scan
--------

Scan flops replace every flop except those of the reset synchronizers, because no ASAP7 scan flop has an
asynchronous reset. The flow inserts them, and the flops are scan flops from the first trial netlist on. Chains
stay within one clock and are stitched in a later stage. ``scan_en`` also drives the test enable of every clock
gate. The table gives the chains.

=========================  ======  ========  ===============================
Domain                     Chains  Clock     ``scan_in`` / ``scan_out`` bits
=========================  ======  ========  ===============================
``u_lane`` k (k = 0 to 3)  4 each  ``clk``   [4k + 3 : 4k]
``u_kernel``               4       ``clk``   [19:16]
top core                   3       ``clk``   [22:20]
top APB                    1       ``pclk``  [23]
=========================  ======  ========  ===============================

Each partition has ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``. In the RTL ``scan_out`` is tied to 0
and ``scan_in`` is unread. In ``shift``, ``rst_n`` is 1 by case analysis, and ``scan_en`` is an input timed
at the shift period like the others, to the scan flops and to the clock gates' test enables. In ``func``,
``scan_en`` is 0 and the scan ports carry no data.

6 Floorplan
===========

6.1 Partition areas
-------------------

The plan's first outline rested on 0.13 um2 per placed cell and a utilization of 50% in each partition, where
utilization is the area of standard cells and macros over the partition's core area. The first placement
replaced the cell areas with measured ones, and the partition shapes were derived again from them. The table
gives the shapes of the base revision, from the placement of section 8.

==========  ===============================  ==============  ==============  ===========
Region      Content (um2)                    Die (um)        Core (um)       Utilization
==========  ===============================  ==============  ==============  ===========
lane        2,854 cells, 7,865 macros        163.1 x 133.9   162.0 x 131.8   50.2%
kernel      5,321 cells, 702 macros          89.0 x 133.9    87.9 x 131.8    52.0%
top region  own cells and 234 macro          89.0 x 133.9
channels    routing, repeaters               12 wide
die                                          451.3 x 280.8
==========  ===============================  ==============  ==============  ===========

The lane macros are 4 x 16.72 x 84.0 + 8 x 8.36 x 33.6 = 7,865 um2, the kernel's 2 x 8.36 x 42.0 = 702 um2
and the FIFO 8.36 x 28.0 = 234 um2. The cell areas include one tie cell on each scan input, which goes when the
chains are stitched (2.4% of the lane's cell area and 4.5% of the kernel's). The kernel needs 5,321 um2 of
cells against the 3,380 um2 of the first outline, so the centre column is 89 um wide instead of 64 um, and the
rows are 133.9 um high instead of 128 um, which keeps the aspect ratio near 1.6 : 1. The top region is sparse
on purpose. It is the hub where four 256-bit drains, the broadcast for lanes 2 and 3 and the issue bus meet.

6.2 Die outline
---------------

The die is 451.3 um wide and 280.8 um high (1.61 : 1). One empty row of 0.27 um at the south and north die
edges keeps the outer supply rails and their vias on the die. The channels between facing partitions must be at
most 12.00 um. They are 12.0 um less the 0.1 um by which placement may move a partition to put its pins on
tracks, rounded down to the site (0.054 um) and the row (0.27 um), which gives 11.88 um in both directions. The
width that the vertical channels give up goes to the east strip, so the outline stays. The floorplan step stops
on a channel over 12.00 um, and the floorplan check fails on one. The table gives the rows and columns.

=====================  ================  =========================================================
Band                   Extent (um)       Content
=====================  ================  =========================================================
south row              y 0.27 to 134.2   ``u_lane2`` (MX), top region, ``u_lane3`` (R180)
centre channel         y 134.2 to 146.1  ``vis_`` input west of the centre, tile stream east of it
north row              y 146.1 to 280.5  ``u_lane0`` (R0), ``u_kernel``, ``u_lane1`` (MY)
west lanes             x 0 to 163.1      ``u_lane0``, ``u_lane2``
west vertical channel  x 163.1 to 175.0  issue and drain buses to the west lanes
centre column          x 175.0 to 264.0  kernel (north), top region with the FIFO (south)
east vertical channel  x 264.0 to 275.8  issue and drain buses to the east lanes
east lanes             x 275.8 to 438.9  ``u_lane1``, ``u_lane3``
east strip             x 438.9 to 451.3  output register slice, ``tile_`` pins
=====================  ================  =========================================================

Only M7 runs over the partitions at the top level, and it is vertical, so every horizontal top-level route
uses a channel. The top's logic therefore sits where all four lanes meet. The east junction, where lane 1's buses,
the kernel's east broadcast and the centre channel cross (x 250 to 278 um, y 124 to 164 um), is kept clear of
the global placer, so that its tracks serve those buses, and so are the east vertical channel and the centre
channel east of it, which carry lane 1's drain and the 256-bit tile stream: the drain FIFO's entries stand in
the top region. Left to the placer, 715 um2 of cells stood there (28 to 30% of their area), and global route
overflowed on 223 gcell edges at the east junction; kept clear, 10 (run 14). The west channel beside the kernel
is kept clear the same way; with it and the pins off the straps' tracks (section 6.5), 2. Repair and
legalisation may still place cells in these soft blockages. Lanes 0 and 1 take the broadcast
straight from the kernel's side edges, across the vertical channels, so the broadcast adds no vertical demand
there.

6.3 Lane and kernel arrangement
-------------------------------

Inside a lane the macros stand upright in facing pairs with their pins toward a shared logic column. The four
caches form two pairs and the eight banks four pairs below them, so the macro field is 84.0 + 33.6 = 117.6 um
high and fits both revisions. The arithmetic core lies between the macros and the pin edge, which is the east
edge of the R0 view. The lane's signal pins lie on M4 in the southern part of that edge, toward the block's
centre line. Inside the kernel the corner-turn buffers stand as a facing pair at the north, and the FFT lies
between them and the south pin edge. The ``kbc_west_*`` and ``kbc_east_*`` pins lie on the kernel's side edges
at the height of the lanes' broadcast pins, so the wires run straight.

6.4 Narrowed revision
---------------------

The narrowed revision gives the north 4% of the height to a neighbouring block. The die becomes 451.3 x 269.6
um (0.96 x 280.8), which is 269.46 um on the row grid. With the same edge rows, centre channel and track
allowance, each row and each partition is at most (269.46 - 11.88 - 0.54 - 0.1) / 2 = 128.47 um high, which is
128.25 um on the row grid. Utilization at the start (the stitched scan netlist, placed, before the clock tree)
must stay at or below 56%. The table gives it as measured on the narrowed placements, standard cells and macros
over the core. The kernel keeps its width.

==========  ==============  ===========
Region      Shape (um)      Utilization
==========  ==============  ===========
lane        163.1 x 128.25  52.1%
kernel      89.0 x 128.25   52.3%
==========  ==============  ===========

The lane's macros are arranged differently in this revision (run 15). Under the caches, as in the base, the
strip of rows under the banks is 8.1 um, the last bank column lies wholly under cache 3 and the cache column
between caches 2 and 3 is closed below by banks 5 and 6, and detailed routing stopped at 14 violations at their
corner. The banks stand on the south edge instead, with the strip between banks and caches, so that every
column opens into it. The lane's utilization above was measured on the earlier arrangement; the new one has
the same rows less the halo of the banks' upper edge, and was not measured again.

The west, east and south pins keep their coordinates, so the base revision already keeps them out of the
north strip. The ``vis_`` pins lie in y 134.7 to 139.9, within the part of the centre channel common to both
revisions (y 134.2 to 140.4), and the ``tile_`` pins lie below y 269.1. North pins keep their order and move
with the edge. The narrowed netlist is the frozen scan-inserted base netlist, proved equivalent, and only the
partition shapes, placement, clock tree and routing are redone.

6.5 Pins
--------

The table gives the pin edges. Pins on the west and east edges use the horizontal layers M4 (48 nm pitch)
and M6 (64 nm pitch).

==============================  =================  ============================================================
Pins                            Edge               Placement
==============================  =================  ============================================================
``vis_*`` (66 pins)             die west           y 134.7 to 139.9, on M4 and M6
``tile_*`` (268 pins)           die east           on the east strip, below y 269.1
``clk``, ``rst_n``, ``scan_*``  die south          below the top region, on M5
``pclk``, ``presetn``, APB      die north          mouth of the channel west of the kernel, on M5 and M7
lane signals (495 pins)         lane inner edge    east edge of the R0 view, southern part, on M4
``kbc_west_*``, ``kbc_east_*``  kernel west, east  toward ``u_lane0`` and ``u_lane1``
other kernel signals            kernel south       toward the top region, on M5
==============================  =================  ============================================================

A top pin's route leaves it along its layer's direction, so no top pin stands on a track within clearance of a
strap of its own layer (M5 and M7 on the north and south edges, M6 on the west and east edges). The pin
placement reads the strap plan that the grid uses (``flow/gyantse_grd/straps.tcl``); the same plan gives both
revisions the same west, east and south pins.

6.6 Layers and power grid
-------------------------

Partitions route on M1 to M6 and publish their M6 supply straps as pins. The top routes up to M7. Its M7
straps run vertically over the whole die, join the partitions' M6 pins and the top's own grid, and take the
supply from the chip. The static IR-drop limit of 3% per rail is shared because drops at the two levels add.
The top's grid may drop 1.0% and each partition 2.0%. The analysis adds the macro powers listed in the table.
Over the FIFO macro the top's grid has M5 pairs every 1.62 um, clear of the macro's pin edge, which take its M4
supply stripes to the M6 straps: the top's 5.4 um pitch left one pair across its 8.4 um width.

======================  ===============  ============  ================
Macro                   Power each (mW)  Per level     Block total (mW)
======================  ===============  ============  ================
``fakeram_256x128``     2.5              10.0 a lane   40.0
``fakeregfile_128x64``  1.5              12.0 a lane   48.0
``fakeram7_256x32``     1.0              2.0 kernel    2.0
``fakeregfile_64x64``   0.8              0.8 top       0.8
======================  ===============  ============  ================

7 Timing plan
=============

7.1 Corners and margins
-----------------------

Setup is timed at SS, 0.63 V, 100 C, and hold at both the slow and the fast corner, with extracted parasitics
and 5% on-chip variation. Paths through the typical-only macros carry a derate of 10%. SLVT cells are kept to
at most 28% of all cells.

7.2 Top port budgets
--------------------

Budgets in ``func`` are counted from the mean clock arrival at the port registers. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. The table gives the part of the period left inside the
block, before and after the 28 ps setup uncertainty.

=======================  ======  ============  ======  ========================
Ports                    Period  Outside       Inside  Inside after uncertainty
=======================  ======  ============  ======  ========================
``vis_*``                943 ps  613 ps (65%)  330 ps  302 ps
``tile_*``               943 ps  425 ps        518 ps  490 ps
APB                      10 ns   5 ns          5 ns    4.972 ns
every port in ``shift``  10 ns   5 ns          5 ns    4.972 ns
=======================  ======  ============  ======  ========================

The scan ports have no budget in ``func``, because they carry no data there.

7.3 Partition port budgets
--------------------------

Every partition port is registered on both sides except ``iss_hold``, and every path between partitions lies
within one cycle. Each partition input and output has 424 ps outside the partition (45% of 943 ps), so the
partition's own part of the path has 519 ps. ``iss_hold`` has the same budget. It leaves one top register and
reaches the gated enables of the lane's issue stage, and the lane pins lie near the top region to keep its
route short.

7.4 Binding paths
-----------------

The table lists the paths expected to bind at the slow corner and the plan for each.

========================================  =============================================================================
Path                                      Plan
========================================  =============================================================================
accumulator read, add, forward, write     bank read data registered before the adder, forwarding covers the extra stage
cache read and way select (4 x 128 bits)  registered at the cache outputs, selected in the next stage
16 x 16 complex multiply                  two stages
FFT butterfly and twiddle multiply        a register after every butterfly and every multiplier
chirp phase multiply and sine table       two stages
``vis_`` input (330 ps inside)            registers at the pins
``tile_tready`` (518 ps inside)           only the enables of the output slice's clock gates, one per 6 um stretch
``iss_hold``                              one top register to the gated enables, lane pins near the top region
SRAM input hold (50 ps)                   macro clocks on the register tree, hold buffers at the macro pins
========================================  =============================================================================

7.5 SRAM hold
-------------

About 4,900 macro inputs need 50 ps of hold at every corner: 4 x 1,192 in the lanes, 84 in the kernel and 78
at the FIFO. The macro clock pins hang on the register tree and the write masks are tied high to keep the hold
buffers few. The cell count of the first synthesis allows for the buffers that placement, the clock tree and
hold repair add, and ``POINTS`` is checked again against the count after the first clock tree.

7.6 Clock latency plan
----------------------

``clk`` enters at the south pin below the top region and reaches every level through one tree. The registers
of the top set the reference: the port budgets of section 7.2 count from their mean arrival, T. Every other
class of sink is planned against T, as the table gives. A partition's pin is reached at T less the partition's
own insertion, which its timing view states (``min_clock_tree_path`` and ``max_clock_tree_path``), and the
flow's tree builder takes that insertion from the view.

==============================  ===================================  =========================================
Sinks                           Planned arrival                      Bound
==============================  ===================================  =========================================
top registers                   T                                    clock skew inside the top
port registers                  T to T + 15 ps                       within 47.2 ps of T (5% of the period)
FIFO entries (gated)            T, gate clock pin earlier by its     planned skew from their slacks
                                gate and subtree
output slice (gated)            T to T + 15 ps, gate clock pin       port registers; no tree below the gates
                                one gate delay earlier
FIFO macro clocks               T plus planned skew                  its setup and hold slacks
``u_lane0`` to ``u_lane3`` pin  T less the lane's insertion          paths between levels (section 7.3)
``u_kernel`` pin                T less the kernel's insertion        paths between levels (section 7.3)
==============================  ===================================  =========================================

The skew allowed between levels comes from the budgets of section 7.3: each partition port keeps 424 ps outside
its partition for the top's wires, repeaters and any skew between the two registers. A planned delay at a
partition pin moves all of that partition's registers against the top's, and is chosen from the worst slacks
into and out of the partition.

The insertion of each level at SS, as run 14 built it, is given in the next table. The top figures are the
tree's estimate on the placement, read one corner at a time as sign-off reads them, and the partitions' come
from their final timing views.

==========  =========================  ===========================================================================
Level       Insertion at SS            Cause
==========  =========================  ===========================================================================
lane        264 to 277 ps              its own tree from the pin
kernel      414 to 436 ps              one ICGx1 gate ahead of the whole kernel (80 ps), a BUFx24 root behind
                                       the pin's BUFx4 driver (94 ps), two delay buffers and four levels
top         T = 655 ps (mean)          the kernel's pin at 292 ps plus its insertion, less the planned skew;
                                       573 ps on the routed top, extracted, without derate
==========  =========================  ===========================================================================

T is set by the kernel: about 290 ps to its pin and about 430 ps inside it. Run 13's tree put a separate chain of
20 to 25 delay buffers ahead of each kind of top sink (the register tree, the output slice's gates, the FIFO
entries' gates), so that paths between top registers, and every port path counted from a register near T,
shared only the ``clk`` pin, with 5% derate on both sides of about 830 ps. One buffer now stands ahead of
every top sink (``grd_top_trunk`` at the centre of the top region, ``flow/gyantse_grd/gate_clones.tcl``), so the
delay that balances the top against the partitions is one chain that all top sinks share; T fell from 827 to
640 to 655 ps at the tree in the runs that followed. Port budgets still carry the derate of the whole tree: the reference register's arrival and
the port register's arrival are two paths to OpenSTA, with no pessimism removed between them. The next steps
remain the kernel's own gate and tree buffers. Run 21 measured them at the kernel's tree, outside the flow: its
whole-block gate at ICGx4 in place of ICGx1 and a tree of BUFx12f and BUFx8 in place of BUFx24 took the mean
insertion from 470 to 362 ps at the tree's estimate (SS, no derate), and the hold buffers of the repair after
the tree from 3,723 to 3,441. Run 22 built them into the flow: the kernel's final views read 301.6 to 314.8 ps
of insertion at SS in place of 380.0 to 432.7 ps, and the kernel alone passed every sign-off item but the
comparison with its recorded figures (cell area 5,697.4 to 5,541.3 um2, power 7.85 to 7.42 mW). The tops built
on those views did not close in run 22: the base top's routed ECO stopped on a pin without an access point, and
the narrowed top's detailed route held 3 violations, where a branch of pclk's tree crossed the kernel. Run 23
fixed both causes and kept the change in the flow: both tops then met timing (setup +5.9 and +5.1 ps, hold +0.7
and +1.3 ps, the ``vis_`` window closed by the routed ECO's swaps and delay cells) and routed clean, and failed
the sign-off command on three slew pins of long wires and, in the narrowed revision, on the clock slew of the
two APB clock leaves that the new detour step moved round the kernel. Run 24 fixed those causes in the top's
flow: a clock load across a partition is led round its corner by a chain of buffers and stays beside its
registers; a partition's clock pin that the tree drives from afar (over 40 ps of slew at SS) gets a buffer beside
it, since the partitions' views, written with a sharp clock edge, read their outputs 24.5 ps early where the
pin's edge was slow; and the global route's slew rounds run until none changes anything. The base top then
stood at ``SIGNOFF OPEN`` on the two ``tool:`` rows alone (setup +2.37 ps, hold +2.16 ps, clock slew 53.1 ps at
TT), with flat timing in agreement. Release 1.0 keeps the kernel's earlier tree.

The ``vis_`` pin registers are the tightest port class: 330 ps inside for setup at SS and no hold budget at FF,
with derate on both clock paths. They stand together 25 um west of the west channel with their pins' buffers at
the pins, so that every bit has the same 135 um of wire, whose delay changes little between corners, and their
leaf is brought to about 5 ps before T (``flow/gyantse_grd/slice.tcl``, ``vis_leaf.tcl``). The closing pass had
them beside the pins, 47 ps after T, and spread over 160 um before that; the routed ECO stage then sets their
hold and setup one corner at a time.

Each bit has one path: the BUFx6f at its pin, one wire of about 130 um, a delay cell beside the register. The
global router laid some of these wires on M2 and M3 and others on M4 to M6, which spread the bits' slow-corner
setup by about 80 ps at the same delay cell (run 16); the window of 42 to 59 ps then could not be centred for
every bit. The 67 long wires (65 inputs, two on ``vis_credit``) therefore take the clock's layer range, M4 and
up, during the global route and its incremental routes, and are signal nets again before the database is
written (``flow/gyantse_grd/global_route.tcl``, ``grt_hold.tcl``). Each bit's delay cells are then sized on
the global route's parasitics as sign-off times them, one corner at a time against sign-off's reference: every
master of every cell in front of the register is tried, a second cell comes in where the slowest single one
leaves hold short, the cell nearest the register comes out where the fastest leaves setup short, and a chain
of another length that timed better in an earlier round comes back (``port_hold.tcl``).

Each level's tree is built by the flow's tree builder, which takes a partition's clock pin, a macro's clock pin
and a clock gate's clock pin as leaves at the arrival of the registers beside them. What lies below them comes
on top. The steps after the tree are these:

* Kernel: two delay buffers come out of the chain that feeds its ungated registers (its ``bld_`` and ``tbl_``
  capture registers), which the builder had put 56 ps after the mean arrival (``flow/grd_kernel/clock.tcl``).
* Top, output slice placement: after global placement its 266 gated registers, each with the buffers and the
  inverter to its pin, move into the east strip beside their pins, and the gates' enable logic goes beside
  ``tile_tready`` (``flow/gyantse_grd/slice.tcl``). ``tile_tvalid`` stays with the FIFO logic that it feeds.
* Top, ``tile_tready``: loads within 30 um of its pin (the gates' enable logic) are driven by the buffer at the
  pin; the repair had buffered the net at its loads' centre, 150 um west, and back (``flow/gyantse_grd/clock.tcl``).
* Top, output slice: each of its clock gates drives its 6 um stretch of registers (about 24) directly, and the
  tree builder's buffers below the gates are taken out, so the enable from ``tile_tready`` is captured one gate
  delay ahead of its registers rather than about 130 ps (``flow/gyantse_grd/clock.tcl``).
* Top: every partition clock pin, the FIFO macro's clock pins and every clock gate may be given a planned delay,
  built from buffers beside the pin, that evens out the worst slacks into and out of what it clocks, hold
  counted with 30 ps of credit, at most 360 ps. A gate whose registers take or drive the top's data ports is held
  to what keeps them within 15 ps after T (``flow/gyantse_grd/skew.tcl``). The delays are chosen anew in every
  run from that run's timing.

Hold misses launched by a partition output get a delay cell right after the output pin, which delays only what
that pin launches, while the pin keeps 60 ps of setup; after global routing with 40 ps of margin. Where the pin's
loads lie more than 15 um apart, or number more than two, a BUFx4 beside the delay cell drives them. The
``vis_`` pin registers take delay cells until they hold 20 ps of hold margin or reach 30 ps of setup
(``flow/gyantse_grd/port_hold.tcl``, ``grt_hold.tcl``). The electrical repair runs after these steps at the tree.
At global route it stopped on the parasitics after the incremental route (EST-0104), so there the driving
buffers alone serve. The flow times both corners in one session, which picks one reference register for both,
while sign-off picks one a corner; on the ``vis_`` paths the two readings differed by up to 40 ps. The routed
top's ECO stage (``flow/lib/hold_eco.py``, as for the partitions) therefore times each mode and corner alone,
as sign-off does, and sets the last hold delay cells and threshold swaps on the routed database.

Four steps answer the misses that run 16's routed tops left:

* ``vis_`` windows. Each bit's delay cells are scored at global route as the smaller of its setup plus 12 ps
  and its hold, and every bit under 35 ps is sized again. Run 16 compared the 65 register inputs' global-route
  figures with their routed sign-off figures: routed setup at SS came out 15.2 ps better on average (standard
  deviation 14.3 ps) and hold at FF 3.1 ps better (11.4 ps), and the three bits that missed hold by up to 2.7 ps
  kept 65 to 78 ps of setup. The 12 ps credit centres each window on what routing gives back
  (``flow/gyantse_grd/port_hold.tcl``, ``grt_hold.tcl``).
* Slew after global route. A net with a pin over 250 ps on the global route's parasitics whose farthest load
  lies more than 60 um from its driver gets a BUFx6f half way to its far loads' centre, outside the partitions
  and the macro, which drives those loads; where the whole straight line lies in a block, the buffer goes to
  the free point of a 2 um grid nearest to equal Manhattan distances from the driver and the loads' centre,
  which lies in the channel that the route takes round the block. A weaker buffer or delay cell elsewhere
  becomes a BUFx6f of its own threshold, and a strong buffer weaker than BUFx12f that drives its loads from
  near becomes a BUFx12f. Two rounds run, each routed. Run 16's narrowed top had left 462 ps at
  ``u_drain.tile_tdata[243]/D`` on a 220 um wire from a BUFx6f; run 17's narrowed top 470 ps on wires whose line
  crosses ``u_lane3``, and its base 326 ps on a BUFx6f's 60 loads (``port_hold.tcl``; all met in run 18).
* FIFO macro inputs. Each input under 20 ps of hold slack at global route gets a delay cell beside its pin
  while it keeps 40 ps of setup: in run 16's narrowed top routing took 12 ps of the stock repair's 10 ps margin
  at ``wdata_in[34]``, and the routed ECO only swaps thresholds (``port_hold.tcl``, ``grt_hold.tcl``).
* ``pclk`` leaves. A leaf of the APB clock whose sinks span more than 60 um (half perimeter) is split in two
  along its longer side after the tree, each half driven by a copy of the leaf buffer at its centre: one leaf of
  run 16's narrowed top drove 9 clock pins over about 130 um of wire, with 113 ps of slew at TT against 60 ps
  (``flow/gyantse_grd/clock.tcl``). The tree builder's dummy loads are passed over, and a leaf made of two
  groups parts at its widest gap where that gap is a quarter of its extent or more.
* Strong leaves. After the tree every leaf buffer of 25 register sinks or more that is weaker than BUFx12f
  becomes a BUFx12f of its own threshold, before the planned skew is set: the FIFO entry groups' leaves of 30
  registers on a BUFx8 read 48 to 61 ps of clock slew at TT after routing in run 17, against 60 ps
  (``clock.tcl``; met in run 18). The change also moved the entry groups' arrivals against each other, and
  run 18's base top missed hold on three scan hops between them, which the routed ECO's delay cells met in
  run 19.
* Kept nets at global route. A net whose loads are all kept cells, or that a kept cell drives, is kept for
  the stock repairs after the global route and released before the project's own steps: the stock hold repair
  stopped on one (RSZ-3009) and put a buffer behind a ``vis_`` window cell on others (run 18,
  ``global_route.tcl``). A ``vis_`` pin whose buffer stands more than 20 um from it has its own net among the
  long wires kept on M4 and up.

The routed top's ECO stage (``flow/gyantse_grd/eco.mk``, ``flow/lib/hold_eco.py``) works on the routed and
filled database in this order, each step timed one mode and corner at a time against sign-off's reference:

* Setup swaps: a cell on a path under 5 ps of setup at SS takes the next faster threshold (RVT to LVT; the top
  has no SLVT libraries, so only masters that every library set holds are proposed), the path's launch register
  too. A trial keeps a swap while no endpoint beside the cell falls below the hold margin, and none below 5 ps
  of setup that is also below both zero and the worst slack beside the cell before the swap: a swap that speeds
  the worst path never deepens a miss nor makes a new one. A refused swap comes up again in the next round. A
  ``vis_`` window's delay cell, which has no faster threshold, may take the next smaller delay cell (HB3xp67 to
  HB2xp67) where hold keeps its margin at every corner.
* Hold swaps to slower thresholds, then delay cells (BUFx2 RVT) before the load pins that stay under the 2 ps
  hold margin, placed beside them with every other cell locked; the smaller window cells are legalised with
  them. The touched nets lose their wires, and the detailed router routes them again with the clock tree's
  non-default rules taken off: kept on, the router's re-entry on the routed top read some 740 M1 and M2 spacing
  violations on the tree's nets (run 18), while sign-off's deck holds every net to the technology's spacing.
* Setup and hold swaps once more on the new extraction, then the clock ECO on a gate's own clock buffers.

The partitions' ECO (``Makefile``) takes the swap steps with their earlier rules and no delay cells; their
results stand from run 17.

Routing at the partitions' edges: the partitions' abstracts obstruct M1 to M6 inside their outlines and no cut
layer, and in run 16 the router brought ``drn_data[88]`` down from M7 by a V6 via 0.12 um inside ``u_lane0``'s
east edge, whose M6 pad lay in the lane's M6 obstruction (one short after 64 passes). The top's own obstructions
over the partitions leave a rim of 0.6 um inside each outline open on every layer, so that edge pins stay
reachable. Before the global route a V6 obstruction over that rim lines every partition's east and west edges
over its full height, cut back 0.1 um around the grid's own V6 arrays, and an M7 obstruction over the same rim,
cut back 0.1 um beside the grid's M7 straps (``flow/gyantse_grd/global_route.tcl``). The V6 band alone was not
enough in run 17: the router still ran the net down an M7 track 0.12 um inside the lane's edge and jogged to it
on M6 through the obstruction, which it takes where its guide leaves no other way; with the M7 band the base
top routed with no violation. At the kernel's south-west corner of the narrowed top two nets still dropped from
M7 1.4 um inside the kernel in run 17: its global route had overflowed there on M6 inside the kernel, since the
west channel's vertical capacity was used up at its mouth. M5 and M7, which carry 9% and 1.3% of their capacity
over the whole top, have a global-route adjustment of 0.10 in place of 0.25 (M2 and M3 keep 0.25), and both tops
routed with no overflow and no violation in run 18 (``global_route.tcl``).

8 Cell count
============

The plan's 114,000 cells rested on the first synthesis with an allowance for buffers. The table gives the
counts at each stage, standard cells without fill and taps, for ``POINTS`` = 2: the partitions from run 13 and
the top from run 14.

===============  =========  =============  ===============  ============  ================================
Level            Instances  Planned cells  First synthesis  Placed        Final
===============  =========  =============  ===============  ============  ================================
lane             4          20,000 each    18,592 each      19,075 each   21,316 each
kernel           1          26,000         34,923           34,119        39,052
top (own logic)  1          8,000          15,279           16,991        20,426
block                       114,000        124,570          127,410       144,742
===============  =========  =============  ===============  ============  ================================

The table gives where the cells beyond the first synthesis go at each level.

===============  ====================================================================================
Level            Cells added after synthesis
===============  ====================================================================================
lane             scan stitching and placement repair 483, tree and hold repair after it 2,241, of
                 which 1,854 hold cells (the SRAM inputs' 50 ps of hold, section 7.5)
kernel           hold cells 4,006, clock tree and repair; placement removed 804 cells of synthesis
top              scan ties and placement repair 1,725; tree 308 buffers with the trunk, planned skew 60, hold cells
                 2,165 after the tree, 7 at the ``vis_`` pin registers and 867 at partition outputs (with their
                 drivers), final database of run 14
===============  ====================================================================================

The kernel's size comes from its datapath: a 32-point FFT of 24-bit complex words with a multiplier after every
stage, the chirp and sine tables and the packer, 5,578 registers in all, where the plan had counted 26,000
cells. The lanes' and the top's counts are near their synthesis, and what they add is hold repair, most of it
for the SRAM inputs and for the top's paths between levels. Nothing is padded and no function is cut, and the
planned size of the block is corrected to about 145,000 cells. ``POINTS`` stays at 2: synthesis of the lane
alone gave 10,600 cells at 1, 15,700 at 2 and 21,500 at 3 (before scan and the flow's mapping), and 1 misses the
throughput goal (64 cycles a visibility in a lane).

9 Verification plan
===================

9.1 Reference model
-------------------

A bit-exact Python reference model implements section 3 and the tile behaviour of section 2. It asserts the
24-bit bounds of the FFT and reproduces the check case of section 3.9. Its generator writes the stimulus and
the expected tiles of every testbench run to ``tests/cases/NAME/``, as ``program.hex`` and ``tiles.hex``.

9.2 Testbench runs
------------------

The self-checking testbench ``tb/gyantse_grd_tb.sv`` (top module ``gyantse_grd_tb``) runs in Verilator and is
written from this specification and Gyantse-GRD interface, apart from the RTL. A run is
selected by ``+test=NAME`` and ``+seed=N``. It compares every tile beat with the model's output. Tiles of one
lane are expected in file order, and the order across lanes is free. The last line of a passing run is
``BENCH PASS``, and any mismatch prints ``BENCH FAIL`` and ends the run. Every run has a watchdog, and all runs
together take less than 40 s. The partitions are tested where they stand, in the top's testbench. The table
lists the runs.

================  ======================================================================================================
Run               Covers
================  ======================================================================================================
``workload``      Sustained stream with all four lanes busy on cache hits. Prints ``FIGURE cycles_per_vis`` (cycles per
                  accepted visibility in steady state, at most 8.0) and gives the activity for power. The window opens
                  192 words after the last tile change, once the drain-first drains of the first tiles are over.
``random_order``  Interleaved stream with tile changes in random lane order, several lanes draining together. Prints
                  ``FIGURE cycles_per_vis_random_order``.
``tile_sorted``   Stream sorted by tile alone. Prints ``FIGURE cycles_per_vis_tile_sorted``.
``misses``        Bin misses with every way still referenced, victim choice, builds back to back, and a least recently
                  used way passed over while a word waiting behind a stalled drain still refers to it.
``backpressure``  Drains under random ``tile_tready``, drain credits as the grant moves between lanes.
``footprints``    Overlapping consecutive footprints, footprints at the tile edge (``u0``, ``v0`` = 24) and beyond it
                  (25 to 31, dropped and counted).
``drain_cmd``     The drain command in mid-stream, ``last``, drain-first, tiles reopened with the same index.
``tables``        The check case, table reload between streams, table writes while enabled or during a build (PSLVERR),
                  dispatch held until ``ENABLE``.
``credits``       Credit count against FIFO occupancy, ``ENABLE`` cleared and set again without extra credits.
``reset_core``    ``rst_n`` alone at minimum length, in mid-traffic, in mid-build and in each cycle of an APB transfer,
                  from a random start state, and an access in the first cycle after it.
``reset_apb``     ``presetn`` alone, in the same cases.
``reset_both``    Both resets together, in the same cases.
================  ======================================================================================================

Each line of ``program.hex`` is one 80-bit record: opcode [79:72], argument [71:64] and payload [63:0]. The
table lists the opcodes.

==  =========  =========================================================================================================
Op  Name       Action
==  =========  =========================================================================================================
00  END        Wait for every expected tile, check ``STATUS`` and finish.
01  VIS        Send the payload as one visibility once a credit is held.
02  WRITE      APB write of payload[31:0] to payload[47:32], expecting PSLVERR = 0.
03  WRITE_ERR  The same, expecting PSLVERR = 1.
04  READ       APB read of payload[47:32], expecting payload[31:0] and PSLVERR = 0.
05  WAIT_IDLE  Wait for every tile expected so far and poll until ``STATUS.IDLE`` = 1.
06  DRAIN      Write ``CTRL`` with ``DRAIN`` and the current ``ENABLE``, then poll until ``CTRL.DRAIN`` reads 0.
07  GAP        Send no visibility for payload cycles.
08  RESET      Pulse ``rst_n`` (1), ``presetn`` (2) or both (3) at minimum length. Tiles expected before it are dropped
               from the expectations, and beats arriving before it are not checked.
09  MARK       Start (0) or end (1) the throughput window.
0A  STALL      Hold ``tile_tready`` low (1) until a STALL record that releases it (0). No WAIT_IDLE, DRAIN or END
               may come between them.
==  =========  =========================================================================================================

``tiles.hex`` holds 256-bit lines. Line 0 holds the number of tiles. Each tile then takes 257 lines: a header
of lane x 512 + tile + segment x 2^16, where the segment counts the RESET records before it, followed by beats
0 to 255 exactly as on ``tile_tdata``.

9.3 The project's own checks
----------------------------

The sign-off command checks the testbench on the RTL and the netlists, coverage, mutants, equivalence,
clock-domain crossings, timing in every mode and corner, electrical rules, the layout, the power grid, IR drop,
DRC and LVS. The project's own scripts cover the rest, as listed below.

=====================  =================================================================================================
Check                  Pass condition
=====================  =================================================================================================
scan shift simulation  A pattern shifted through each of the 24 chains of the netlist at the ``shift`` period arrives
                       intact.
four-state simulation  In a short Icarus run from an all-X state, no control output is unknown once the resets have
                       ended.
flat timing            The assembled design meets setup and hold across the partition boundaries.
outline and floorplan  Aspect about 1.6 : 1, channels at most 12 um, start utilization 50% (at most 56% in the narrowed
                       revision), pin edges, macro orientations, routing layers.
SLVT share             At most 28% of cells.
pin comparison         The west, east and south pins of the narrowed revision have the base coordinates.
listed faults          Each one-line RTL fault in ``tests/faults.txt``, applied to a copy of the RTL, ends its named
                       testbench run in ``BENCH FAIL``.
=====================  =================================================================================================

The floorplan target check (``scripts/check_floorplan.tcl``), the four-state simulation
(``scripts/check_four_state.sh``) and the listed faults (``scripts/check_faults.sh``) run in continuous
integration, each also on a bad input that must fail it (for the faults, a change of one space that no run can
see). The
scan shift simulation (``scripts/check_scan_shift.py``), flat timing (``scripts/flat_timing.sh``) and the figures
the sign-off command does not measure (``scripts/figures.sh``: utilization, channels, clock latency and skew,
SLVT share, cell counts) read the final netlists, parasitics and databases; ``make signoff`` runs them after the
sign-off command.

10 RTL freeze
=============

The RTL is frozen at commit c3a3a5d, after the first full pass of every level to GDS. The last change before
the freeze replaced two two-dimensional packed arrays in the lane by flat vectors, which Icarus needs for the
four-state simulation; the function is unchanged. From here on an RTL change needs a reason from a report, a
review finding or a failing test, written in its commit and in the review table.
