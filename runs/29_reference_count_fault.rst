===================================
Run 29: the reference-count fault
===================================

The fault below passed every check of continuous integration at commit 7ee1329: the twelve testbench runs and
the sign-off command's bench, coverage and mutants items at every level.

.. code-block:: text

   rtl/grd_top_cache.v, line 212 (reference counts of the kernel cache ways)
   old: if (!rst_q) begin
   new: if (!(!rst_q)) begin

With the fault, every reference count is held at zero once reset has ended, so the victim choice no longer
passes over a way that an accepted visibility still refers to (Gyantse-GRD interface, section on conflicting
requests: a referenced way is never rebuilt). The earlier runs could not show it. A miss launches its build a
few cycles after the compare, and the kernel's first broadcast word reaches a way some hundreds of cycles
later, while a lane finishes the visibilities in its two-entry queue within 64 cycles. In the ``misses`` run,
moreover, every way is referenced when its working set moves, and the first way to be released is the least
recently used one, which the fault evicts too. Which way is evicted, and whether a word reads overwritten taps,
then comes out the same with and without the fault.

The test
========

The ``misses`` case (``model/gen_cases.py``) now ends with a part in which a referenced way is the least
recently used one while other ways are free, and the word that refers to it waits long enough to read the
rebuilt taps:

1. Four new bins A to D are built one at a time into lanes 0 to 3, each opening a tile.
2. A new program record, ``STALL`` (opcode 0A, specification, section 9.2), holds ``tile_tready`` low.
3. Lane 0 takes a word of bin A for a new tile, so it must first drain its open tile, and the drain stops once
   the output FIFO is full. The word stays in the lane's queue with its way referenced.
4. Lanes 1 to 3 take words of B, C and D on their open tiles, which leaves A least recently used; those words
   finish and free their ways.
5. Lane 1 takes a word of a fifth bin E, a miss. The RTL rebuilds the least recently used of B, C and D. With
   the fault it rebuilds A's way.
6. After 3,000 cycles, longer than any build, ``STALL`` releases ``tile_tready``; lane 0 ends its drain and
   grids its word, and every lane closes its tile with a word of E.

The generator asserts that the held word's sums from A's taps differ from those from E's taps. The model is
functional, so it expects A's taps. The testbench applies ``STALL`` records (``tb/gyantse_grd_tb.sv``) and fails
on a ``WAIT_IDLE``, ``DRAIN`` or ``END`` while ``tile_tready`` is held.

Results
=======

Each bench was built with Verilator from a copy of the repository, at one bench build job a run.

==========================  =================  ===========================================================
RTL                         testbench          ``misses`` run
==========================  =================  ===========================================================
with the fault              7ee1329            ``BENCH PASS`` (42 us simulated)
with the fault              d5e2bfc            ``BENCH FAIL``: tile 160 (record 13, lane 0) beat 13 cell 0,
                                               expected im/re ffffffde/0000001f, seen ffffffff/ffffffae
unchanged                   d5e2bfc            ``BENCH PASS`` (52 us simulated, 1.37 s), and the other
                                               eleven runs pass
==========================  =================  ===========================================================

The part does not rest on the random ``tile_tready`` before the stall: with ``+seed`` = 1, 2, 3, 77 and 12345
the faulty RTL fails ``misses`` at the same beat and the unchanged RTL passes.

The sign-off command's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` items, run on d5e2bfc's
working tree at every level (``-j 3``), pass with the figures of run 28: lines and branches 99.8% and 99.5%
(top), 100% and 100% (lane), 99.5% and 99.5% (kernel); mutants 100% and 90% (top), 100% and 90% (lane),
96.7% and 90% (kernel), with the same survivors as before, which run 06 argues. The command's draw does not
hold this fault, so its figures do not move.

The fault now stands in ``tests/faults.txt``. ``scripts/check_faults.sh`` applies each listed fault to a copy of
the RTL, builds the bench there and expects the named run to end in ``BENCH FAIL``; it fails when a fault
survives, when the old text is not on its line, when the bench does not build or when the run ends in neither
``BENCH PASS`` nor ``BENCH FAIL``. Continuous integration runs it, and runs it once more on the same line with
one space added, a change that no run can see, where it must report the fault as surviving and fail. Both
results were seen before the change landed; the error path was seen with the fault given on line 211. CI
(``.ci/run`` with an empty HOME) on a clean clone of d5e2bfc: 20 passed, 0 failed, in 560 s, with the fault
caught at the same beat and the one-space change reported as surviving.

Not run: the new ``misses`` part on the synthesized and final netlists. A whole sign-off run of the command
runs every case on them too, and no level was built or signed off whole in this run; run 28's netlist runs
used the earlier case.
