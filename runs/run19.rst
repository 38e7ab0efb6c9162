=====================================================================
Run 19: the mended RTL at the frozen outline, signed off
=====================================================================

Run 19 lays out the RTL with the four store-order, late-store, APB and park mends and with the
late-store register's MSHR kept one-hot in flops (6aa79f8), on the flow that keeps the frozen
outline (``CORE_OUTLINE``, 5235b7e). Its sign-off run ends SIGNOFF PASS and the project's own
checks pass on its ECO database, so it signs off the current RTL.

How it was built
================

``make signoff SIGNOFF_ARGS="--record -j 14"`` started at 03:56 in a clean checkout of 6aa79f8,
with ``build`` a link to an empty folder. Before the command's stage was reached the checkout was
brought to 5e20477, which changes only the README and the run records; the flow, constraints,
RTL and bench read none of them. The flow reached global route at 05:17 (1 h 21 min) and saved
``5_1_grt.odb``. The machine's session ended while the detailed router was in its first pass, and
every process stopped with it.

In the next session, in the same checkout and build, the rest of ``make signoff``'s recipe ran
from that saved database, the same commands in the same order:

.. code-block:: text

   make resume-route
   make eco
   signoff run signoff/sebastopol_mshr.toml --record -j 14
   make own-checks DATABASE=build/flow/results/asap7/sebastopol_mshr/eco/6_final.odb

``resume-route`` starts detailed routing from ``5_1_grt.odb`` as ``route`` would have after global
route, with the same threads (12) and seed (7). The resumed part took 2 h 20 min: detailed
routing 58 min (06:02 to 07:00, peak 39.1 GB), the clean-up stage, fill and the ECO to 07:07, the
flow's final report and GDS to 07:16, the sign-off run 54 min (3,224 s, 07:16 to 08:09), and the
own checks 8 min.

Build
=====

==========================================  ======================  ======================
Stage and figure                            Run 17                  Run 19
==========================================  ======================  ======================
Synthesis, cells (sign-off run)             86,881                  86,887
Synthesis, SLVT share                       38%                     29.9%
Floorplan, core                             225.02 x 140.67 um      224.748 x 140.67 um
                                                                    (frozen)
Global placement, SLVT share                --                      21.4%
Global route, setup / overflow              +24.18 ps / 0           +4.05 ps / 0
Global route, fanout misses, buffers        94, 406 in 198 nets     72, 470 in 248 nets
Global route, hold buffers                  229                     121
Detailed route, violations by pass          46,206, 9,993, 7,983,   46,673, 8,929, 7,119,
                                            338, 21, 4, 4, 0        307, 18, 3, 3, 0
Detailed route, wire                        994,695 um              1,026,120 um
Routed, extracted, setup WNS                 -9.62 ps               -26.76 ps
ECO                                         14 swaps, +12.11 ps     114 swaps, +10.04 ps
ECO check, hold at FF                       PASS, +6.05 ps          PASS, +9.02 ps
==========================================  ======================  ======================

The clock tree added 7,741 hold buffers. Detailed routing ended clean after its eighth pass, so
the clean-up stage had nothing to route and found no antenna violation.

Setup from global route to the routed extraction fell by 30.8 ps, inside the 23 to 43 ps of runs
14 to 17. The ECO's first round swapped 113 cells to SLVT on the 130 endpoints below its 10 ps
margin and reached +6.8 ps; its second swapped one more and reached +10.0 ps. No swap was taken
back for hold. The swaps are listed in the ECO's ``eco_vt_swaps.rpt`` (114 rows).

