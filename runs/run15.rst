======================================
Run 15: slew at the fast corner
======================================

Run 14's sign-off run left one item open: slew on ``net15109``, a ``BUFx10`` (``place15110``)
driving 80 NAND2 and OA21 inputs, read 344.8 ps at FF and 326.0 ps at SS against Liberty's 320 ps.
This record gives the cause, the fix in the flow, the ECO's own check, and run 15, built from
synthesis by ``make signoff`` in a clean checkout of 47b8b93.

Cause
=====

Two separate faults hid the miss from the flow.

The ECO's sessions read the routed SPEF once, with both corners loaded. That read reached the
slow corner only. On run 14's final database, in the flow's two-corner session:

.. code-block:: text

   read_spef 6_final.spef                           _110237_/A ^ 234.95:325.98 v 231.97:310.61
   read_spef -corner slow, then -corner fast        _110237_/A ^ 255.06:344.85 v 245.46:338.14

With a read for each corner the session gives sign-off's figures: 344.85 ps at FF and 325.98 ps at
SS on that pin, and hold +8.29 ps at FF, where sign-off read +8.3 ps and the ECO had read +6.11 ps.
``flow/eco_extract.tcl`` and ``flow/eco_vt.tcl`` now read the SPEF once for each corner.

The repair after global route works from the global route's estimate, and that estimate reads
nets with many loads light. It gave 219 ps at the same pin at FF (221 ps at SS), under the 240 ps
that the 25 ps slew margin leaves, and routing gave 345 ps. The loads of ``net15109`` lie within
23 um by 4 um. The routed wire has 13.2 fF against an estimate of 15.8 fF, so the difference is
the resistance of a wire that reaches 80 pins on the lower layers. Over run 14's pins that routed
above 200 ps, the ratio of routed to estimated slew at FF was:

==================  ======  ========  =======
Loads on the net    Nets    Median    Largest
==================  ======  ========  =======
up to 48            66      1.24      1.47
49 to 64            1       1.25      1.25
more than 64        13      1.34      1.91
==================  ======  ========  =======

The slew margin covers a ratio of 1.33 at the limit. Of run 14's 28,673 signal nets with three
pins or more, 88 have more than 64 loads. The probes that gave these figures ran in ORFS sessions
on run 14's ``5_1_grt.odb`` (``estimate_parasitics -global_routing``) and ``6_final.odb`` (the
SPEF read for each corner), with ``set_max_transition`` lowered so that every pin above 120 ps and
200 ps was listed.

Fix
===

``flow/grt_pre.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) sets a fanout limit of 64 for the repair after
global route, which then buffers the nets above it. Stages up to the clock tree are unchanged, and
run 15's databases up to ``3_place.odb`` are bit for bit run 14's. The global-route stage on run
14's clock-tree database, run on its own before run 15, gave:

==========================================  ======================  ======================
Global route, the stage's own report        Run 14                  Run 14's tree, limit 64
==========================================  ======================  ======================
Fanout misses repaired                      --                      89
Buffers inserted by repair_design           160 in 94 nets          384 in 180 nets
Setup WNS / TNS                             +25.00 ps / 0           +23.83 ps / 0
Hold WNS                                    +13.89 ps               +13.89 ps
Hold buffers                                91                      130
Overflow                                    0                       0
Instances                                   101,446 (51.1%)         101,693 (51.3%)
Stage time                                  19.6 min                30.0 min
==========================================  ======================  ======================

Setup repair ended at +25.5 ps and power recovery then took it to +23.8 ps, 1.2 ps under the
margin.

The ECO's own check
===================

``flow/eco_vt.tcl`` now checks its result on the routed parasitics of both corners: setup and
hold met, and no slew or capacitance miss. It writes the verdict to ``eco_check.rpt``, and
``make eco`` fails on it after the GDS, so that the databases are there to be read. ``make
signoff`` runs the command and the project's own checks also when the ECO's check fails, and
fails with any of the three. On run 14's routed database the check failed, as it must:

