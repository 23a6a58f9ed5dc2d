=====================
Gyantse-GRD interface
=====================

Gyantse-GRD takes visibilities on a 64-bit valid and credit stream on the west edge and sends finished tiles
as a 256-bit AXI4-Stream on the east edge, both on ``clk``. It is controlled through a 32-bit APB3 slave on
its own clock ``pclk`` on the north edge. Clock, resets and scan enter on the south edge. The arithmetic behind
the ports is given in Gyantse-GRD specification, section 3.

1 Top ports
===========

The table lists every port of ``gyantse_grd``. Every output comes from a register, and ``vis_valid`` and
``vis_data`` are registered at the pins. ``tile_tready`` drives only the enables of the tile stream's output
and skid registers at the pins.

=================================  ===  ======  =====  ======================  =================================
Name                               Dir  Width   Edge   Clock                   Meaning
=================================  ===  ======  =====  ======================  =================================
``clk``                            in   1       south                          Core clock.
``rst_n``                          in   1       south  async                   Core reset, active low.
``scan_en``                        in   1       south  static                  Scan shift enable, 0 in ``func``.
``scan_in``                        in   24      south  ``clk``, [23] ``pclk``  Scan chain inputs.
``scan_out``                       out  24      south  ``clk``, [23] ``pclk``  Scan chain outputs.
``pclk``                           in   1       north                          APB clock.
``presetn``                        in   1       north  async                   APB reset, active low.
``paddr``                          in   12      north  ``pclk``                Byte address.
``psel``, ``penable``, ``pwrite``  in   1 each  north  ``pclk``                APB3 control.
``pwdata``                         in   32      north  ``pclk``                Write data.
``prdata``                         out  32      north  ``pclk``                Read data.
``pready``                         out  1       north  ``pclk``                Transfer complete.
``pslverr``                        out  1       north  ``pclk``                Transfer error.
``vis_valid``                      in   1       west   ``clk``                 A visibility word is on
                                                                               ``vis_data``.
``vis_data``                       in   64      west   ``clk``                 Visibility word.
``vis_credit``                     out  1       west   ``clk``                 One cycle high is one credit to
                                                                               the sender.
``tile_tvalid``                    out  1       east   ``clk``                 A beat is on the stream.
``tile_tready``                    in   1       east   ``clk``                 The receiver takes the beat.
``tile_tdata``                     out  256     east   ``clk``                 Beat of four cells.
``tile_tlast``                     out  1       east   ``clk``                 Last beat of a tile (beat 255).
``tile_tuser``                     out  9       east   ``clk``                 Tile index of the beat.
=================================  ===  ======  =====  ======================  =================================

2 Visibility input
==================

2.1 Visibility word
-------------------

Each cycle with ``vis_valid`` = 1 carries one word. The table gives its fields.

=====  ========  ===============================================
Bits   Field     Meaning
=====  ========  ===============================================
15:0   ``re``    Real part, signed Q1.15.
31:16  ``im``    Imaginary part, signed Q1.15.
36:32  ``u0``    First footprint column in the tile, 0 to 24.
38:37  ``pu``    Sub-cell phase in u.
43:39  ``v0``    First footprint row in the tile, 0 to 24.
45:44  ``pv``    Sub-cell phase in v.
53:46  ``bin``   w bin, 0 to 255.
62:54  ``tile``  Tile index. ``tile[1:0]`` is the lane.
63     ``last``  The lane drains the tile after this visibility.
=====  ========  ===============================================

The visibilities of one lane are added into one open tile. The tile is drained, and appears on the output,
when a visibility of another tile reaches that lane, after a visibility with ``last`` has been added, or on
the drain command. A visibility that reaches a lane with no open tile opens a fresh tile with its index.

2.2 Credit protocol
-------------------

The sender may send one word for each credit it holds and starts every core reset with none. The block keeps
two counters in the core domain, ``owed`` (credits still to be returned) and ``held`` (credits that the sender
holds). They follow these rules.

#. A core reset sets ``owed`` to 64 and ``held`` to 0.
#. ``vis_credit`` pulses in every cycle while ``owed`` > 0, ``CTRL.ENABLE`` = 1 and
   ``STATUS.CLEARED`` = 1. Each pulse decrements ``owed`` and increments ``held``.
#. A word that arrives while ``held`` = 0 is dropped and counts in ``OVERRUN``. It changes neither counter
   and is not checked further.
#. Any other word decrements ``held``. If ``u0`` > 24 or ``v0`` > 24, the word is dropped, counts in
   ``DROPPED`` and increments ``owed``, so its credit is returned. Otherwise it enters the FIFO.
