=======================================================
Run 13: the rail stacks narrowed, routing in two stages
=======================================================

Run 12's detailed route was killed for memory with 72 violations left, all on M3
(``run11.rst``, "Run 12's detailed route"). This record places those violations against the
grid, narrows the grid's via stacks for run 13, and splits detailed routing so that a database
is saved before the router's memory-hungry passes.

The violations are the rail stacks' M3 pads
===========================================

``scripts/drc_supply_shapes.py`` reads one of the router's progress reports and the database the
router started from (run 12's ``5_1_grt.odb``), and finds for each violation between a signal
and VDD or VSS the nearest shape of that supply net on the violation's layer. On the reports
after pass 5 and pass 10:

==========  ==========  ====================  ===========================================
Pass        Violations  Against VDD or VSS    Nearest supply shape
==========  ==========  ====================  ===========================================
5           271         245                   245 touch the M3 pad of a ``VIA34_1_8_58_52``
10          81          81                    81 touch the M3 pad of a ``VIA34_1_8_58_52``
==========  ==========  ====================  ===========================================

Every violation against a supply net touches (gap 0) the bottom pad of the V3 array in a stack
from the M2 rails to the M5 straps. The grid of trial K has 18,927 such stacks; each puts two
pads on M3, the V2 array's top pad (0.378 by 0.028 um, 11 cuts) and the V3 array's bottom pad
(0.392 by 0.034 um, 8 cuts), across about eleven of M3's vertical tracks, at every rail under
every M5 strap. The script stops on a report line that it cannot read (seen on a report with
one malformed entry).

Grid K2: two cuts a level
=========================

``flow/pdn.tcl`` now limits the stacks from the rails to M5 to two cuts a level
(``add_pdn_connect -layers {M2 M5} -max_columns 2``). In run 13's floorplan the V2 array's top
pad is 0.054 um wide and the V3 array's bottom pad 0.080 um, two to three of M3's tracks at its
0.036 um pitch. The grid trial (``flow/grid_trial.tcl``) rebuilt run 12's ``4_cts.odb`` grid with each
variant. No sign-off power report of the current design exists on this machine, so each
instance drew a stand-in power (``scripts/stand_in_power.py``: 90 mW of standard cells by cell
area, 8 mW for each SRAM), the same for all three; the drops compare the grids and are not the
layout's own, which are higher than with run 9's power because the stand-in is larger:

=============================  ==========  ==========  ===================================
Rail stacks to M5              VDD worst   VSS worst   Stacks (VDD / VSS)
=============================  ==========  ==========  ===================================
K, full arrays (runs 11, 12)   13.2 mV     15.6 mV     9,453 / 9,474
K3, three cuts a level         13.2 mV     15.6 mV     9,453 / 9,474
K2, two cuts a level (run 13)  13.2 mV     15.7 mV     9,479 / 9,474
=============================  ==========  ==========  ===================================

In percent of 0.7 V: 1.88% and 2.23% for K, 1.89% and 2.24% for K2. The cuts of the rail stacks
carry little of the drop; the current spreads through M5 to M9 above them.

Routing in two stages
=====================

Detailed routing stops after pass 12 (``DETAILED_ROUTE_END_ITERATION = 12`` in
``flow/config.mk``), below the first stubborn-tiles pass that killed run 12, and saves
``5_2_route.odb``. ``make resume-route`` keeps it as ``5_2_route_pass12.odb`` and runs the
clean-up stage (``make resume-route-cleanup``, ``flow/route_cleanup.tcl``) from that copy in a
session of its own: four threads, up to pass 30, then antenna repair, which the router's own
stage now skips (``SKIP_ANTENNA_REPAIR_POST_DRT = 1``) since each round re-runs the router.
Detailed routing now takes twelve threads (``ROUTE_THREADS`` in the Makefile), the other stages
eight.

Run 12's route repeated, then stopped
=====================================

Run 12's ``5_1_grt.odb`` went to detailed routing again with the two-stage settings, eight threads.
Its first two passes repeated run 12's to the violation (61,101 and 19,026), so the router is
repeatable at a fixed thread count. It was stopped in its third pass once run 13 had reached
global route: every pass of run 12 would have routed against the wide pads.

Run 13 through global route
===========================

Run 13 is run 11's synthesized netlist (``1_synth.odb``, RTL 750c229) from the floorplan on with
grid K2, beside the repeated route, with the flow's settings otherwise unchanged. Figures are the
stages' own reports:

=====================================  ================  ================
Stage and figure                       Run 11, 12 (K)    Run 13 (K2)
=====================================  ================  ================
Detailed placement, HPWL               891,364 um        855,856 um
Detailed placement, setup WNS          +2.5 ps           -27.3 ps
Detailed placement, instances          93,252 (47.8%)    92,498 (47.6%)
Clock tree, instances                  95,678            94,874
Global route, M3 resource              932,103           1,045,133
Global route, extra iterations         20                12
Global route, router's time            37 min            22 min
Global route, wire before repair       1,317,134 um      1,254,766 um
Global route, setup WNS / TNS          +0.48 ps / 0      +0.09 ps / 0
Global route, hold WNS                 +8.8 ps           +10.3 ps
Global route, instances                105,870 (52.5%)   104,679 (52.0%)
Global route stage, wall time          71 min            55 min
=====================================  ================  ================

With M3 12% wider in the global router's count, placement came out with 4% less wire and global
route with 5% less, and the global router cleared overflow in 12 extra iterations instead of 20.
The placer sees the grid only through its routability estimate, which is the likely reason the
placements differ at all; that was not traced further. Setup at detailed placement came out 30 ps
worse than run 11's; after the repair that follows global route it is met (+0.09 ps) on the
flow's constraints. The 44 ``PDN-0110`` warnings of the floorplan (no M4 to M5 via at the edges
of the SRAMs' supply bars) are the same in both grids, and the grid check finds every shape of
both nets connected.

Run 13's detailed route and final database
==========================================

``make resume-route`` then ``make resume-final`` on run 13's ``5_1_grt.odb``, alone on the
machine, twelve threads:

=========  ===============  =================  =======
Pass       Kind             Violations after   Minutes
=========  ===============  =================  =======
0          optimization     47,183             32
1          optimization     10,084             36
2          optimization     8,252              26
3          optimization     434                15
4          optimization     30                 3
5 to 7     guides tiles     11, 10, 10         1, 0.3, 0.3
8          stubborn tiles   0                  6
=========  ===============  =================  =======

.. code-block:: text

   [INFO DRT-0195] Start 8th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 2:06:21[h:]min:sec. CPU time: user 80911.28 sys 1451.54 (1086%). Peak memory: 40714076KB.

The route ended clean after 9 passes in 2 h 06 min (run 12: 72 violations after 13 passes in
5 h 13 min on eight threads; the thread counts differ, so only the passes compare directly).
After pass 3 run 13 had 434 violations where run 12 had 2,005 and run 9 238. The stubborn-tiles
pass that ran out of memory in run 12 took 6 minutes here on ten violations; the process peaked
at 40.7 GB. With no violations left, the clean-up stage skipped its route (``Violations left by the
route stage ... 0``), found no antenna violation and wrote ``5_2_route.odb``. Fill, the final
report (12.5 min) and the GDS followed. The routed design has 1,062,298 um of wire and 1,294,238
vias.

The flow's final report, on its constraints with both corners and extracted parasitics:

==========================  ==============================================================
Setup WNS / TNS             -81.7 ps / -11,164 ps (slow corner)
Hold WNS                    +6.5 ps
Slew, capacitance, fanout   no violation
Instances                   104,679 (52.0%), 13,604 um2 of standard cells
Power (flow's estimate)     187 mW
==========================  ==============================================================

Setup was met at global route (+0.09 ps) and lost 82 ps in routing, as run 9 lost 14 ps from
-49 ps. The worst path is the free-entry search, ``park_entries.entry_ready[109]`` to
``park_entries.picked_index_q[0]``, 1,310 ps of arrival against 1,229 ps required, through
fourteen nets (``6_finish.rpt``). The next is the reset from ``rst_n`` into
``park_entries.parked_count[93]`` (-15.6 ps).

The project's own checks on ``6_final.odb`` (``make own-checks``) all pass: the scan shift
simulation through the 16 chains (3,220 shift cycles, no mismatch), the four-state reset
simulation, the SLVT share (13.4% of 99,657 cells, limit 28%) and the floorplan check (chains of
794 and 795 flops, within 1%).

``runs/routed.png`` is now run 13's routed block, the flow's ``final_routing`` picture scaled to
900 pixels.

Sign-off checks on run 13's final database
==========================================

Three groups of the sign-off command ran on ``6_final.odb`` and ``6_final.gds`` side by side, each
with its own output folder (``signoff run signoff/sebastopol_mshr.toml --only GROUPS --out ...``).
The full run, with the timing audit, has not run on this layout.

==================  =========  ===================================================================
Checks              Time       Result
==================  =========  ===================================================================
power, ir           8, 13 min  power passes (121.0 mW at the workload, 72.9 mW of it the SRAMs);
                               drop 2.27% on VDD (15.9 mV at ``sram_clock_buffer_4``) and 2.26% on
                               VSS (15.8 mV), within 2.4%. The check failed only on its two
                               pending rows, which nothing failed under any more; they are removed.
drc, lvs            22, 5 min  DRC passes, 3 of 3, with the deck on 69 of the die's 345 windows
                               (124,288 markers in 17 rules that stock blocks break too are not
                               judged); LVS passes, 7 of 7 (the kit has no LVS deck: the GDS's metal
                               and vias are traced to the cells' pins)
slack, electrical   15 min     hold met in every mode at every corner (+7.7 ps worst); setup at SS
                               -81.7 ps in func, capture, bist and tap (628 to 662 of about 26,500
                               endpoints, -10.9 ns in all), met in shift; slew, capacitance and
                               port buffers pass, and the two electrical pending rows are removed
==================  =========  ===================================================================

The drop is inside its limit by 0.13%, and the SRAMs' share rests on their Liberty and the 3.5 mW
that the specification gives each, so it is an estimate with little margin. The worst setup path
is the one in the flow's report, and sign-off's figure equals it to the picosecond.

The first full sign-off run on run 13, unread
=============================================

``signoff run signoff/sebastopol_mshr.toml --record -j 12`` then ran on run 13's final database,
alone on the machine. The timing audit of each mode took about 65 minutes, and the run went on to
its record: ``runs/signoff.csv`` is the one it wrote (setup -81.7 ps, hold +7.7 ps, 121.0 mW,
1,062,300 um of wire, 143,151 timed endpoints of which 10,933 under 29 exceptions). Its report and
log were lost with the machine before the timing audit's groups had been read, so this record
has only what was read while it ran:

=============================================  ============================================
Groups                                         Result, as read during the run
=============================================  ============================================
lock, placement, size, structure, grid         pass (structure lists the 2 lockup latches
                                               and 24 unread inputs)
design, bench, coverage, equiv, gatesim        pass: 14, 13, 3, 6 and 16 checks
macros, lvs, crossings, parasitics             pass: 11, 7, 19 checks and parasitics
electrical, corners, mutants, power, drc       pass: 31, 20, 2, 5 and 3 checks (drc on 69 of
                                               345 windows)
rtl, ir, routing                               pass: 7, 2 and 6 checks
slack                                          open, 101 of 105: setup -81.7 ps in func,
                                               capture, bist and tap, as in the pending rows
rebuilt, frozen, antenna                       not applicable
clocks, sdc, constrained, exceptions           not read
goals, levels, faults, the run's verdict       not read
=============================================  ============================================

With setup open the verdict was not SIGNOFF PASS. The pending rows for ``clocks`` and
``exceptions`` kept run 9's figures, since their run 13 results were not read. The full run was
repeated on run 13 built again (below).

The ECO on run 13
=================

A trial of the ECO's repair alone, in a scratch session that was not kept, read run 13's
``5_route.odb`` with the final report's SPEF and ran the repairs of ``flow/eco.tcl`` without
routing. Setup went from -81.68 ps to +5.02 ps (TNS 0) with 443 instances resized, 75 of them
up and 368 to a faster threshold voltage, and hold from +6.47 ps to +14.02 ps with 4 hold
buffers. The worst path left ends at ``writeback.g_group[2].group_data[91]`` (+5.0 ps), from the
read data of ``g_parked[2].record_ram``. A first trial without ``global_route -start_incremental``
crashed in the global router's database callbacks (SIGSEGV in ``GRouteDbCbk::instItermsDirty``).

``make eco`` then repaired the same way, legalized 723 cells with the 99,600 unchanged ones
locked, and stopped in the incremental global route:

.. code-block:: text

   [INFO FLW-0741] ECO: 329 cells swapped in place, 1511 nets touched, 0 wires removed.
   [ERROR GRT-0116] Global routing finished with congestion.

The flow's own global route of run 13 ended without overflow after 12 extra iterations. In the
ECO the incremental router routes the touched nets against a grid that holds every other net's
routed wires, and no congestion report was written. None of the touched nets had a wire left to
remove: the incremental router's callbacks had already dropped them as the repair and the
legalization changed their pins. ``flow/eco.tcl`` now allows congestion in both incremental
calls (and gives them the flow's resistance-aware layer choice, which each call sets anew); the
detailed router routes the touched nets, its violations are counted at its end, and sign-off's
drc judges the result.

Run 13 repeated on a new machine
================================

The build folder did not survive the move to a new machine, so run 13 was built again from the
committed files (``make route`` then ``make resume-final``, at commit 8a18346, whose changes since
run 13 touch only the ECO). Synthesis ran again rather than reusing run 11's netlist. Each stage
gave run 13's figures: detailed placement -27.34 ps and -402.89 ps of TNS on 92,498 instances,
94,874 after the tree, global route 1,254,766 um with 12 extra iterations and +0.09 ps and
+10.3 ps, the detailed router's counts after each pass (47,183, 10,084, and so on to 0 in pass 8),
and in the final report -81.68 ps and -11,164.18 ps of setup and +6.47 ps of hold. The flow is
repeatable from the committed files at these thread counts.

This machine is faster. The stages' own times, eight threads and twelve for detailed routing:

=================================  ==========  ===========
Stage                              Wall time   Peak memory
=================================  ==========  ===========
Synthesis (Yosys)                  2 min       0.6 GB
Floorplan with grid                2.5 min     1.9 GB
Global placement                   6.6 min     2.0 GB
Repair and detailed placement      4.9 min     1.6 GB
Clock tree                         13.9 min    2.6 GB
Global route with repair           22.3 min    4.4 GB
Detailed route                     62 min      41.0 GB
Fill, final report, GDS            8 min       4.6 GB
=================================  ==========  ===========

From synthesis to GDS took 2 h 05 min (14:07 to 16:12).

``make own-checks`` on the rebuilt ``6_final.odb`` passes as before, in 7.7 minutes: the scan
shift simulation of the 16 chains (3,220 shift cycles, 2,423 compares a chain, no mismatch), the
four-state reset simulation, the SLVT share (13.4% of 99,657 cells) and the floorplan check
(chains of 794 and 795 flops, 0.13% apart). ``make views`` wrote the hand-off views from it in
9 minutes, each corner in a session of its own.

The full sign-off run on run 13, built again
============================================

``signoff run signoff/sebastopol_mshr.toml --record -j 10 --out build/signoff/full13r`` on the
rebuilt final database, with the ECO's sessions beside it (two of their detailed routes were
killed for memory, below), took
82 minutes (16:12 to 17:34); each mode's timing audit took about 32 minutes, four at a time. Its
last lines:

.. code-block:: text

   OPEN  slack        101 of 105 items passed, 838 s
   FAIL  exceptions   3 of 4 items passed, 4887 s
           fail pending/*: nothing fails under the pending row sebastopol_mshr:exceptions: remove the row
   FAIL  clocks       55 of 56 items passed, 4888 s
           fail pending/*: nothing fails under the pending row sebastopol_mshr:clocks: remove the row
   PASS  constrained  40 of 40 items passed, 4888 s
   PASS  sdc          49 of 49 items passed, 4900 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL sebastopol_mshr (not signed off): 25 passed; failed: clocks, exceptions; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the design passes but setup: the 25 that passed are lock, placement, size,
structure, design, grid, bench, crossings, coverage, equiv, lvs, macros, power, gatesim,
parasitics, electrical, corners, drc, ir, mutants, rtl, routing, constrained, sdc and goals.
``clocks`` and ``exceptions`` failed only on their pending rows from run 9, under which nothing
fails any more; the rows are removed. The clock tree's figures: clock-pin slew at typical 24.9 ps
(limit 60; run 9 read 96.1 ps), skew 43.7 ps, registers on port paths within 18.0 ps of the mean,
insertion 361 ps at SS. The exceptions are those that the early run had passed on the same SDC:
29, over 10,933 of 143,151 timed endpoints. ``slack`` is open on the four pending setup rows:
-81.7 ps at SS in func, capture, bist and tap; shift meets setup (+801 ps), every mode meets
setup at TT (+92.7 ps) and FF (+167 ps), and hold is met everywhere (+7.7 ps at FF, +27.0 ps at SS).
The run wrote ``runs/signoff.csv``, equal figure for figure to the one the unread run had written.

With the two rows removed and nothing else changed, the run's failures are all pending, which
the tool reports as SIGNOFF OPEN; that verdict itself has not been seen, since the run was not
repeated after the removal.

The ECO on run 13 built again
=============================

With congestion allowed, ``make eco`` on the rebuilt database repaired as the trial had (setup
+5.03 ps at SS, 443 cells resized; hold +15.0 ps with 3 hold buffers; no slew or capacitance
miss), legalized with the 99,600 unchanged cells locked, touched 1,514 nets, and the incremental
global route ended with a warning instead of the error (``GRT-0115``). Its detailed route, still
in the same session, stopped in its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin fills.update_data\[33\]$_DFF_P_/SE does not have access point

That flop, its neighbours and its net (``net18674``, the scan enable of 43 flops from a
``BUFx16f``) are the same in the ECO database as in run 13's: the ECO changed none of them. The
ECO now saves its database after the incremental global route (``5_3_eco_grt.odb``) and routes
in a second session (``flow/eco_route.tcl``, ``make resume-eco-route``), which on ``DRT-1231``
reads the pin from the router's messages, removes that net's wires, and routes again, up to 20
rounds, as 'signoff help closing' advises for this error. Twelve threads were killed for memory
at 38.5 GB beside the sign-off run; the route now takes eight, alone.

On eight threads, alone, the second session met the same pin in its first round, 20 % into the
first pass, and ``loads.skid[133]``'s scan-enable pin (``net18751``, also untouched) in its
second, 90 % into it; each round costs 4 to 13 minutes. The third round went through the first
pass with 21,331 violations: the router's first pass re-routes every region of the die, so the
ECO's detailed route costs about what run 13's own did (47,183 violations after its first pass).
The pass peaked at 37 GB on eight threads.

The third round reached the third pass (10,386 violations after the second) and stopped there on
``g_parked[1].record_ram/test_wdata[3]``'s scan-enable pin (``net18856``), which is again on no
net that the ECO changed. The fourth round started again from the first pass (22,497 violations).
Each round repeats the whole detailed route from its first pass, so a pin found late costs most
of a route. All three pins are the SE pins of ``SDFHx1`` scan flops. The session was stopped in
the fourth round to land the records; no ECO database was finished, and sign-off has not judged
the ECO. What to try next, from these three rounds: remove the wires of every scan-enable net
(the nets on the flops' SE pins) before the first round, so that the router connects them afresh
in its first pass, or remove every signal wire and keep the guides, which 'signoff help closing'
reports as clean and within 7 ps of slack on a smaller block.
