===========================================================
Run 27: the routed tops' slew step, and the tops signed off
===========================================================

Run 26's narrowed top failed one slew pin at SS, 340.1 ps at ``u_drain.tile_tdata[93]$_DFF_P_/D`` against
320 ps, on a 124 um wire from a BUFx3 that the global route's slew step had not taken. Commit 10b69a4 adds a step
to the top's ECO stage (``flow/gyantse_grd/slew_eco.tcl``, wired in ``flow/gyantse_grd/eco.mk``): on the routed
database, after the hold and clock ECOs, each signal net with an input pin over 300 ps at SS gets a stronger
driver of the same function, pins and threshold flavour; the drivers are legalised and their nets routed again
(``flow/lib/hold_eco.tcl``, step ``insert``, with no delay cell); ``flow/lib/hold_eco.py`` times the result in
every mode and corner (and would swap on a miss); and the step counts the pins over 300 ps again on that
database's own extraction. The 20 ps below sign-off's 320 ps are left for the drivers' moves and new routes.

On run 26's clone and build folder, pulled to 10b69a4, ``make final-gyantse_grd`` and ``make REVISION=narrowed
final-gyantse_grd`` ran the tops' ECO and final stages again (the ECO stage's inputs changed; no earlier stage
and no partition input did). Then the sign-off command ran whole on both tops, ``signoff run
signoff/gyantse_grd.toml -j 7 --record`` and the same with ``gyantse_grd_narrowed.toml``, beside the own checks
of each top (``scripts/signoff.sh``'s commands for one revision: scan shift at the top, the drop, wells, flat
timing and figures). The partitions' whole runs, and their own checks, are run 26's: no partition input differs
between c282186 and 10b69a4. Threads: 4 for the ECO and its route, 7 for each sign-off run.

The ECO stage began at 06:23 while run 26's sign-off runs were still reading the tops' final databases; it
rewrote those (the final stage) only at 07:16 and 07:18, after run 26's last reads (07:06).

Schedule
========

=================================  ==============  ==============================================================
step                               time (UTC)      notes
=================================  ==============  ==============================================================
narrowed top, ECO and final        06:23 to 07:18  hold ECO as in run 26; slew step 06:38 to 07:14 (its route 29
                                                   min)
base top, ECO and final            06:26 to 07:16  hold ECO as in run 26; slew step 06:37 to 07:12 (its route 32
                                                   min)
sign-off run and own checks, base  07:17 to 08:21  own checks 07:18 to 07:48, the drop check again after the
                                                   power item
same, narrowed                     07:18 to 08:21  own checks 07:18 to 07:50
hand-off views and documents       07:35 to 07:58  ``make handoff`` and ``make handoff-docs``, both revisions
=================================  ==============  ==============================================================

The slew step
=============

==========  ================================================================  ========================================
top         drivers changed (slew on the routed database, then on the same      after the new route
            parasitics with the stronger driver)
==========  ================================================================  ========================================
base        ``_22751_`` INVx2 to INVx3 (RVT) on ``kbc_south_q_data[123]``,    0 violations; hold ECO 0 swaps, setup
            303.0 to 218.7 ps                                                 +5.43 ps, hold +2.37 ps; no pin over
                                                                              300 ps
narrowed    ``place4384`` BUFx3 to BUFx6f (LVT) on ``net4379``, 340.1 to      0 violations; hold ECO 0 swaps, setup
            299.7 ps; ``place4583`` BUFx3 to BUFx4 (LVT) on ``net4578``,      +6.33 ps, hold +2.78 ps; no pin over
            300.8 to 281.1 ps; ``place5409`` BUFx2 to BUFx3 (RVT) on          300 ps
            ``net5404``, 310.6 to 259.0 ps
==========  ================================================================  ========================================

The step's own reading of ``net4379`` on run 26's narrowed final data, 340.1 ps, is the sign-off command's figure
to the last digit. Its check, run with a limit of 320 ps on that database and extraction, ended ``SLEW ECO FAIL 1
nets over 320 ps, worst 340.1 ps``; on the ECO's output it ends ``SLEW ECO PASS no signal pin over 300 ps``.

Results
=======