.. code-block:: text

   [INFO FLW-0761] ECO: 38 cells swapped to SLVT, 0 taken back for hold.
   [INFO FLW-0763] ECO check: FAIL, 26 slew misses.
   setup 10.92 ps, hold 8.29 ps, 26 slew misses, 0 capacitance misses
   FAIL: 26 slew misses
   make: *** [Makefile:102: eco] Error 1

The swaps were the same 38 as in run 14's ECO. Hold before and after them read +8.29 ps, where
the single read had given +6.11 ps.

Run 15
======

Run 15 started from synthesis by ``make signoff SIGNOFF_ARGS="--release --record"`` in a clean
checkout of 47b8b93 with an empty build folder, at 03:09. Its databases up to the clock tree are
run 14's bit for bit (``1_synth.odb`` to ``4_cts.odb`` by SHA-1), and its global route gave the
same figures as the trial above.

==========================================  ======================  ======================
Stage and figure                            Run 14                  Run 15
==========================================  ======================  ======================
Global route, setup WNS / TNS               +25.00 ps / 0           +23.83 ps / 0
Global route, hold WNS                      +13.9 ps                +13.9 ps
Global route, instances                     101,446 (51.1%)         101,693 (51.3%)
Detailed route, violations by pass          47,380, 9,699, 8,287,   45,923, 9,091, 7,636,
                                            353, 36, 7, 7, 0        247, 24, 4, 4, 0
Detailed route, wire                        983,947 um              985,797 um
Detailed route, time and peak (12 threads)  55 min, 38.6 GB         57 min, 40.0 GB
Routed, extracted, setup WNS / TNS          -18.40 ps / -30.68 ps   +0.35 ps / 0
Routed, hold WNS at FF (SPEF per corner)    +8.29 ps                +3.19 ps
After the ECO, setup WNS                    +10.92 ps, 38 swaps     +10.82 ps, 13 swaps
ECO check                                   FAIL, 26 slew misses    PASS
HB delay cells, final                       7,744                   7,712
==========================================  ======================  ======================

Run 14's routed hold is the figure with the SPEF read for each corner (above); its ECO had read
+6.11 ps. The flow's final report still reads the SPEF once (ORFS's ``final_report.tcl``) and
gives +1.36 ps of hold for run 15, which is the single read's figure, not sign-off's. The ECO's
log:

.. code-block:: text

   Before the swaps:
   worst slack max 0.35
   worst slack min 3.19
   tns max 0.00
   [INFO FLW-0760] ECO: round 1, 13 endpoints below the margin, 13 cells swapped to SLVT, worst slack 10.8 ps.
   [INFO FLW-0761] ECO: 13 cells swapped to SLVT, 0 taken back for hold.
   [INFO FLW-0763] ECO check: PASS.
   setup 10.82 ps, hold 3.19 ps, 0 slew misses, 0 capacitance misses

The project's own checks then passed on the ECO's ``6_final.odb``:

.. code-block:: text

   scan_shift: PASS (3220 shift cycles, log /var/cache/sebastopol-run15/own_checks/scan_shift/vvp.log)
   xprop_reset: PASS (log /var/cache/sebastopol-run15/own_checks/xprop/vvp.log)
   vt_share: PASS: SLVT 18.0% of 96671 cells (limit 28%)
   floorplan check: 0 failed

The command itself did not run inside ``make signoff``: it refuses ``--release`` together with
``--record``.

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   signoff: eco 0, signoff run 2, own checks 0

``make signoff`` took 2 h 27 min and failed on that refusal alone.

A sign-off run with ``--record`` alone then started on run 15's database. It had passed every
check up to the tap mode's timing audit, among them electrical (31 of 31), slack (105 of 105), ir,
drc, lvs, gatesim, mutants and coverage, when the machine was shut down, and its report was lost.
Run 16 (runs/run16.rst) builds the same flow again and makes that run.
