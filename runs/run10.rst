======================================
Run 10: new grid, parked-load count
======================================

Run 10 takes the fixes that run 9's full sign-off run asked for through the flow again from
synthesis: the parked-load count update (750c229, the RTL change after freeze), the reworked power
grid (``runs/power_grid.rst``), port buffers on the scan ports, and slew repair with a margin of
25%. Threads are pinned at eight and the placer's seed at 7, as in run 9.

Synthesis and placement
=======================

Synthesis gives 82,822 cells (run 9: 83,261). The scan script now reports its port buffers:

.. code-block:: text

   [INFO FLW-0708] Scan: 32 port buffers added.
   [INFO FLW-0704] Scan: 12715 flops in 16 chains, 2 lockup latches.

Detailed placement has 93,186 instances at 47.8%. With ideal clocks the flow's constraints read
-32.2 ps (TNS -163 ps) at the slow corner. The parked-load count is gone from the top of the
list. The worst path is now the park write address: ``entry_valid`` through the 128-entry free
search, the address select and the collar's BIST select into the parked-load SRAMs' ``addr_in``.
Repair met it after the tree (+0.14 ps on the flow's constraints), so the run went on.

The early sign-off run on ``3_3_place_gp.odb`` passes (sdc, constrained, exceptions, taps), and
so does the floorplan check with the new grid (straps of each bump's own net under every pad).

Clock tree
==========

The tree and the clock-gate step gave the free registers a mean arrival of 384.2 ps, with every
gate's registers within 23 ps of it and no balancing buffer needed. Repair after the tree added
10,288 hold cells (run 9: 9,939), of which 895 feed SRAM inputs and 7,783 scan inputs
(``scripts/hold_cells.py``), and ended with one scan path it could not fix:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
       final |      10 |      31 |  0 |    +6.8% | -31.919 | -47.085 | fills.g_buffer[3].entry_data[77]$_DFF_P_/SI

``flow/mode_timing.tcl`` on ``4_cts.odb``, slow corner, placement parasitics:

=========  ==========  ==========  ==========
Mode       Setup WNS   Setup TNS   Hold
=========  ==========  ==========  ==========
func       -19.9 ps    -355 ps     -67.7 ps
capture    -63.2 ps    -504 ps     -67.7 ps
=========  ==========  ==========  ==========

The func misses are the wakeup compare into ``entry_buffer_valid`` and ``entry_buffer_index``
(design review B2's path), left by the hold cells that went in after setup repair. Capture adds
the BIST select into the staging SRAMs' read address, which repair after global routing met in
run 9. The hold miss is the scan path above: ``park_entries.picked_index_q[4]``, on the free
tree at 348 ps, feeds the scan input of a flop behind the fill buffer's clock gate at 486 ps.

Capture first read -2,021 ps of TNS, because the core reset through the scan bypass lost the
whole insertion delay to its bound (``set_max_delay -ignore_clock_latency`` against an input delay
that counts from the registers' mean arrival). In capture that bound now counts the capture
clock's arrival too (778597d), which gives the TNS above.

Global route
============

A first global route took 0.45 of M2 and 0.3 of M3 away (``set_global_routing_layer_adjustment``
in a pre-route hook) to lighten M2, where run 9's detailed route had done most of its work. It
overflowed in a band from x = 120 to 160 um on the horizontal layers (2,398 after five extra
iterations, against 345 with the flow's 0.25 everywhere), so it was stopped and the hook taken
out.

With the flow's 0.25 on every layer, global routing ended without overflow, but only after 28
extra iterations and 55 minutes (run 9 found none):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              765831        476550           62.23%             0 /  0 /  0
   M3              918857        492907           53.64%             0 /  0 /  0
   M4              784562        443668           56.55%             0 /  0 /  0
   M5              689200        245458           35.61%             0 /  0 /  0
   M6              540970        262858           48.59%             0 /  0 /  0
   M7              481410         44385            9.22%             0 /  0 /  0

The overflow sat on the horizontal layers in the SRAM channels (x = 120 to 160 um), where two
SRAMs face each other with their pins. Run 10's grid doubles the M5 straps, and with them the
via stacks from the M2 rails up to M5, each of which takes M3 and M4 tracks.

Repair after global routing found 517 slew violations against the 25% margin (743 buffers) and
2,455 setup endpoints, worst -281.8 ps on the flow's constraints (the BIST select into a staging
SRAM's read address, and the wakeup compare), and met setup (+0.08 ps). Hold repair then faced
1,538 endpoints and left one it could not fix, the scan path of the clock tree above:

.. code-block:: text

   1360 |  0 |  947 |  0 |  +0.9% | -92.534 | -917.256 | fills.g_buffer[3].entry_data[77]$_DFF_P_/SI

Repair of setup and hold together took 78 minutes (4,654 s) and in the end mended that path too:
1,439 more hold cells, worst hold +15.0 ps against the 15 ps margin.

Global route, again
===================

The session that ran the stage ended while it was reporting its metrics, before it wrote
``5_1_grt.odb``. The next session ran the stage again from ``4_cts.odb`` (``make resume-grt``, eight
threads, seed 7) and its log repeated the first one's figures: no overflow after 28 extra
iterations, 743 buffers from ``repair_design``, 2,455 setup endpoints, 1,439 hold cells and worst
hold +15.002 ps at the end of repair. It took 3 h 26 min (12,386 s; peak 4.8 GB): pin access 10
minutes, global route 55, ``repair_design`` 9, repair of setup and hold 86 (5,170 s), and the
incremental route after it 33 (1,970 s).

That last incremental route undoes much of the repair. Detailed placement legalizes the new
cells, and the nets it moves are routed again through the congested channels. The stage's own
report, after it, on the flow's constraints with both corners:

.. code-block:: text

   globalroute__timing__setup__ws     -154.395     (+0.08 at the end of repair)
   globalroute__timing__setup__tns    -1162.31
   globalroute__timing__hold__ws       -54.725     (+15.0 at the end of repair)
   globalroute__timing__drv__max_slew  99
   globalroute__design__instance__count  109057    (53.5% utilization)

The worst setup path runs from ``park_entries.picked_index_q[0]`` to
``park_entries.align_buffer_index[0]`` with two long nets: 91 ps of wire into ``clone30917`` (a
clone that repair made), at 272 ps of slew, and 131 ps into ``_141465_``, at 393 ps. The worst hold
path, ``fills.port_data[172]`` to ``fills.read_fill_data[172]`` at the fast corner, has its capture
clock 112 ps late: the nets from the clock root's branch to the leaf buffer and from there to the
fill buffer's clock gate take 30 and 54 ps of wire, and the gate's clock pin sees 162 ps of slew.
Run 9 showed the same drift on a smaller scale (-49.3 ps at the end of global route, -63.3 ps
routed).

Grid against routing
====================

To see what the grid costs the router, the grid of ``4_cts.odb`` was rebuilt with two variants and
routed globally with the flow's settings (``pdngen -ripup``, then the same ``global_route``):

=====================================================  ================  =========================
Grid                                                   Extra iterations  Drop on run 9 (VDD/VSS)
=====================================================  ================  =========================
Run 10 (M5 0.216 um at 2.7 um)                         28                1.67% / 1.72%
Run 10, one cut per via from the rails to M5           29                not solved
M5 0.408 um at 5.4 um, one cut per via from the rails  17                2.21% / 2.15%
M5 0.408 um at 5.4 um, full via arrays                 18                1.92% / 1.95%
=====================================================  ================  =========================

One cut per rail via gave M3 15% more resource in the router's count (1,428,829 against
1,244,033 original tracks) but no easier route (29 iterations), while the wider, sparser M5 with
half the stacks (1,447,502) routed in 17. So the number of stacks counts, not their size. The SRAM
bars take their power through the macro grid's own M4 to M5 vias, which keep their full arrays.

The sparse, wide M5 with full via arrays was routed in the next session on the same database
(``pdngen -ripup``, then the same global route, ``BUMP_PITCH`` 50 and halos of 2 um given as in
the flow). It cleared in 18 extra iterations, with 1,343,908 um of wire against run 10's
1,356,585 um, and its drop in the trial on run 9's layout keeps a fifth of the limit in hand
(1.9% against 2.4%).

Layer assignment by resistance
==============================

The long nets of the worst paths above sit on the lower layers. The global router can pick each
net's layers by their resistance (``-resistance_aware``, which ORFS passes when
``ENABLE_RESISTANCE_AWARE`` is 1), and it can prefer the nets of worst slack through its
congestion iterations (``-critical_nets_percentage``). Four global routes of run 10's
``4_cts.odb``, each with the grid rebuilt (``pdngen -ripup``) and the flow's layer adjustment of
0.25, were timed with the func constraints at the slow corner on their own parasitics, before any
repair:

========================================  ==========  =======  =========  =========  ========  =========
Grid and options                          Iterations  Minutes  Setup WNS  Setup TNS  Hold WNS  Wire (um)
========================================  ==========  =======  =========  =========  ========  =========
Run 10's grid                             27          53       -287.8     -162,784   -129.2    1,361,853
Run 10's grid, critical nets 10%          27          53       -287.8     -162,784   -129.2    1,361,853
Run 10's grid, by resistance              27          58       -64.4      -3,051     -18.6     1,338,356
Sparse M5 with full arrays, both options  18          36       -67.6      -2,369     -9.9      1,323,680
========================================  ==========  =======  =========  =========  ========  =========

With the layers picked by resistance, demand moved from M2 (62.5% to 60.0%), M3 and M5 to M6
(48.1% to 53.4%) and M7 (9.5% to 12.5%), and setup improved by 223 ps before repair. The critical-net
option changed nothing at 10%. The flow now sets ``ENABLE_RESISTANCE_AWARE = 1``
(``flow/config.mk``), which the main global route and each incremental one take. The sparse M5
gives about the same timing and routes 22 minutes faster, but it needs a new floorplan. The
four routes ran side by side with three threads each, so their minutes are not the flow's, and
with the grid rebuilt the plain route took 27 extra iterations where the flow's took 28.

What failed or was left out
===========================

* Detailed routing, the final database, the ECO and the sign-off run of run 10 have not run.
* The free-entry search into the parked-load SRAM address (-32.2 ps at placement) and the
  parked-load SRAM read into the writeback registers (-58.5 ps in run 9's sign-off run, the
  SRAMs clocked later than the group registers) are the next setup paths. Repair met both on the
  flow's constraints after global routing, which run 9 had also done before routing took 63 ps.
* One scan path took most of the hold repair after global routing (-92.5 ps at the fast corner
  for over an hour): ``park_entries.picked_index_q[4]`` on the free tree feeds the scan input of
  ``fills.g_buffer[3].entry_data[77]``, whose clock comes 137 ps later.

Next
====

The database ``5_1_grt.odb`` written by the rerun above is kept (``results/.../run10/``), but its
detailed route would start from -154 ps. The global route stage runs again from ``4_cts.odb``
with the layers picked by resistance (``make resume-grt``, run 11 in the table), and detailed
routing, the ECO and the full sign-off run follow from it. What was planned before the trials:

Two ways on. Run 10's global route is clean and met setup on the flow's constraints, so
detailed routing (over three hours), the ECO and the sign-off run can go on from it. Or run 11
starts from the floorplan with a grid that routes more easily: the sparse, wide M5 with full
via arrays still has to be routed globally on ``4_cts.odb`` first, since with one cut a level
its drop (2.2%) leaves too little margin. Either way the chains should be stitched so that no
scan path runs from the free tree into a gated branch whose clock comes far later.
