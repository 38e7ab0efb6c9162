============================================================
Run 16: run 15's flow again from a clean checkout, recorded
============================================================

Run 15 ended its build (runs/run15.rst), and its full sign-off run with ``--record`` had passed
every check up to the tap mode's timing audit when its machine was shut down. That run's report
was lost with the machine, and ``runs/signoff.csv`` still held run 14's figures. Run 16 builds the
same flow again from synthesis on a new machine, by ``make signoff SIGNOFF_ARGS="--record -j 14"``
in a clean checkout of b70181a with an empty build folder, started at 06:56. Between 47b8b93 (run
15) and b70181a only a comment in ``flow/grt_pre.tcl``, ``runs/`` and ``doc/`` changed. The
README's figures come from this run.

The same layout as run 15
=========================

Every figure that both runs report is equal:

==========================================  ======================  ======================
Stage and figure                            Run 15                  Run 16
==========================================  ======================  ======================
Global route, fanout misses, buffers        89, 384 in 180 nets     89, 384 in 180 nets
Global route, hold buffers                  130                     130
Detailed route, violations by pass          45,923, 9,091, 7,636,   45,923, 9,091, 7,636,
                                            247, 24, 4, 4, 0        247, 24, 4, 4, 0
Detailed route, wire                        985,797 um              985,797 um
Routed, extracted, setup WNS / hold WNS     +0.35 ps / +3.19 ps     +0.35 ps / +3.19 ps
ECO                                         13 swaps, +10.82 ps     13 swaps, +10.82 ps
ECO check                                   PASS                    PASS
==========================================  ======================  ======================

The routing picture of run 16's ECO database (``final_routing.webp.png`` of the flow variant
``eco``, scaled to 900 pixels) is pixel for pixel ``runs/routed.png`` from run 15. The pictures
in ``runs/`` are therefore left as they are.

The machine was slower. With the same threads (the flow's 8, twelve for detailed routing), global
route took 67 min against 30, detailed routing 99 min against 57 (peak 39.9 GB), and ``make
signoff`` reached the command at 11:25, 4 h 29 min after its start, against 2 h 27 min for run
15. The CI run (``.ci/run`` in a fresh clone) ran beside the flow's synthesis and placement, and
passed in 44 minutes.

Views
=====

``make views THREADS=4`` on run 16's ECO database, beside the sign-off run, wrote every view in
948 s. The Liberty models give ``l2_req_valid`` a clock-to-output of 543 to 775 ps at the slow
corner and 316 to 421 ps at the fast one over the model's loads, each corner from a session of
its own. These are run 15's figures too.

Sign-off run
============

The command ran inside ``make signoff`` from 11:25 with ``--record -j 14`` and ended at 13:06:

.. code-block:: text

   PASS  electrical   31 of 31 items passed, 1128 s
   PASS  slack        105 of 105 items passed, 1135 s
   PASS  ir           2 of 2 items passed, 1177 s
   PASS  routing      6 of 6 items passed, 5848 s
   PASS  clocks       55 of 55 items passed, 5986 s
   PASS  sdc          49 of 49 items passed, 6000 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sebastopol_mshr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The five timing audits at SS, one for each mode and one thread each, took most of the 100
minutes. Against run 14's record, run 16 changed these figures: setup +10.92 to +10.82 ps, hold
+8.29 to +3.19 ps (at FF), cell area 13,156.4 to 13,209.5 um2, wire 983,947 to 985,798 um and
power 120.05 to 120.12 mW.

==========================================  ======================
Figure                                      Run 16, sign-off run
==========================================  ======================
Setup WNS at SS, func / capture and tap     +11.0 ps / +10.8 ps
Setup WNS at TT / FF                        +164.4 ps / +227.2 ps
Hold WNS at SS / TT / FF                    +24.0 ps / +17.0 ps / +3.2 ps
Worst slew, SS / FF (limit 320 ps)          274.8 ps / 261.9 ps
Clock slew at TT, skew, insertion at SS     31.4 ps, 46.7 ps, 335 ps
Power at the workload                       120.1 mW (SRAMs 72.9)
Static drop, VDD / VSS                      2.08% / 2.24%
Cells placed, utilization                   96,671, 51.3%
==========================================  ======================

The worst hold path at FF runs from ``stores.stage_data[168]`` through ``place15600`` (BUFx2) and
the test collar's ``_514_`` and ``_515_`` to ``wdata_in[40]`` of ``g_staging[2].data_ram``,
against the SRAM's 50 ps hold time. No pin misses slew at any corner, where run 14 missed on 26
pins of one net at FF.

The project's own checks then passed on the ECO's ``6_final.odb``, and ``make signoff`` passed,
6 h 29 min after its start:

.. code-block:: text

   scan_shift: PASS (3220 shift cycles, log /var/cache/sebastopol-run16/own_checks/scan_shift/vvp.log)
   xprop_reset: PASS (log /var/cache/sebastopol-run16/own_checks/xprop/vvp.log)
   vt_share: PASS: SLVT 18.0% of 96671 cells (limit 28%)
   floorplan check: 0 failed
   signoff: eco 0, signoff run 0, own checks 0

``runs/signoff.csv`` is the record that this run wrote. The release run (``signoff run
signoff/sebastopol_mshr.toml --release``) compares with it and has not been made yet.
