=================================
First full pass, run 9
=================================

Run 9 takes the RTL of commit c349ef3 (the ``MSHR_LIMIT`` clamp and the skid register beside
``l2_req``) from synthesis through routing, with the clock-tree hook of commit 52de3fb. Each stage
was judged before the next was started. Threads are pinned at eight and the placer's seed at 7.

Synthesis and placement
=======================

Synthesis gives 83,261 cells, 3,000 fewer than run 5. Detailed placement has 91,884 instances at
47.3% utilization. With ideal clocks the func mode reads, at the slow corner:

=====================  ===========  ===========
Figure                 Run 5        Run 9
=====================  ===========  ===========
Setup WNS              -3.4 ps      -11.9 ps
Setup TNS              -12.9 ps     -54.4 ps
Worst hold             -4.9 ps      -6.8 ps
=====================  ===========  ===========

The worst paths now end in ``loads.replay_tag`` and ``park_entries.parked_count``. The
``l2_req`` paths of design review T1 are gone from the top of the list. The replay-tag path is a
select with 87 loads behind two buffers, which repair handles, so the run went on to the tree.

Clock tree
==========

The tree builder put the twelve clock gates' registers within 28 ps of the free registers this
time. The new step in ``flow/cts.tcl`` then measured each gate and added one BUFx4 ahead of five
of them:

.. code-block:: text

   [INFO FLW-0732] Clock tree: 12590 free registers, mean arrival 395.2 ps; 12 clock gates.
   [INFO FLW-0733] Clock tree: l1_writes.write_gate.gate, 364 registers, mean arrival 373.6 to 401.3 ps with 1 buffers.
   [INFO FLW-0733] Clock tree: texture.stage2_gate.gate, 577 registers, mean arrival 382.9 to 382.9 ps with 0 buffers.
   [INFO FLW-0733] Clock tree: writeback.g_group\[0\].group_gate.gate, 257 registers, mean arrival 374.7 to 402.4 ps with 1 buffers.

The texture stage-2 registers, 196 ps early in run 8, are 12 ps early here, and a buffer would
have overshot. The buffers were named with the same name as their nets, which a Verilog netlist
cannot hold. The hook now names the nets apart, and the ECO stage renames the three in this
database.

Repair after the tree met setup on the flow's constraints (+0.8 ps) and inserted hold cells at
the SRAM inputs. The area grew 6.6% and utilization reached 48.6%, with 9,939 HB4 cells in all.
``flow/mode_timing.tcl`` on ``4_cts.odb`` reads, with placement parasitics at the slow corner:

=========  ==========  ==========  ==========
Mode       Setup WNS   Setup TNS   Hold
=========  ==========  ==========  ==========
func       -15.6 ps    -198 ps     -4.9 ps
shift      met         met         +15.3 ps
capture    -93.6 ps    -555 ps     -4.9 ps
bist       -14.0 ps    -156 ps     -4.9 ps
tap        -93.6 ps    -555 ps     -4.9 ps
=========  ==========  ==========  ==========

Shift hold at the crossings' D pins, -254 ps in run 8, is met, since shift no longer times D pins
that another clock feeds (``constraints/shift.sdc``). The capture and tap misses start at the
BIST select flop and end at the SRAM inputs:

.. code-block:: text

   Startpoint: bist.bist_sel$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_staging[3].data_ram/macro (rising edge-triggered flip-flop clocked by clk)
     ... g_staging[3].data_ram/_307_/Y (CKINVDCx16_ASAP7_75t_SL)   54 loads   792.1
     ... g_staging[3].data_ram/place14381/Y (BUFx3_ASAP7_75t_L)    36 loads   927.7
     ... g_staging[3].data_ram/hold19344/Y (HB4xp67_ASAP7_75t_R)     178.6   1193.6

Hold repair put a 178 ps HB4 cell on the collar's shared net after the NOR that the BIST data and
the select both pass, to give the short BIST data path its 50 ps of SRAM hold. The select arrives
late through its own two buffer levels, so the same cell breaks its setup. func and bist hold the
select constant and do not see the path. The cure is the hold delay on the BIST data branch alone,
ahead of the NOR.

Global route
============

Global routing on M2 to M7 found no overflow (M2 at 56%, M4 at 51%), and the repair after it met
setup and hold on the flow's constraints, with 31 buffers and 457 more hold cells. Antenna repair
found nothing. The stage ends at 106,003 instances and 52.2% utilization.

Detailed route
==============

Detailed routing started at 13:25 with the flow's defaults and eight threads. It needs about
35 GB for this block. The first passes over the whole die are slow at this size:

=========  =================  ==========
Iteration  Violations after   Minutes
=========  =================  ==========
0          49,558             about 60
1          9,484              about 50
2          8,030              about 45
=========  =================  ==========

The third iteration was at 4,014 violations when this record was written, with the final
database, the GDS and the sign-off run still to come. The next run should start detailed routing
with a lower utilization or fewer hold cells, since a tenth of the instances are HB4 cells at the
SRAM inputs (design review P1).