#. Each FIFO entry freed by a dispatch increments ``owed``.

``owed`` + ``held`` + the number of FIFO entries therefore stays 64. ``ENABLE`` gates only the pulses, so
clearing and setting it again returns exactly the credits that are owed. While ``ENABLE`` = 0 the sender may
still spend the credits it holds.

2.3 Input order and rate
------------------------

A lane takes 32 cycles per visibility at ``POINTS`` = 2, so the block reaches one visibility every 8.0 cycles
only while all four lanes have work. Within a bin the sender must therefore interleave visibilities of tiles
of different lanes. The order of lanes within the interleave is free, because each lane has its own list in
the FIFO. A stream sorted by tile alone keeps one lane busy at a time and runs at about 32 cycles per
visibility. A tile change stalls its lane for the 256-beat drain, and a bin change stops all issue for a
build of about 1,450 cycles.

3 Tile output
=============

3.1 Stream
----------

A beat is transferred at a rising edge of ``clk`` with ``tile_tvalid`` = 1 and ``tile_tready`` = 1. Once
``tile_tvalid`` is 1 it stays 1, and ``tile_tdata``, ``tile_tlast`` and ``tile_tuser`` stay stable, until the
beat is transferred. ``tile_tready`` may be low for any number of cycles, and no beat is lost.

A tile is 256 beats, n = 0 to 255, in order. ``tile_tuser`` holds the tile index on every beat, and
``tile_tlast`` is 1 on beat 255 only. Beats of different tiles never interleave, although ``tile_tvalid`` may
be low between beats of one tile. With ``tile_tready`` held at 1, the 256 beats of a tile leave on 256
consecutive cycles. Tiles of one lane leave in the order they were drained, and the order
across lanes is free. A tile index appears again whenever a lane reopens it, and the memory fabric adds the
copies.

3.2 Beat format
---------------

Beat n carries four cells of column u = n >> 3, rows 4m to 4m + 3, where m = n & 7. The table gives the fields
of ``tile_tdata``.

=======  ======================================
Bits     Content
=======  ======================================
63:0     Cell (u, 4m), {im[31:0], re[31:0]}
127:64   Cell (u, 4m + 1), {im[31:0], re[31:0]}
191:128  Cell (u, 4m + 2), {im[31:0], re[31:0]}
255:192  Cell (u, 4m + 3), {im[31:0], re[31:0]}
=======  ======================================

4 APB registers
===============

4.1 Register map
----------------

The registers are 32 bits wide at byte addresses on ``paddr``, little endian. An address with ``paddr[1:0]``
other than 0 is unmapped. Bits not listed read 0 and ignore writes. The table gives the map.

==========  ============  =========  ===========  ==============================================================
Offset      Name          Access     Reset value  Fields
==========  ============  =========  ===========  ==============================================================
0x000       ``CTRL``      rw         0x0000_0000  [0] ``ENABLE``. [1] ``DRAIN``, a write of 1 requests the drain
                                                  command and a write of 0 has no effect. It reads 1 while the
                                                  command is pending.
0x004       ``STATUS``    ro         0x0000_0000  [0] ``IDLE``, the FIFO is empty, no dispatch is in flight, no
                                                  build is pending or running and every lane is idle. ``IDLE``
                                                  does not cover tile beats that wait in the output FIFO and
                                                  slice. [1] ``CLEARED``, every lane has cleared its banks. [2]
                                                  ``BUILD``, a build is pending or running. [3]
                                                  ``TABLES_HELD``, a table write was accepted since ``ENABLE``
                                                  was last set. It reads 0x0000_0000 until the lanes have
                                                  cleared, about 130 cycles after the reset, and then
                                                  0x0000_0003.
0x008       ``DROPPED``   ro         0x0000_0000  Words dropped for ``u0`` or ``v0`` > 24, wrapping at 2^32.
0x00C       ``OVERRUN``   ro         0x0000_0000  Words received without a credit, wrapping at 2^32.
0x010       ``BUILDS``    ro         0x0000_0000  Builds started, wrapping at 2^32.
0x014       ``ID``        ro         0x4752_4401  Constant, held in the APB domain.
0x020       ``W_ORIGIN``  wo, table  none         32-bit w origin.
0x024       ``W_STEP``    wo, table  none         32-bit w step per bin.
0x100 + 4p  ``PHASE[p]``  wo, table  none         [15:0] phase coefficient of pixel p = 0 to 63, signed.
0x200 + 4p  ``TAPER[p]``  wo, table  none         [15:0] taper of pixel p = 0 to 63, signed Q1.15.
==========  ============  =========  ===========  ==============================================================

