=========================
Gyantse-GRD design review
=========================

The plan was reviewed before any design work, from the requirements and the plan alone. The review worked
concrete cases through the data flow, the floorplan, the budgets and the design's hazards, and reported each
fault with a case that fails. Findings R1 to R10 come from that review and S1 to S4
from a second review of the corrected plan. The plan has been fixed for all of them. The table gives each
failing case with its severity, its fix and the testbench run or flow run that covers it. Testbench runs are
named as in Gyantse-GRD specification, section 9.2.

+-------+--------------------------------------------+-----------+--------------------------------------+------------------------+--------------------------------+
| No.   | Failing case                               | Severity  | Fix                                  | Covered by             | Result                         |
+=======+============================================+===========+======================================+========================+================================+
| R1    | Within a bin the visibilities of one tile  | high      | The interface requires tiles of      | ``workload``,          | Pass: 8.00 cycles per          |
|       | arrive in one run for one lane, which      |           | different lanes interleaved within a | ``tile_sorted``        | visibility interleaved, 32.14  |
|       | holds three. The FIFO head waits for that  |           | bin. The rate of a tile-sorted       |                        | sorted by tile (reported)      |
|       | lane while three lanes idle, at about 31   |           | stream is reported.                  |                        |                                |
|       | cycles per visibility against 8.           |           |                                      |                        |                                |
+-------+--------------------------------------------+-----------+--------------------------------------+------------------------+--------------------------------+
| R2    | With interleaved input in random lane      | high      | A linked list per lane over the      | ``random_order``       | Pass: 23.28 cycles per         |
|       | order, or with four lanes changing tile    |           | shared FIFO, so the dispatcher takes |                        | visibility, limited by the     |
|       | together, a full lane at the FIFO head     |           | the oldest entry of any lane with    |                        | serialized drains (run 04)     |
|       | blocks the others, at about 10.7 and 11.0  |           | queue space.                         |                        |                                |
|       | cycles per visibility.                     |           |                                      |                        |                                |
+-------+--------------------------------------------+-----------+--------------------------------------+------------------------+--------------------------------+
| R3    | A lane drains tile 12 on ``last``, and its | high      | A last tile per lane with a valid    | ``drain_cmd``,         | Pass                           |
|       | next visibility (tile 16) still compares   |           | bit that reset, ``last`` and the     | ``random_order``       |                                |
|       | against 12 and drains an empty second tile |           | drain command clear. The lane sends  |                        |                                |
|       | 12. A drain command with 38 visibilities   |           | its own tile index. The drain        |                        |                                |
|       | of a tile still waiting drains it early. A |           | command acts only on an empty block. |                        |                                |
|       | drained tile carries the next tile's       |           |                                      |                        |                                |
|       | index.                                     |           |                                      |                        |                                |
+-------+--------------------------------------------+-----------+--------------------------------------+------------------------+--------------------------------+
| R4    | After reset, or a reset during a build,    | high      | The gate enable, the reset register  | ``reset_core``,        | Pass: four-state simulation in |
|       | the kernel's gated clock is stopped, so    |           | and the ``bld_`` and ``tbl_``        | ``tables``, signoff    | CI; sign-off gatesim on the    |
|       | its synchronous reset never acts and       |           | capture registers run on the free    | gatesim, four-state    | synthesised and final netlists |
|       | ``kbc_valid`` can come up at 1. Table      |           | clock. The gate opens for a build,   | simulation             | of lane and kernel from three  |
|       | writes that arrive while the kernel is     |           | during reset and for a pending table |                        | random starts and all ones     |
|       | idle are lost without an error.            |           | write.                               |                        | (run 08)                       |
+-------+--------------------------------------------+-----------+--------------------------------------+------------------------+--------------------------------+
| R5    | A visibility with ``u0`` = 28 puts half    | high      | Tiles overlap by 8 cells, ``u0`` and | ``footprints``         | Pass: 19 words dropped and     |
|       | its products 32 cells away, on the far     |           | ``v0`` are at most 24, and a word    |                        | counted                        |
|       | edge of its own tile. About 39% of evenly  |           | beyond that is dropped and counted   |                        |                                |
|       | placed visibilities would wrap.            |           | in ``DROPPED``.                      |                        |                                |
+-------+--------------------------------------------+-----------+--------------------------------------+------------------------+--------------------------------+
| R6    | Two 84 um caches turned R90 need 168 um in | high      | Macros only R0, MY, MX or R180,      | first lane floorplan   | Pass: upright facing pairs,    |
|       | a lane 163 um wide, and R90 puts their M4  |           | upright in facing pairs around logic | and placement,         | 50.2% (run 03)                 |
|       | supply stripes parallel to the M5 straps.  |           | columns. The lane shape is derived   | floorplan check in CI  |                                |
|       | Stacked upright, two caches need 168 um of |           | again, also for the narrowed 122.6   |                        |                                |
|       | a 128 um height.                           |           | um.                                  |                        |                                |
+-------+--------------------------------------------+-----------+--------------------------------------+------------------------+--------------------------------+
| R7    | Stream A leaves bins 40 to 43 cached. New  | medium    | Credits flow only once ``ENABLE`` is | ``tables``             | Pass                           |
|       | ``PHASE`` and ``W_STEP`` values written    |           | set. Table writes are accepted only  |                        |                                |
|       | between streams are accepted, and stream B |           | while disabled and either idle or    |                        |                                |
|       | hits the old kernels. After reset the      |           | held by an earlier write, else       |                        |                                |
|       | first miss builds from tables never        |           | PSLVERR, and an accepted write       |                        |                                |
|       | loaded.                                    |           | invalidates all tags.                |                        |                                |
+-------+--------------------------------------------+-----------+--------------------------------------+------------------------+--------------------------------+
| R8    | With a registered ready across the         | medium    | A credit-based ``drn_`` interface    | ``backpressure``       | Pass                           |
|       | partition boundary, a drain under          |           | and an 8-entry output FIFO after the |                        |                                |
|       | ``tile_tready`` low has about five beats   |           | arbiter, which covers the round      |                        |                                |
|       | in flight when the slice fills. They are   |           | trip.                                |                        |                                |
|       | lost, and the banks behind them are        |           |                                      |                        |                                |
|       | already zeroed.                            |           |                                      |                        |                                |
+-------+--------------------------------------------+-----------+--------------------------------------+------------------------+--------------------------------+
| R9    | The broadcast leaves the kernel southward  | medium    | The kernel drives ``kbc_`` copies on | top global route with  | Placement: 411 and 539 nets,   |
|       | and climbs back to lane 0, so 463 to 480   |           | its west and east edges for lanes 0  | the congestion map     | at most 73% of M3 tracks (run  |
|       | nets cross the 12 um vertical channel      |           | and 1.                               |                        | 05). First full pass: overflow |
|       | beside the kernel, about 85% of its usable |           |                                      |                        | on 559 gcell edges at the east |
|       | vertical tracks.                           |           |                                      |                        | junction (run 09); 3 edges     |
|       |                                            |           |                                      |                        | with the junction kept free of |
|       |                                            |           |                                      |                        | the global placer (runs 11,    |
|       |                                            |           |                                      |                        | 12), two shorts to VSS left at |
|       |                                            |           |                                      |                        | the partitions' edges (run     |
|       |                                            |           |                                      |                        | 12). Run 13, with cuts below   |
|       |                                            |           |                                      |                        | M7 blocked over the partitions |
|       |                                            |           |                                      |                        | and 11.88 um channels: 223     |
|       |                                            |           |                                      |                        | edges, many of them gcells     |
|       |                                            |           |                                      |                        | with no capacity at the east   |
|       |                                            |           |                                      |                        | lanes' west edges; detailed    |
|       |                                            |           |                                      |                        | routing did not finish in the  |
|       |                                            |           |                                      |                        | run. Run 14: the cause was top |
|       |                                            |           |                                      |                        | cells in the channels (715 um2 |
|       |                                            |           |                                      |                        | east, 1,500 cells west); with  |
|       |                                            |           |                                      |                        | the channels kept from the     |
|       |                                            |           |                                      |                        | global placer and pins off the |
|       |                                            |           |                                      |                        | straps' tracks, 2 edges.       |
|       |                                            |           |                                      |                        | Detailed routing: one M6 short |
|       |                                            |           |                                      |                        | at u_lane0's edge after 45     |
|       |                                            |           |                                      |                        | passes (run 14). Run 17, with  |
|       |                                            |           |                                      |                        | V6 and M7 obstructions over    |
|       |                                            |           |                                      |                        | the partitions' east and west  |
|       |                                            |           |                                      |                        | rims: base 0 violations,       |
|       |                                            |           |                                      |                        | narrowed 8 at the kernel's     |
|       |                                            |           |                                      |                        | south-west corner, where the   |
|       |                                            |           |                                      |                        | global route overflowed on M6  |
|       |                                            |           |                                      |                        | at the west channel's mouth.   |
|       |                                            |           |                                      |                        | Run 18, with M5 and M7 at a    |
|       |                                            |           |                                      |                        | global-route adjustment of     |
|       |                                            |           |                                      |                        | 0.10: no overflow and 0        |
|       |                                            |           |                                      |                        | violations in both tops.       |
|       |                                            |           |                                      |                        | Closed.                        |
+-------+--------------------------------------------+-----------+--------------------------------------+------------------------+--------------------------------+
| R10   | About 4,900 macro inputs need 50 ps of     | medium    | Write masks tied high, macro clocks  | clock tree and hold    | Measured, over the count: hold |
|       | hold at every corner. At five buffers      |           | on the register tree, a first count  | repair of every level  | cells 1,854 a lane and 4,006   |
|       | each, 25,000 to 35,000 cells appear after  |           | that allows for the buffers, and     | (runs 07 to 09, 11, 13)| in the kernel (run 13), 2,165  |
|       | the clock tree, beyond what ``POINTS`` can |           | ``POINTS`` checked against the count |                        | after the tree at the top plus |
|       | absorb.                                    |           | after the first clock tree.          |                        | 7 at the input pin registers   |
|       |                                            |           |                                      |                        | and 867 at partition outputs   |
|       |                                            |           |                                      |                        | (run 14); 144,742 cells in all |
|       |                                            |           |                                      |                        | against about 114,000, the     |
|       |                                            |           |                                      |                        | kernel 39,052 from its         |
|       |                                            |           |                                      |                        | datapath. POINTS = 1 misses    |
|       |                                            |           |                                      |                        | throughput, so 2 stays and the |
|       |                                            |           |                                      |                        | planned size is corrected to   |
|       |                                            |           |                                      |                        | about 145,000 (specification,  |
|       |                                            |           |                                      |                        | section 8); closed with the    |
|       |                                            |           |                                      |                        | top's final database (run 14). |
|       |                                            |           |                                      |                        | Macro clocks kept the tree     |
|       |                                            |           |                                      |                        | builder's balanced branch: on  |
|       |                                            |           |                                      |                        | register leaves they came 40   |
|       |                                            |           |                                      |                        | to 200 ps late (runs 07 to 09) |
|       |                                            |           |                                      |                        |                                |
+-------+--------------------------------------------+-----------+--------------------------------------+------------------------+--------------------------------+
| S1    | ``ENABLE`` is cleared with 20 visibilities | high      | Table writes are accepted while      | ``tables``, and its    | Pass                           |
|       | still in the FIFO, and the tables are      |           | ``ENABLE`` = 0 and either ``IDLE`` = | case of a word sent    |                                |
|       | rewritten. The kernel is idle, so the      |           | 1 or ``TABLES_HELD`` = 1. An         | with a held credit     |                                |
|       | writes are accepted, and the waiting       |           | accepted write sets ``TABLES_HELD``, | after the first write  |                                |
|       | visibilities build from the new tables.    |           | which holds dispatch until           | of a load              |                                |
|       | Words sent with held credits are           |           | ``ENABLE`` is written 1.             |                        |                                |
|       | dispatched before the load ends.           |           |                                      |                        |                                |
+-------+--------------------------------------------+-----------+--------------------------------------+------------------------+--------------------------------+
| S2    | The sender holds 40 credits when           | high      | An ``owed`` counter, 64 after reset, | ``credits``            | Pass                           |
|       | ``ENABLE`` is cleared and set again. A     |           | plus one per freed entry or returned |                        |                                |
|       | rule that sends one credit per FIFO entry  |           | word and minus one per pulse.        |                        |                                |
|       | whenever ``ENABLE`` is set gives it 64     |           | ``ENABLE`` only gates the pulses.    |                        |                                |
|       | more, 104 in all against at most 64 free   |           |                                      |                        |                                |
|       | entries, and the FIFO overruns.            |           |                                      |                        |                                |
+-------+--------------------------------------------+-----------+--------------------------------------+------------------------+--------------------------------+
| S3    | The place of the 8 x 8 image in the        | medium    | Pixel x at transform index (x - 4)   | ``tables`` (check      | Pass, and the model matches a  |
|       | 32-point transform and the index that a    |           | mod 32, likewise y. Tap index (4(j - | case), ``workload``    | directly evaluated kernel      |
|       | footprint column reads are undefined. Two  |           | 3) - ``pu``) mod 32, likewise in v.  |                        |                                |
|       | builds that differ there give kernels that |           | A check case with one pixel at w = 0 |                        |                                |
|       | differ by a linear phase, and no test can  |           | gives (512, 0) at every tap.         |                        |                                |
|       | tell which is right.                       |           |                                      |                        |                                |
+-------+--------------------------------------------+-----------+--------------------------------------+------------------------+--------------------------------+
| S4    | Credits freed as beats leave the output    | high      | Lanes start with no drain credits.   | ``backpressure``,      | Pass                           |
|       | FIFO have no owner when two lanes drain in |           | The top sends credits only to the    | ``random_order``       |                                |
|       | turn. Those freed by lane 0's last beats   |           | granted lane, exactly 256 per drain, |                        |                                |
|       | reach lane 1 before its grant, or stay     |           | and keeps the grant until            |                        |                                |
|       | with lane 0 for its next drain, and beats  |           | ``drn_last``.                        |                        |                                |
|       | meet a full FIFO.                          |           |                                      |                        |                                |
+-------+--------------------------------------------+-----------+--------------------------------------+------------------------+--------------------------------+

The review found the visibility word, the cache address map, the bank interleave for ``POINTS`` 1 to 3, the
drain and clear sizes, the build time, the credit count against the west round trip, the outline and
narrowing arithmetic, the port budgets, the IR-drop split and the scan chains sound. Testbench results come
from ``tb/run_bench.sh`` and the sign-off bench check on the RTL. Gate-level runs, the clock trees and routing
come from the first full pass (runs 07 to 09 in ``runs/``).
