=====================================================================
Run 21: the kernel's own clock insertion, an experiment at the tree
=====================================================================

The kernel's insertion sets the top's mean clock arrival, T (specification, section 7.6), and it was the one
step of the clock plan left undone. This run measured, outside the flow and on a copy of the committed flow
(commit a92f16c, a build folder of its own, 4 threads, run beside the release run of run 20), how far the
kernel's insertion falls with its whole-block clock gate and its tree buffers changed, and what that does to the
hold repair that follows the tree. Nothing of it is in the flow yet: the flow, the views and every signed-off
figure stay those of run 20.

What was run
============

The kernel was built by the flow from synthesis to placement (``make place-grd_kernel``), then its tree stage
was run four times from that one placement:

- base: the flow's own tree stage (``make cts-grd_kernel``: the tree builder with its default buffer choice,
  the trim of two delay buffers in ``flow/grd_kernel/clock.tcl``, then the common repair with 15 ps of hold
  margin).
- A: the whole-block gate ``u_clock_gate.u_icg`` taken from ``ICGx1_ASAP7_75t_R`` to ``ICGx4_ASAP7_75t_R`` by a
  master swap ahead of the tree (a hook in ``PRE_CTS_TCL``), no repair after the tree.
- B: A, and the tree built from ``BUFx12f_ASAP7_75t_L`` and ``BUFx8_ASAP7_75t_L`` only (``CTS_BUF_LIST``), no
  repair.
- C: B with the common repair of ``flow/lib/post_cts.tcl`` after the tree (no trim).

Arrivals were read in OpenSTA at SS alone, with the placement's parasitics, the clock wires at M5 as the flow
sets them, the constraints of the tree stage and propagated clocks, without derate.

Results
=======

=======  =========================  ===========  ===========  ==================  ================  ============
Variant  change                     mean (ps)    min to max   whole-block gate    chirp entry       hold buffers
                                                 (ps)         CLK to GCLK (ps)    gates, mean CLK   after tree
=======  =========================  ===========  ===========  ==================  ================  ============
base     flow as committed          470.1        402 to 484   121 to 202 (81)     368.8             3,723 (3,060
                                                                                                    endpoints)
A        gate ICGx4                 414.3        350 to 433   121 to 164 (42)     313.6
B        gate ICGx4, BUFx12f/BUFx8  362.2        307 to 383   99 to 140 (41)      280.4
C        B, then the repair         362.2        307 to 383   99 to 140 (41)      280.4             3,441 (2,856
                                                                                                    endpoints)
=======  =========================  ===========  ===========  ==================  ================  ============

Causes, read from the latest register's clock path in the base tree: the ICGx1 gate drives the gated tree's root
with a 108 ps slew (67 ps of its own delay, and 54 ps in the buffer that it drives); every level of the tree is
a BUFx24, whose input loads its driver with about 5 fF, so each of the four levels below the gate takes 34 to
60 ps; and two delay buffers stand between the gate and the register tree, because the 130 chirp entry gates
(one per table entry, ``u_chirp.g_entry[*].u_gate``) sit as leaves of the gated tree and put their registers a
gate delay later than the rest, which the builder then balances.

In C the setup slack after the repair read +50.6 ps and hold +15.0 ps (the repair's margin), in the flow's own
two-corner timing at the tree stage. The ungated registers (``bin_q``, ``table_*_q``) come last in B and C, at
383 ps behind a chain of 14 delay buffers, and would need the trim of ``flow/grd_kernel/clock.tcl`` recounted
for the new chain.

What it means and what was not done
===================================

The two changes together take about 108 ps off the kernel's mean insertion at the tree's estimate, and 282
hold buffers off the repair. They would take the same off T at the top, and with it about 5 ps of derate from
every port budget and every path between levels. Neither change touches the logic: the gate keeps its function
and only its drive changes. Taking them into the flow changes the kernel's views and so reruns both tops, whose
trees are balanced to the kernel's pin; that needs a whole ``make signoff`` of its own, which did not fit in
this session beside the release run. It was not routed, and its figures are the tree's estimate only.