Reads of a write-only register return 0. Every register but ``ID`` is core-side, and an access to it crosses
to ``clk`` through a request and acknowledge handshake and takes 6 ``pclk`` cycles, setup and completing cycles
included, with both clocks at their rated periods, and longer with a slower ``clk``. ``ID``, unmapped addresses
and accesses while the core is in reset take 3.

4.2 Table-class writes
----------------------

A write to ``W_ORIGIN``, ``W_STEP``, ``PHASE`` or ``TAPER`` is accepted while ``ENABLE`` = 0 and either
``IDLE`` = 1 or ``TABLES_HELD`` = 1. An accepted write reaches the kernel, invalidates all four cache tags and
sets ``TABLES_HELD``.
While ``TABLES_HELD`` is 1 no visibility is dispatched. A write of ``CTRL`` with ``ENABLE`` = 1 clears
``TABLES_HELD``, and the next visibility misses and builds its bin from the new tables. A table-class write at
any other time completes with PSLVERR and has no effect. The core takes a table write at one ``clk`` edge within
its transfer. A word that arrived before that edge counts towards ``IDLE``, and one that arrives at that edge or
later waits in the FIFO until ``ENABLE`` is written 1.

4.3 PSLVERR
-----------

The table lists every case that completes with PSLVERR = 1. None of them has any effect.

=============  ===========================================================
Access         Case
=============  ===========================================================
read or write  Unmapped address.
write          ``STATUS``, ``DROPPED``, ``OVERRUN``, ``BUILDS`` or ``ID``.
write          Table class while ``ENABLE`` = 1, or ``IDLE`` = 0 and ``TABLES_HELD`` = 0.
read or write  Any register but ``ID`` while the core is in reset.
=============  ===========================================================

5 Resets at the ports
=====================

5.1 Reset effects
-----------------

No port accepts a transfer while the logic behind it is in reset. The table gives what each reset alone does
at each interface. The minimum lengths are 8 ``pclk`` periods (80 ns) for ``rst_n`` and 4 ``pclk`` periods
(40 ns) for ``presetn``. Their derivation and the effect on each part of the block are given in Gyantse-GRD
specification, section 5.2.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Interface
     - ``rst_n`` alone
     - ``presetn`` alone
   * - ``vis_``
     - ``vis_credit`` can still be 1 at the first two ``clk`` edges after the assertion and is 0 from then
       on. The sender ignores ``vis_credit`` while ``rst_n`` is low. Words are ignored and not counted. The
       sender must drop its credits when ``rst_n`` is asserted. Credits flow again once ``ENABLE`` has been
       written 1 and the lanes have cleared.
     - Unaffected.
   * - ``tile_``
     - ``tile_tvalid`` can still be 1 at the first two ``clk`` edges after the assertion and is 0 from
       then on. A tile being sent is cut without ``tile_tlast``, and open tiles are lost.
     - Unaffected.
   * - APB
     - ``ID`` reads normally. Other accesses complete with PSLVERR. ``CTRL`` and the counters read 0
       afterwards, and the table registers keep their contents.
     - ``pready``, ``pslverr`` and ``prdata`` are 0. Core-side registers keep their values.

5.2 Resets during an APB transfer
---------------------------------

The APB side accepts an access at the first edge of its access phase (``psel`` = 1 and ``penable`` = 1)
at which it is out of reset and idle, and samples the core's reset state, as seen through its synchronizer,
at that edge. The table gives
the outcome of a reset asserted in each cycle of a transfer to a core-side register. A write that is cut by a
reset leaves its register with either the old or the new value, whole, and which one is not defined. Software
rewrites such a register.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Asserted in the setup cycle or while waiting
     - Asserted in the completing cycle
   * - ``rst_n``
     - The access completes with PSLVERR within 4 ``pclk`` cycles, unless it would have completed within 3
       ``pclk`` cycles of the assertion, because the APB side sees the reset through a two-flop synchronizer.
       Such an access completes as it would without the reset. A table register holds the old or the new
       value. The other core-side registers are reset.
     - The access completes as it would without the reset.
   * - ``presetn``
     - The transfer is abandoned with ``pready`` low. The register holds the old or the new value.
     - The transfer completes in that cycle, or is abandoned with the register holding the new value.
   * - both
     - The transfer is abandoned. A table register holds the old or the new value. The other core-side
       registers are reset.
     - The same.