Sign-off run
============

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  bench        14 of 14 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  lvs          7 of 7 items passed, 319 s
   PASS  crossings    19 of 19 items passed, 598 s
   PASS  power        5 of 5 items passed, 605 s
   PASS  gatesim      18 of 18 items passed, 630 s
   PASS  macros       11 of 11 items passed, 681 s
   PASS  mutants      2 of 2 items passed, 711 s
   PASS  drc          3 of 3 items passed, 713 s
   PASS  ir           2 of 2 items passed, 751 s
   PASS  parasitics   3 of 3 items passed, 789 s
   PASS  electrical   31 of 31 items passed, 790 s
   PASS  slack        105 of 105 items passed, 795 s
   PASS  corners      20 of 20 items passed, 795 s
   PASS  rtl          7 of 7 items passed, 911 s
   PASS  constrained  40 of 40 items passed, 3214 s
   PASS  clocks       55 of 55 items passed, 3214 s
   PASS  exceptions   3 of 3 items passed, 3214 s
   PASS  routing      6 of 6 items passed, 3221 s
   PASS  sdc          49 of 49 items passed, 3224 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS sebastopol_mshr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``goals`` passes the die area at 33,181 um2 (at most 33,200). The bench check ran all nine runs,
``test=hazards`` among them, and the gate-level check ran the nine on the synthesized and on the
final netlist from four initial states each (18 items). ``record`` wrote 19 figures to
``runs/signoff.csv`` and compares nothing; the file in ``runs/`` is that output. The own checks:

.. code-block:: text

   scan_shift: PASS (3230 shift cycles)
   xprop_reset: PASS
   vt_share: PASS: SLVT 20.3% of 97494 cells (limit 28%)
   floorplan check: 0 failed
   signoff: eco 0, signoff run 0, own checks 0

==========================================  ======================  ======================
Figure                                      Run 17                  Run 19
==========================================  ======================  ======================
Setup WNS at SS, func, capture, bist, tap   +12.1 ps                +10.0 ps
Setup WNS at TT / FF / shift at SS          +170.0 / +243.2 /       +155.5 / +223.6 /
                                            +789.9 ps               +806.3 ps
Hold WNS at SS / TT / FF                    +15.4 / +13.2 / +6.1    +25.7 / +18.7 / +9.6
                                            ps                      ps
Worst slew, SS / FF (limit 320 ps)          314.5 / 306.6 ps        292.9 / 292.0 ps
Worst load (limit 23.04 fF)                 20.9 fF                 15.6 fF
Clock slew at TT, skew, insertion at SS     23.9, 38.3, 334 ps      32.0, 57.1, 339 ps
Power at the workload (TT)                  120.6 mW                120.9 mW
Static drop, VDD / VSS (limit 2.4%)         2.27% / 2.39%           2.37% / 2.13%
Die                                         33,220 um2              33,181 um2
Placed cells, SLVT share                    96,393, 27.0%           97,494, 20.3%
Utilization, routed                         51.1%                   51.6%
==========================================  ======================  ======================

The worst setup path at SS runs from ``park_entries.align_buffer_index[0]`` to
``writeback.g_group[1].group_data[244]``, from a register of the park table into the
write-back group's data (run 17's worst ran from the park table's valid bits to a parked-record
SRAM's address). The worst hold at FF (+9.6 ps) runs from ``loads.park_record[93]`` to
``wd_in[29]`` of parked-record SRAM 1, whose hold time comes from a typical-only model; in bist
mode the worst is +9.9 ps from the port ``lsu_ld_line[38]``. The worst VDD point (16.6 mV, 2.37%)
is a hold cell beside staging data SRAM 0 at (105.7, 54.3) um, and the worst VSS point (14.9 mV)
``sram_clock_buffer_6``, the clock buffer of staging data SRAM 2. Against run 17 the slew and
VSS margins grew and the VDD margin shrank to 0.03 points (2.37% against 2.4%). Nothing was
changed to move them.

Hand-off views
==============

``make views THREADS=4`` wrote the views of run 19's ECO database in 528 s, while the sign-off run
ran: GDS, LEF, netlist, SPEF, an SDC for each of the five modes, and Liberty for the slow and the
fast corner, each corner in a session of its own. The fast model's clock-to-output at the
smallest load is 246 ps against 411 ps in the slow one.
