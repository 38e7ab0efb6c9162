=======================================================
Runs 11 and 12: sparse M5 grid, SRAM clock buffers
=======================================================

Run 11 is run 10's RTL (750c229) through the flow again from synthesis, since the build folder
had to be rebuilt. Starting over allowed a new floorplan, so it takes the grid that routed
best in run 10's trials: M5 straps of 0.408 um at 5.4 um with full via arrays (214011a,
trial K in ``runs/power_grid.rst``). Global routing picks layers by resistance
(``ENABLE_RESISTANCE_AWARE``). Threads are pinned at eight and the placer's seed at 7.

Synthesis and placement
=======================

Synthesis gives 82,822 cells, as in run 10. pdngen leaves out the M4-to-M5 vias at two SRAM
edges (44 on VSS at the west edge of ``mask_ram``, 28 on VDD in the halo west of
``g_staging[0]``, warnings PDN-0110 and PDN-0195). The grid check finds every shape of both
nets connected.

Detailed placement has 93,252 instances at 47.8%. On the flow's constraints at the slow corner,
with ideal clocks, setup is met (+2.5 ps, run 10: -32.2 ps) and hold reads -18.0 ps. The
floorplan check and the early sign-off run on ``3_3_place_gp.odb`` pass (sdc, constrained,
exceptions, taps).

Clock tree
==========

The free registers arrive at 378.3 ps on average, and the 12 clock gates' registers within
19 ps of that. One gate needed a buffer (``writeback.g_group[2]``, 362.6 to 391.8 ps). Hold
repair faced 9,636 endpoints and left one SRAM input, as in run 10:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
       final |   7 |  342 |  0 | +6.7% | -33.758 | -66.343 | mask_ram/macro/wmask_in[9]

``scripts/hold_cells.py`` counts 10,168 hold cells (run 10: 10,288): 5,860 feed scan inputs
only, 1,778 scan inputs and logic, 1,504 logic, and 894 SRAM inputs. ``flow/mode_timing.tcl`` on
``4_cts.odb``, slow corner, placement parasitics:

=========  ==========  ==========  ==========
Mode       Setup WNS   Setup TNS   Hold
=========  ==========  ==========  ==========
func       -7.6 ps     -20 ps      +1.8 ps
capture    -33.5 ps    -219 ps     +1.8 ps
bist       -6.9 ps     -9 ps       +1.8 ps
tap        -33.5 ps    -219 ps     +1.8 ps
shift      met         0           +0.5 ps
=========  ==========  ==========  ==========

The func miss is the free-entry search into a parked-load SRAM's address, and capture's the
BIST select into a staging SRAM's read address, both of which repair after global routing met.

The project's own checks on ``4_cts.odb``: the scan shift simulation passes on all 16 chains
(794 or 795 flops, 0.13% apart), the four-state reset simulation passes, and SLVT cells are
13.2%. The floorplan check failed one item:

.. code-block:: text

   FAIL  every supply pin is on its supply net (25206 not) ['clone19841/VDD', ...]

Those are the cells that repair added in the clock-tree hook. The next stage connects them when
it loads the database, but the saved ``4_cts.odb`` lacked them, so the hook now ends with
``global_connect``.

Global route
============

The route cleared in 18 extra iterations (run 10: 28) and 39 minutes, with no overflow:

=====  ==============  ==============
Layer  Run 10 usage    Run 11 usage
=====  ==============  ==============
M2     62.2%           59.1%
M3     53.6%           50.2%
M4     56.6%           56.5%
M5     35.6%           29.7%
M6     48.6%           51.2%
M7     9.2%            10.6%
Wire   1,356,585 um    1,318,761 um
=====  ==============  ==============

Repair then had far less to do than in run 10:

============================================  =====================  =====================
Step                                          Run 10                 Run 11
============================================  =====================  =====================
``repair_design``, slew violations            517 (743 buffers)      359 (432 buffers)
Setup before repair                           -281.8 ps, 2,455 ends  -93.6 ps, 491 ends
Hold endpoints before repair                  1,538                  200
Setup and hold repair                         5,170 s                357 s
Incremental route after repair                1,970 s                14 s
Whole stage                                   12,386 s               4,857 s
============================================  =====================  =====================

