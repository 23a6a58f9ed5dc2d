==========================================================================
Run 22: the kernel's stronger gate and tree in the flow, a stopped attempt
==========================================================================

Run 21 measured, outside the flow, how far the kernel's own clock insertion falls with its whole-block gate at
ICGx4 and a tree of BUFx12f and BUFx8. This run took that change into the flow (commit c772428) and started
``SIGNOFF_RECORD=1 make signoff`` on it, in the build folder of run 20, whose stages rerun by content: the
lanes, the kernel's synthesis and placement and the narrowed kernel's netlist kept run 20's results, and
everything from the kernel's tree stage on was built again (8 threads a stage, four builds side by side). The
kernel partitions were built and pass every sign-off item but the comparison with release 1.0's recorded
figures; the base top's routed ECO stage failed and the narrowed top's
detailed route did not converge, so the run was stopped before the sign-off runs of the tops, and the change
was taken out of the flow again (commit 78fcadd). Release 1.0 (run 20) stands unchanged.

What changed
============

- ``flow/grd_kernel/tree.tcl`` (new, a ``PRE_CTS_TCL`` hook that the Makefile passed to the kernel): the
  whole-block gate ``u_clock_gate.u_icg`` taken from ``ICGx1_ASAP7_75t_R`` to ``ICGx4_ASAP7_75t_R`` by a
  checked master swap, then legalised.
- ``Makefile``: ``CTS_BUF_LIST_grd_kernel = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L`` passed as the flow's
  ``CTS_BUF_LIST``; both keyed at the kernel's tree stage, so the placement stayed run 20's.
- ``flow/grd_kernel/clock.tcl``: comment only. The trim's count stayed at two buffers: the new chain on the
  ungated clock is 21 BUFx12f delay buffers, and its end stood 19.9 ps (base) and 14.3 ps (narrowed) after
  the registers' mean at the tree's estimate.

Schedule
========

==================================  ==============  ==========================================================
step                                time (UTC)      notes
==================================  ==============  ==========================================================
kernel tree stage, both revisions   18:10 to 18:13  run by hand first, to read the trim's lines
``make signoff`` started            18:14           the kernels' tree stage again (a comment in clock.tcl)
kernels, tree to views              18:14 to 19:23  detailed route 46 min base, 59 min narrowed (14.8 and
                                                    14.7 GB); CI ran beside it, at low priority
base top, synthesis to ECO          19:13 to 21:05  detailed route 20:08, ECO failed (below)
narrowed top, netlist to route      19:23 to 21:06  detailed route from 19:47, stopped at 79 min (below)
kernel sign-off runs                21:08 to 21:25  ``signoff run`` on each kernel alone, 4 threads each
==================================  ==============  ==========================================================

Results
=======

Kernel
------

=================================  ==================================  =======================================
figure                             run 20 (release 1.0)                run 22
=================================  ==================================  =======================================
hold buffers after the tree        3,723 base, 3,784 narrowed          3,330 base, 3,187 narrowed
setup after the tree's repair      (not recorded)                      +50.6 ps base, +51.0 ps narrowed
view, SS, max_clock_tree_path      380.0 / 432.7 ps base,              301.6 / 314.8 ps base,
(rise / fall)                      376.9 / 433.7 ps narrowed           301.1 / 314.5 ps narrowed
view, SS, min_clock_tree_path      282.6 / 295.1 ps base               218.2 / 222.9 ps base
view, FF, max_clock_tree_path      238.3 / 247.8 ps base               182.1 / 186.5 ps base
routed ECO, base: before           (as run 19)                         SS setup +33.5 ps, FF hold +5.0 ps
routed ECO, base: after            SS +37.7 ps, FF +0.88 ps            SS +33.5 ps, FF +7.8 ps (2 swaps)
standard cells at the final stage  39,052 base, 39,380 narrowed        38,434 base, 38,596 narrowed
(without fill, taps, decaps)
hold cells at the final stage      4,006 base, 4,044 narrowed          3,391 base, 3,263 narrowed
sign-off                           ``SIGNOFF PASS`` both               see below
=================================  ==================================  =======================================