=====================  ============================================  ============================================
level                  base                                          narrowed
=====================  ============================================  ============================================
``grd_lane`` (run 26)  ``SIGNOFF PASS`` (26 passed), +58.3/+9.3 ps   ``SIGNOFF PASS`` (28 passed), +15.7/+8.6 ps
``grd_kernel`` (26)    ``SIGNOFF PASS`` (26 passed), +33.5/+7.8 ps   ``SIGNOFF PASS`` (28 passed), +40.7/+5.4 ps
``gyantse_grd``        ``SIGNOFF OPEN`` (26 passed; open: ir, lvs),  ``SIGNOFF OPEN`` (27 passed; open: ir, lvs),
                       +5.43/+2.37 ps                                +6.33/+2.78 ps
=====================  ============================================  ============================================

Both tops meet every timing, electrical and clock item in both modes at every corner, and pass routing, the
DRC deck, LVS connectivity and every function item; ir and lvs stay open on the rows of ``signoff/pending`` (the
VSS drop at the ``vis_`` input buffers a plain miss, the command's VDD drop model and its well tracing
``tool:`` rows), with the same figures as in run 26. The narrowed top's electrical item, which failed in run 26,
passes::

  slew/func/SS   0 pins over; worst u_drain.tile_tdata[93]$_DFF_P_/D 0.2995 ns (at most 0.32)

The base top's worst slew is 287.3 ps at ``_22760_/Y`` (run 26: 293.4 ps). Setup, hold and port skew::

  base      setup/func/SS  +0.005434 ns, u_drain.read_pointer[0]$_SDFFE_PN0P_/QN to u_drain.tile_tdata[107]$_DFF_P_/D
            hold/func/FF   +0.002369 ns, vis_data[7] to u_input.pin_data[7]$_DFF_P_/D (the same in shift)
            port skew      37.707 ps at FF (at most 47.15 ps)
  narrowed  setup/func/SS  +0.006332 ns, vis_data[41] to u_input.pin_data[41]$_DFF_P_/D
            hold/func/FF   +0.002783 ns, u_drain.g_entry[5].entry[213]$_DFF_P_/QN to u_drain.skid_data[143]$_DFFE_PP_/SI
            port skew      39.318 ps at SS

These are the ECO check's figures to the second decimal (+5.43 and +2.37 ps, +6.33 and +2.78 ps). Clock slew
54.1 ps and 49.9 ps at TT.

Own checks
==========

The tops' own checks ran beside their sign-off runs. The drop check first ran before the sign-off runs had
written their instance power tables and stopped with ``MACRO IR FAIL no instance power table at
.../power/instances.tsv`` in both revisions; it ran again once each run's power item had passed.

=======================  ==================================================  ==================================================
check                    base                                                narrowed
=======================  ==================================================  ==================================================
scan shift (top)         ``PASS``, 24 chains, 1,426 cycles                   ``PASS``, 24 chains, 1,426 cycles
drop                     ``MACRO IR FAIL`` 1.14% at ``input4122`` (VSS);     ``MACRO IR FAIL`` 1.50% at ``input184`` (VSS);
(``check_macro_ir.py``)  VDD 0.61%, macro pins 0.75%                         VDD 0.84%, macro pins 0.75%
wells                    ``WELLS PASS``                                      ``WELLS PASS``
flat timing              setup +5.4 ps (func WC), hold +2.6 ps (func BC);    setup +5.7 ps, hold +2.8 ps; paths into, out of
                         paths into, out of and between partitions: setup    and between partitions: setup +19.9 ps, hold
                         +89.3 ps, hold +37.7 ps                             +27.8 ps
figures                  ``FIGURES DONE``: SLVT lane 24.2%, kernel 13.3%,    ``FIGURES DONE``: SLVT lane 23.1%, kernel 13.2%,
                         top 0%, block 17.9%                                 top 0%, block 17.3%
=======================  ==================================================  ==================================================

The pin comparison on both revisions' final databases reads ``PINS PASS`` (66 west, 268 east and 51 south pins
the same, 83 north pins in order). The four-state check, which reads the RTL alone, is run 26's (``PASS``).

Hand-off
========

``make handoff`` and ``make handoff REVISION=narrowed`` rebuilt the tops' hand-off views from this run's final
data (the partitions' were up to date), and ``make handoff-docs`` for each revision wrote the pin lists (unchanged)
and the port budgets (``doc/port_budgets_base.rst``, ``doc/port_budgets_narrowed.rst``) from them and from this
run's flat timing.

Not done
========

- The VSS drop at the ``vis_`` input buffers at the west end of the centre channel is not mended (1.14% and
  1.50% against 1%).
- The partitions' sign-off runs were not repeated: their inputs are the same as in run 26.