The worst setup path before repair was the BIST select into ``g_staging[0]``'s read address.
The stage's own report after the last incremental route, on the flow's constraints with both
corners:

.. code-block:: text

   globalroute__timing__setup__ws        0.546    (run 10: -154.4)
   globalroute__timing__setup__tns       0
   globalroute__timing__hold__ws         9.269    (run 10: -54.7)
   globalroute__timing__drv__max_slew    0        (run 10: 99)
   globalroute__design__instance__count  106466   (52.7% utilization)

So the incremental route no longer undoes the repair, as it did in run 10, where the long nets
that legalization moved were routed again on the lower layers.

SRAM clock pins and clock slew
==============================

Run 9's sign-off run found the clock slew at the typical corner above the 60 ps limit on nine
register clock pins, all on one leaf (``l1_writes.late_q[106]``, 96.1 ps). Run 11's tree shows
the cause. The hook hangs each SRAM's clock pins on the register leaf nearest to the macro, but
measured from the macro's lower-left corner, while the pins sit near its upper end. On the leaf
that took ``g_staging[1]``'s read and write clocks, the two 25 fF pins and their wire are most
of the 63 fF that the BUFx12 drives, and its registers see up to 59.9 ps at the typical corner
before any routing (placement parasitics, M5 clock wire).

The hook now gives each SRAM a clock buffer of its own: a BUFx16f on the net above the leaf
nearest to the pins, placed 3 um off the macro edge beside them. Tried on ``4_cts.odb`` (slow
corner, M5 clock wire), the buffers' outputs arrive within -1 to +16 ps of the registers on the
leaves beside them (+7 to +27 ps with a BUFx12), and the worst register clock slew at the slow
corner is 40.8 ps. Clocking the SRAMs no later than their neighbours also helps the SRAM read
paths into the writeback registers, which missed setup in run 9 with the SRAMs clocked about
50 ps late. Run 12 takes this from run 11's placement.

Run 12: SRAM clock buffers
==========================

Run 12 is the flow variant ``run12``, from run 11's ``3_place.odb`` with the clock-tree hook
above (4238813). The tree is run 11's, and the hook reports each SRAM on its own buffer:

.. code-block:: text

   [INFO FLW-0734] Clock tree: g_staging\[1\].data_ram/macro clocked by its own buffer beside the leaf clknet_leaf_668_clk_regs.

Hold repair after the tree met its margin to within 0.2 ps (+14.8 ps against 15), where run 11's
stopped at -33.8 ps on an SRAM input. It took 9,576 hold cells, of which 681 feed SRAM inputs
(run 11: 10,168 and 894). The worst register clock slew at the typical corner, with placement
parasitics and the M5 clock wire, is 29.4 ps (run 11: 59.9 ps). ``flow/mode_timing.tcl`` on
``4_cts.odb``, slow corner:

=========  ==================  ==================  ==========
Mode       Setup WNS           Setup TNS           Hold
=========  ==================  ==================  ==========
func       -6.9 ps (-7.6)      -16 ps (-20)        +12.4 ps
capture    -6.9 ps (-33.5)     -16 ps (-219)       +12.4 ps
bist       -6.9 ps (-6.9)      -9 ps (-9)          +12.4 ps
tap        -6.9 ps (-33.5)     -16 ps (-219)       +12.4 ps
shift      met                 0                   +14.2 ps
=========  ==================  ==================  ==========

Run 11's figures are in parentheses. The BIST select into the staging SRAMs' read address, worst
in capture and tap in run 11, no longer shows: the staging SRAMs' clocks no longer arrive late.

