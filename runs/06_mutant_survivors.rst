============================
Run 06: mutant survivors
============================

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 4`` passed its bars at every level
on the first draw, with 20 survivors in all. Each was traced to the RTL. Ten were caught by new stimulus or
checks, and ten were argued unable to change an output under inputs that the specification allows. Two of those
(kernel ``running``) were later shown reachable and caught, which leaves twelve caught and eight unreachable.

The table gives the figures before and after the new tests.

===========  ==================  ==================  ===========================
Level        All modules         Control logic       Lines / branches (after)
===========  ==================  ==================  ===========================
top          30/30 -> 30/30      15/20 -> 18/20      99.8% / 99.5%
lane         28/30 -> 30/30      17/20 -> 18/20      100% / 100%
kernel       26/30 -> 29/30      16/20 -> 18/20      99.5% / 99.5%
===========  ==================  ==================  ===========================

Caught by new tests: the LRU rank and the dispatcher's round robin (``misses``: a probe whose build count
follows from true LRU, read from ``BUILDS``); the drain arbiter's round robin (``drain_cmd``: drains after an
idle block must leave in round-robin lane order); a carry of the lane's product tree (``tables``: full-scale
visibilities against a tap of -32768); the lane's forwarding match and the queue's slot-1 condition
(``footprints``: same-cell updates 1, 2 and 3 cycles apart in both row slots, and a gap sweep that lands a push
on the last pop); a Booth sign, a cosine carry and a stage-4 carry of the kernel (``tables``: tapers and phases
chosen within a few units of a rounding step).

Not reachable under legal inputs, with the reason:

* ``u_control.cycle`` reset value (top and kernel draws): a start loads the counter in the same cycle that sets
  ``running``, and every output it drives is held off until then.
* ``u_regs.armed`` reset value: the APB side drops its request within 3 pclk periods of a core reset, which lasts
  at least 8, so the request is low whenever the core leaves reset.
* Lane slot-1 write condition: it differs only when the queue is full and nothing pops, and the top never issues
  to a full queue.
* Lane ``beat_read``: a drain credit exists only in the drain state, since credits arrive only while ``drn_req``
  is high and number exactly 256.
* Kernel stage-8 multiplier input: the inverted net is the sign of a Booth digit that is always zero for every
  twiddle, so the mutant is equivalent.
* Kernel table entry 110 gate: whenever the held address is 110, the entry already holds the held data.

The two survivors on ``running`` (95 and 105 of the kernel draw) can be reached under legal inputs, against the
first reading above. With either change the sequencer keeps counting after reset and between builds, and every
table write clocks the idle kernel for two cycles. When a build starts with the count at 1,424, 1,426 or 1,428,
the pipeline still holds the last word of the old schedule, and it leaves with the new way and address 255
three cycles after ``bld_start``. The top then marks the bin built before any tap has been sent. The ``tables``
case now writes its check tables 713 times over from reset before the first build (``model/gen_cases.py``).
Both mutants fail it at the STATUS probe after the first word of a bin (0x2 seen, 0x6 expected), and the
unchanged RTL passes. The kernel's control-logic score rises from 16/20 to 18/20, all modules stay at 29/30,
line and branch coverage stay at 99.5%, and the twelve runs take 13.7 s of CPU against 12.5 s before. The catch
rests on the exact count: a sweep from 710 to 716 writes caught the mutants only at 712, 713 and 714, so a change
of the gate timing or the build schedule calls for the count to be worked out again.