The hold cells of run 22 were counted on the final databases by instance name (``hold*``); run 20's come from
the figures script, which counts the same repair's buffers. The view figures are the partitions' final timing
views, written one corner a session.

The sign-off command was run whole on each kernel alone (``signoff run signoff/grd_kernel.toml`` and
``grd_kernel_narrowed.toml``, 4 threads, no ``--record``, since the change was not to stay). Every item passed
but ``record``, which compares the run's figures with those recorded for release 1.0 in ``runs/signoff.csv``
and failed on the two that the change moved:

==================  ===============================  ===============================
figure              base (run 20 -> run 22)          narrowed (run 20 -> run 22)
==================  ===============================  ===============================
verdict             ``SIGNOFF FAIL``: 27 passed,     ``SIGNOFF FAIL``: 29 passed,
                    failed: record                   failed: record
setup (SS)          +37.7 -> +33.5 ps                +32.1 -> +40.7 ps
hold                +0.88 -> +7.8 ps                 +1.8 -> +5.4 ps
cell area           5,697.4 -> 5,541.3 um2           5,723.6 -> 5,555.7 um2
power               7.85 -> 7.42 mW                  7.89 -> 7.46 mW
==================  ===============================  ===============================

So on the kernel alone the change is clean: about 2.7% less cell area and 5.5% less power, and setup and hold
within the kernel's own bars.

Tops
----

With the kernel's insertion about 80 to 118 ps shorter in its views, the top's tree was built again on them.
Its planned-skew step (``flow/gyantse_grd/skew.tcl``) put one buffer (+24.2 ps) ahead of ``u_kernel``'s pin
and one each ahead of ``u_lane0``, ``u_lane2`` and ``u_lane3``'s pins in the base top (narrowed: two ahead of
``u_kernel``, three ahead of ``u_lane0``, two ahead of ``u_lane2``); the base top's ``vis_`` leaf took one
buffer, +36.7 ps built for +11.9 ps asked. At the tree's estimate the base top read setup
-3.7 ps and hold +10.3 ps, the narrowed top -7.9 ps and +9.8 ps.

Base top: the detailed route ended with 0 violations. Its routed ECO read before any change SS setup
-42.5 ps (62 late endpoints, the ``vis_data`` pin registers behind HB3xp67 window cells, worst
``vis_data[37]``) and FF hold -8.9 ps (6 misses: ``vis_data[60]``, ``[61]`` behind HB1xp67, ``[57]``,
``[52]``, ``[1]`` behind HB3xp67, and one scan input at -0.4 ps). Its 88 setup swaps took SS setup to
+5.6 ps; the six hold misses were left to delay cells, whose incremental detailed route stopped with
``DRT-1231: Pin u_input.pin_data[39]$_DFF_P_/SE does not have access point`` on no net that the insert step
could clear, and the stage failed. In run 20 the same stage read -7.7 ps before its swaps and inserted its 7
delay cells.

Narrowed top: the detailed route held 3 violations from its first full pass through 60 iterations on
stubborn tiles, 79 minutes in (run 20: 43 minutes, 0 violations), and was stopped as not converging. Where
the 3 violations lay was not read.

Cause, as far as it was read
============================

The kernel change does what run 21 measured: about 80 ps less insertion at the slow corner in its views, about
400 fewer hold buffers after its tree, 600 to 800 fewer standard cells, and the kernel keeps its setup margin.
Its cost falls on the top. The top's window at the ``vis_`` pins (330 ps inside for setup at SS, no hold
budget at FF) was closed in runs 14 to 19 against a tree whose mean arrival T the kernel set; with the new
views the top's tree and its planned skew came out different, the window cells chosen before routing sat up
to 42 ps off at SS, and the hold misses left after the swaps needed delay cells that the routed ECO could not
route in. After the run was stopped, the clock arrivals of the routed base top (its database before the ECO and the
ECO's extracted parasitics, the func constraints, SS with the sign-off derates, OpenSTA alone, a script outside
the flow) read:

