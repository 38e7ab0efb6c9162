=================================
Clock tree, runs 4, 6, 7 and 8
=================================

The tree is built from BUFx12 on M5 wire parasitics. The flow hook takes the 14 SRAM clock pins
off their net before the tree is built, so the tree builder does not give the nine macros a tree
of their own, and after the tree it hangs each pin on the register leaf nearest to it.

SRAM input hold
===============

The SRAM views ask 50 ps of hold on every input at every corner. A collar path is one flop and one
mux, about 39 ps even with ideal clocks, so every one of about 1,800 SRAM inputs misses hold once
the macro clock arrives with the leaf that feeds its collar. Hold repair after the tree then runs
for a long time:

.. code-block:: text

   [INFO RSZ-0046] Found 9432 endpoints with hold violations.
   ...  Iter | Removed | Inserted | ... | Area  |  WNS    |  TNS       | Endpoint
       4580 |       1 |     7267 | ... | +3.5% | -91.396 | -53702.211 | g_staging[2].data_ram/macro/wmask_in[53]

============================================  ================================  =================
Run                                           SRAM clock pin                    Worst hold, ps
============================================  ================================  =================
4, 32-entry netlist                           nearest register leaf             -84 (stopped)
6, run 5's placement                          two levels above the leaf         -113 (stopped)
7, run 5's placement                          nearest register leaf             -48.5 (RSZ-0060)
8, run 5's placement, HB cells allowed         nearest register leaf             +13.5, func mode
============================================  ================================  =================

Run 6 tried to clock each SRAM about 70 ps early, since the SRAM gives 218 ps from clock to output
at every corner and its outputs can take the earlier launch. Hold got worse. The upper-level net
is driven from far away, so the wire to the macro cost more than the buffer level it saved. We
reverted the hook. The next attempt is a clock buffer of its own beside each macro, driven from an
upper level of the tree, so that the early arrival does not ride on a long wire.

Run 7 is the committed hook on run 5's placement. Hold repair ran until the resizer's buffer
limit stopped it:

.. code-block:: text

       final |       1 |   18740 |            0 |    +8.9% | -48.542 | -8514.181 | mask_ram/macro/wmask_in[43]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 18740 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

So the clock tree has no database yet, and routing has not started. Two causes add up. Repair has
only plain buffers to add delay with, because the don't-use pattern ``*xp*`` also bars the HB
hold-delay cells, each of which gives several buffers' worth of delay. And every SRAM input needs
50 ps or more. The next run frees the HB cells, keeps the other ``xp`` cells barred, and gives each
macro its own early clock buffer as described above.

Run 8: the HB cells
===================

``flow/cts.tcl`` now lifts the don't-use on the HB hold-delay cells for the repair after the tree.
Hold repair finished in 461 s:

.. code-block:: text

   [INFO RSZ-0046] Found 9477 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8672 hold buffers.

Utilization after the tree is 48.6%. The stage's own final report times the ports against an ideal
clock at 0 and so shows -309 ps setup and -397 ps hold on port paths. Those figures leave out the
tree's insertion delay of about 370 ps and are not the sign-off view. ``flow/mode_timing.tcl``
with ``TREE=1`` reads the func constraints with the tree built and gives, at the slow corner with
placement parasitics:

=========================  ============
Figure                     func mode
=========================  ============
Setup WNS                  -37.1 ps
Setup TNS                  -1,461 ps
Worst hold                 +13.5 ps
=========================  ============

The worst setup paths end in the miss request register (``requests.l2_req_line[*]``,
``requests.picker.after_last[*]``), 30 to 37 ps short. The skew report shows the texture stage-2
clock gate clocked 196 ps ahead of stage 1, since the tree builder puts the 12 clock gates on a
tree of their own. Both are the next clock-tree work, before routing.

Shift mode after the tree
=========================

``flow/mode_timing.tcl`` in shift mode on run 8 meets setup but not hold:

.. code-block:: text

   Endpoint                                                  Required  Actual   Slack
   bist.request_sync.first$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L)   415.90  162.20 -253.70 (VIOLATED)
   registers.limits_crossing.dst_data[2]$_SDFFE_PN1P_/D        418.32  172.98 -245.33 (VIOLATED)
   registers.limits_crossing.request_sync.first$_SDFF_PN0_/D   412.33  182.63 -229.70 (VIOLATED)

In shift the tester drives ``clk``, ``pclk`` and ``tck`` from one source, so the crossings' data
inputs are timed as synchronous paths. The ``tck`` and ``pclk`` trees reach their flops in about
80 ps and the ``clk`` tree in about 411 ps, hence the 250 ps. While ``scan_en`` is 1 these D
inputs are not captured, and the chains themselves cross the domains through the lockup latches.
Either the shift constraints say so, with a written reason, or the small trees are balanced
against the core tree. Both are open.