Global route needed 20 extra iterations (37 minutes, no overflow). Before repair, setup read
-26.4 ps at 205 endpoints (``g_parked[1]``'s address; run 11: -93.6 ps at 491), and repair met
it by resizing alone, with 174 hold cells. The stage took 4,248 s, and its report:

.. code-block:: text

   globalroute__timing__setup__ws        0.481
   globalroute__timing__setup__tns       0
   globalroute__timing__hold__ws         8.812
   globalroute__timing__drv__max_slew    0
   globalroute__design__instance__count  105870   (52.5% utilization)
   globalroute__global_route__wirelength 1308653

The project's own checks on run 12's ``5_1_grt.odb`` pass the scan shift simulation of all 16
chains, the four-state reset and the SLVT share (13.3%). The floorplan check again found supply
pins off their nets, 1,208 of them on the cells that repair added during global routing
(``hold29854/VDD`` first). The route stage connects them when it loads the database, and the
global-route stage now does so before it saves it (``flow/grt.tcl``).

.. image:: run12_global_route.png

Detailed route
==============

Run 11's ``5_1_grt.odb`` went on to detailed routing with the flow's defaults and eight threads
(``make resume-route``), beside run 12's global route. The first pass took 57 minutes at a peak
of 36.7 GB and left more to repair than run 9's (60,245 violations, against 49,558), most of
them on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 60245.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   4514    102   9359    142    759    121    390     90    874     47    252
   eolKeepOut           0  14025      0   1863      0   2381      0    285      0     87      0     24

The second pass took 70 minutes (peak 39.6 GB) and left 18,182 violations (run 9: 9,484 after
52 minutes). Both passes shared the machine with run 12's global route and checks, which slowed
them. At that rate the whole route needs close to four hours, more than the session had left, so
it was stopped at the start of the third pass. Run 12 replaces run 11 from here: its clock tree
and global route are now the flow's ``base`` results (run 11's are kept in ``run11``), and its
detailed route is the next run, alone on the machine.

Run 12's detailed route
=======================

Run 12's ``5_1_grt.odb`` went to detailed routing alone on the machine (``make resume-route``,
eight threads, the flow's defaults). It was killed by the kernel for lack of memory in its
fourteenth pass, the router's first "stubborn tiles" pass, after 5 h 13 min, and left no
database:

=========  =================  ==========
Pass       Violations after   Minutes
=========  =================  ==========
0          61,101             55
1          19,026             69
2          17,262             57
3          2,005              39
4          537                24
5          271                10
6 to 12    183, 138, 114,     2 to 7
           105, 81, 72, 72    each
13         killed             14
=========  =================  ==========

.. code-block:: text

   [INFO DRT-0195] Start 13th stubborn tiles iteration.
       Completing 20% with 72 violations.
       elapsed time = 00:13:22, memory = 47427.56 (MB).
   Command terminated by signal 9
   Elapsed time: 5:13:06[h:]min:sec. CPU time: user 135887.13 sys 2420.17 (736%). Peak memory: 49020328KB.

The ordinary passes peaked at 39.4 GB; the stubborn-tiles pass took
the process past the machine's 47 GB within 14 minutes. The passes also converged more slowly
than run 9's (8,030 after the third pass against 17,262 here, 238 after the fourth against
2,005). The router's report after pass 10 (``5_route_drc.rpt-10.rpt``) lists 81 violations, and
every one is a short or spacing violation on M3 between a signal wire and VDD or VSS, spread over
the die. Of the seven signal nets looked up in ``5_1_grt.odb``, four are nets of the scan enable
tree that repair buffered (``load_slew19700``, ``wire19568`` and ``load_slew19634``, BUFx16f
drivers of SE pins, and a net of SE pins in ``fills.g_buffer[3]``), the others
logic nets. The only supply shapes on M3 are the pads of the via stacks from the M2 rails to the
M5 straps: in ``5_1_grt.odb`` VSS alone has 9,474 such stacks, each a VIA23 array of 11 cuts and a
VIA34 array of 8 (``VIA23_1_11_36_36``, ``VIA34_1_8_58_52``), under the 0.408 um M5 straps of
the new grid (trial K). Five of the violations looked up lie over flops and hold cells near a rail;
they have not yet been matched to a stack shape by shape.

Next: a route that cannot lose the session's work. The route ends after a fixed number of
passes (``DETAILED_ROUTE_END_ITERATION``), below the stubborn-tiles passes, so that its database
is saved, and a scripted stage then repairs what is left with fewer threads. Before that, the
remaining violations are placed against the grid's via stacks in the layout, to decide whether
the stacks or the scan-enable buffers give way.

What was not run
================

* Detailed routing to the end (run 11 stopped, run 12 killed for memory), the final database,
  the ECO and the full sign-off run. The pending figures are still run 9's.
* Static drop on the new grid, other than the trial on run 9's layout (1.9%).
* The timing audit (clocks, sdc, constrained, exceptions) on the new constraints and tree.
