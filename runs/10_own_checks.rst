==================================
Run 10: the project's own checks
==================================

Each own check ran on the final data of its level and once on a bad input. Commands and results:

==========================================================  =========================================================
Command                                                     Result
==========================================================  =========================================================
``python3 scripts/check_scan_shift.py --level grd_lane``    PASS: 4 chains of 612 flops, every scan flop on a chain
                                                            and every SE on ``scan_en``, 676 shift cycles a chain
``python3 scripts/check_scan_shift.py --level grd_kernel``  PASS: chains of 1,361, 1,362, 1,362 and 1,362 flops,
                                                            5,578 SE pins on ``scan_en``, 1,426 shift cycles
``... --level grd_lane --break 1``                          FAIL (exit 1) as it must: the copy ties one SI low, and
                                                            the check reports chain 1 broken and 304 scan flops on no
                                                            chain
``scripts/check_four_state.sh``                             PASS in under a second on the RTL: ``vis_credit``,
                                                            ``tile_tvalid``, ``scan_out``, ``pready``, ``pslverr``
                                                            and ``prdata`` on reads are known after reset
``scripts/check_four_state.sh --skip-reset``                FAIL (exit 1) as it must: 3 of 9 outputs unknown
==========================================================  =========================================================

The four-state check and its failure without reset run in continuous integration. The scan shift check needs
the final netlists, so it runs under ``make signoff``. The scan shift simulation is two-state (Verilator); the
trace itself follows every buffer, inverter and assignment between a chain's ports.

The four-state check first failed to compile: Icarus rejects a loop variable that indexes both dimensions of a
two-dimensional packed array, which the lane used for its forwarding and bank-select registers. Both became flat
vectors in commit c3a3a5d, the last RTL change before the freeze; all twelve testbench runs still pass.

The tile payload outputs (``tile_tdata``, ``tile_tuser``, ``tile_tlast``) have no reset and are unknown while
``tile_tvalid`` is 0. The four-state bench judges them only on valid beats, and its idle run has none, so it
prints their unknown count for information only.

Top level and the assembled design
==================================

=============================================================  ======================================================
Command                                                        Result
=============================================================  ======================================================
``python3 scripts/check_scan_shift.py --level gyantse_grd``    PASS: all 24 chains through the top's and the five
                                                               partitions' final netlists, 19,209 scan flops on
                                                               chains, 3 synchronizer first stages off them with SI
                                                               tied, 1,426 shift cycles a chain
``scripts/figures.sh``                                         the tables in the README: 144,745 cells in all, SLVT
                                                               17.8%, clock insertion and skew per level, channels
``scripts/flat_timing.sh``                                     func at WC: setup -305.7 ps (390 endpoints), hold
                                                               -60.2 ps (65); ``iss_hold`` setup +120.4 to +185.6 ps
                                                               and hold +306.1 to +368.8 ps over the four lanes; kernel
                                                               to lanes +467.9 ps setup and +110.0 ps hold. The other
                                                               modes and corners had not ended when recorded.
=============================================================  ======================================================

The flat timing and figures scripts were shown to fail on bad inputs while they were written, on the placed
databases: a missing lane SPEF, a lane cell renamed to one with no Liberty view and the kernel's SPEF read onto a
lane all stop flat timing (exit 1); a top database with ``u_lane3`` deleted stops the figures (exit 1).