A read has no side effect, so a read cut by a reset only loses its data.

5.3 First cycle after a reset
-----------------------------

The table gives the outcome of a transfer started in the first cycle after each reset ends.

===========  ===================================================================================================
Reset        Outcome
===========  ===================================================================================================
``rst_n``    An access to a core-side register that reaches its access phase within 3 ``pclk`` edges of
             ``rst_n`` rising completes either normally or with PSLVERR and no effect, because the APB side sees
             the release through a two-flop synchronizer. Later accesses complete normally. ``ID`` reads
             normally. A word on ``vis_`` is dropped, because the sender holds no credit. It is counted in
             ``OVERRUN`` if it arrives at the fourth ``clk`` edge after ``rst_n`` rises or later, and is
             ignored before. ``tile_tvalid`` stays 0 until a lane drains a tile.
``presetn``  An access whose setup cycle is the first ``pclk`` cycle after ``presetn`` rises is held with
             ``pready`` low until the APB side leaves reset two ``pclk`` edges later, and then completes
             normally. ``vis_`` and ``tile_`` are unaffected.
===========  ===================================================================================================

6 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one address or resource.

==========================================  ============================================================================
Case                                        Outcome
==========================================  ============================================================================
Table write against a build                 PSLVERR and no effect, because ``IDLE`` is 0 while a build is pending or
                                            running.
Table write against ``ENABLE``              PSLVERR and no effect while ``ENABLE`` = 1. APB carries one transfer at a
                                            time, so a table write and a ``CTRL`` write never overlap.
Words sent after an accepted table write    They enter the FIFO with the sender's held credits and wait there until
                                            ``ENABLE`` is written 1. Further table writes are still accepted, because
                                            dispatch is held.
Drain command against the stream            The command waits until the block is empty. Visibilities that arrive while
                                            it is pending are processed first and belong to the tiles it drains. A
                                            visibility arriving after the flush opens a fresh tile, also with the index
                                            just drained. A second request while one is pending has no further effect.
                                            The command is pending from the ``clk`` edge at which the core takes the
                                            ``CTRL`` write, within its transfer, to the edge at which ``CTRL.DRAIN``
                                            falls.
Miss against a referenced way               A way with accepted visibilities that have not read all their taps is never
                                            rebuilt. The miss waits, with all issue held, until the least recently used
                                            unreferenced way is free.
``last`` against drain-first                ``last`` clears the lane's last-tile bit, so the next visibility of the lane
                                            carries no drain-first flag and opens a fresh tile, even with the same
                                            index. A visibility with both drains the open tile before and its own tile
                                            after.
Same cell in the accumulator window         Visibilities of one tile that touch the same cells one cycle apart give
                                            exactly the sums of sequential processing.
Word with ``u0`` or ``v0`` > 24             Dropped before the FIFO, counted in ``DROPPED``, credit returned. Its
                                            ``last`` flag has no effect.
Word sent without a credit                  Dropped, counted in ``OVERRUN`` only, whatever its fields. No credit is
                                            returned for it.
``ENABLE`` set again                        No extra credits. Pulses resume for what is owed.
Drain credits when the grant moves          Only the granted lane receives credits, exactly 256 per drain, and it keeps
                                            the grant until its beat 255 has reached the top. The next lane's credits
                                            start after that, and its beats follow the previous tile on ``tile_``.
Two lanes ready to drain                    Round robin. The waiting lane holds its request and stalls.
``vis_credit`` pulse and word in one cycle  Both are counted in that cycle.
==========================================  ============================================================================

7 Partition ports
=================

7.1 Lane
--------

Each lane instance, ``u_lane0`` to ``u_lane3`` with index k, has the ports listed below. The top drives
``iss_valid`` of each lane alone, and the inputs marked "all lanes" are shared.

================  ===  =====  ==================================================================================
Port              Dir  Width  Meaning
================  ===  =====  ==================================================================================
``clk``           in   1      Core clock.
``rst_n``         in   1      ``core_rst_n`` of the top, registered once inside.
``iss_valid``     in   1      This lane's visibility is on ``iss_data`` (compare stage).
``iss_data``      in   64     Visibility word, all lanes.
``iss_drain``     in   1      Drain-first flag of the word, all lanes.
``iss_hold``      in   1      Cycle after ``iss_valid``, 1 drops the word. Stays 1 during a build. All lanes,
                              from a top register.