========================================  ====================================================================
sinks                                     rising arrival at SS (ps)
========================================  ====================================================================
port reference (``at_mean_arrival clk``)  625.7, ``u_drain.g_entry[5].entry[206]``
top registers, 3,977                      mean 612.8
``vis_`` pin registers, 65                611.7 to 653.2, on four leaves:
                                          ``clkbuf_leaf_9`` 11 at 612.1, ``clkbuf_leaf_7`` 10 at 612.7,
                                          ``clkbuf_leaf_8`` 23 at 642.5, ``clkbuf_leaf_6`` 21 at 652.3
``u_kernel/clk``                          395.4
``u_lane0`` to ``u_lane3`` ``clk``        380.8, 368.6, 386.2, 382.6
========================================  ====================================================================

The tree builder put the 65 ``vis_`` pin registers on four leaves. At the tree, the ``vis_`` leaf step
(``flow/gyantse_grd/vis_leaf.tcl``) fed ``clkbuf_leaf_9`` and ``clkbuf_leaf_7`` from higher in the tree (643.9
and 649.0 ps at the estimate, against a mean of 655.4 ps), gave ``clkbuf_leaf_8`` one delay buffer (666.0 ps),
and found no ancestor within 60 um for ``clkbuf_leaf_6`` (37.9 ps after its target). The window cells were then
chosen bit by bit on those arrivals, and the window step read its worst bit at +14.3 ps as sign-off reads it. On
the routed top the same bits read -42.5 ps of setup at SS: the leaves stand 13.6 ps before to 26.6 ps after
the port reference, in the same order as at the estimate, and the worst bit (``vis_data[37]``) sits on
``clkbuf_leaf_8`` behind an HB3xp67 of 217 ps. How much of the 57 ps between the estimate and the routed top
lies in the clock and how much in the window cells and wires was not established in this session, and the 3 routing violations of the narrowed top were not read. The change is therefore out of the
flow again, and the kernel's own insertion remains the open part of the clock plan.

One lead was read from the stage logs. The window cells of the tree stage are not those of the routed top:
at the tree the step closed with a worst setup of +15.1 ps and a worst hold of +14.3 ps (``vis_data[37]``
on an HB1xp67: slow setup +34.0 ps, fast hold +14.5 ps; a second timing at the tree's estimate, outside the
flow, read +39.8 ps of setup for it), and at global route the same step (``flow/gyantse_grd/port_hold.tcl``, called from ``grt_hold.tcl``)
read -12.6 ps before its first round, changed 63 chains to another size, and ended at a worst slow setup of
-13.4 ps and a worst hold of -0.8 ps (``vis_data[37]`` now on an HB3xp67: slow setup -9.6 ps, fast hold
+34.4 ps). The routed top then read -42.5 ps. At global route the step scores a window as the smaller of
setup plus 12 ps and hold, a credit taken from run 16, where routed setup at SS came out 15.2 ps better than
at global route on average; here ``vis_data[37]``'s routed setup came out 32.9 ps worse than at global route.
Why the step at global route left bits such as ``vis_data[37]`` short of setup with more than 30 ps of fast
hold, what narrowed the window of the bit at -0.8 ps, and why the routed figure moved against the credit were
not read.

Next steps: read the window step at global route on this run's base top (its references and its choice of
chain), then find the narrowed top's 3 violations, before the change is tried again.

CI ran on a clean clone of c772428 beside this run, at low priority, with an empty HOME: 18 passed, 0 failed,
2,818 s; and on a clean clone of 13f38c7 (this record's first version, the flow taken back to release 1.0's):
18 passed, 0 failed, 755 s; and on a clean clone of b8e8b15, 18 passed, 0 failed, 701 s.
