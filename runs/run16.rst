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