``iss_way``       in   2      Cycle after ``iss_valid``, cache way of the word's bin. All lanes.
``iss_credit``    out  1      Pulse, one queue entry freed.
``iss_done``      out  1      Pulse, a visibility has read all its taps.
``iss_done_way``  out  2      Way of that visibility.
``iss_busy``      out  1      Queue not empty, a visibility or drain in progress, or banks clearing.
``kbc_valid``     in   1      Cache write.
``kbc_way``       in   2      Way to write.
``kbc_addr``      in   8      Cache address.
``kbc_data``      in   128    Cache word.
``drn_req``       out  1      Level, a tile is ready to drain. Falls as ``drn_valid`` of beat 255 rises.
``drn_credit``    in   1      One credit for one beat.
``drn_flush``     in   1      Pulse, drain the open tile if any. Sent to all lanes, only while they are idle.
``drn_valid``     out  1      Beat valid.
``drn_data``      out  256    Beat, in the format of section 3.2.
``drn_last``      out  1      Beat 255.
``drn_tile``      out  9      Tile index of the beat.
``drn_cleared``   out  1      1 once the banks are cleared after reset.
``scan_en``       in   1      Scan shift enable.
``scan_in``       in   4      Chains [4k + 3 : 4k] of the top. Unread in the RTL.
``scan_out``      out  4      Chains [4k + 3 : 4k] of the top. Tied 0 in the RTL.
================  ===  =====  ==================================================================================

The top keeps two queue credits per lane after reset, takes one at each ``iss_valid`` and gets one back for
each ``iss_credit`` and for each dropped issue. It never asserts ``iss_valid`` while ``iss_hold`` is 1 or to
a lane with no queue credit. It writes no way that an accepted visibility still refers to, and a lane reads a
way at least 3 cycles after the last write of its build. ``drn_credit`` arrives only while ``drn_req`` is 1
and the lane is granted, exactly 256 times per drain.

7.2 Kernel
----------

``u_kernel`` has the ports listed below. ``kbc_west_*`` feeds ``u_lane0`` and ``kbc_east_*`` feeds
``u_lane1``. ``kbc_south_*`` is registered once in the top and fans out to ``u_lane2`` and ``u_lane3``.

===============  ===  ========  ========================================================================================
Port             Dir  Width     Meaning
===============  ===  ========  ========================================================================================
``clk``          in   1         Core clock, also the free clock of the gate.
``rst_n``        in   1         ``core_rst_n`` of the top, registered once on the free clock.
``bld_start``    in   1         Pulse, build ``bld_bin`` into ``bld_way``. Only while ``bld_busy`` = 0.
``bld_bin``      in   8         Bin to build.
``bld_way``      in   2         Way to fill.
``bld_busy``     out  1         From the cycle after ``bld_start`` to the cycle after the last broadcast word.
``tbl_valid``    in   1         Pulse, write ``tbl_data`` to ``tbl_addr``. Only while ``bld_busy`` = 0, at most once in
                                4 cycles.
``tbl_addr``     in   8         0x00 to 0x3F ``PHASE[p]``, 0x40 to 0x7F ``TAPER[p - 64]``, 0x80 ``W_ORIGIN``, 0x81
                                ``W_STEP``. Others are ignored.
``tbl_data``     in   32        ``PHASE`` and ``TAPER`` use bits 15:0.
``kbc_*_valid``  out  1 each    Cache write, on the west, east and south copies.
``kbc_*_way``    out  2 each    Way to write, on the west, east and south copies.
``kbc_*_addr``   out  8 each    Cache address, on the west, east and south copies.
``kbc_*_data``   out  128 each  Cache word, on the west, east and south copies.
``scan_en``      in   1         Scan shift enable, also the test enable of the clock gate.
``scan_in``      in   4         Chains [19:16] of the top. Unread in the RTL.
``scan_out``     out  4         Chains [19:16] of the top. Tied 0 in the RTL.
===============  ===  ========  ========================================================================================

A build sends 256 words, one per cycle with ``kbc_*_valid`` = 1, each address once and address 255 last. The
three copies are identical and registered in the same cycle. The last word leaves within 2,200 cycles of
``bld_start``. The APB offsets map to ``tbl_addr`` as follows: ``PHASE[p]`` at 0x100 + 4p to p, ``TAPER[p]``
at 0x200 + 4p to 0x40 + p, ``W_ORIGIN`` to 0x80 and ``W_STEP`` to 0x81.

7.3 Partition timing
--------------------

Every partition output comes from a register, and every partition input is registered on entry except
``iss_hold``, which drives the enables of the lane's issue stage directly. Each partition port has 424 ps of
the 943 ps period outside the partition in ``func``, ``iss_hold`` included.
