==========================
Placement, runs 2 to 5
==========================

Run 2: a chain came out short
=============================

The first timing-driven global placement took 632 s and reached 47% utilization. The scan hook
then stopped the run, as it should:

.. code-block:: text

   [ERROR FLW-0705] Scan: chain lengths 826 826 826 826 826 826 826 826 826 826 826 826 826 826 825 764 differ by more than 1%.

The lengths add up to 13,153 of 13,214 scan flops, so 61 flops never reached the placement order
that the chains are cut from. The stitching now orders every scan flop, and a chain report and an
order report are written beside the database for ``scripts/scan_shift.py``.

Run 3: the scan enable timed as a functional input
==================================================

Detailed placement finished at 47% with a setup WNS of -1,819 ps. The worst path ran from the
``scan_en`` port through more than twenty buffers to about 13,000 scan-enable pins:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: l1_writes.l1_wr_line[12]$_DFF_P_
     188.60  188.60 v input external delay
     ...     wire21590/Y (BUFx24_ASAP7_75t_R)  54 loads
     ...     load_slew21589/Y (BUFx16f_ASAP7_75t_R)  42 loads
     ...

The flow's constraint file leaves the test controls free so that shift paths get hold repair,
and so it timed ``scan_en`` at the core period, although it only changes in scan shift at 10 ns.
Repair then strung buffers along the net instead of building a tree. The sign-off modes hold
``scan_en`` by case analysis in func and capture, so this path never existed there. The flow's
constraints now time the scan enable at the shift period. The worst clk register-to-register
path was -58 ps after the clock tree (run 4), which is what the RTL had to fix.

Run 4: the clock tree on the 32-entry netlist
=============================================

The tree took the SRAM clock pins off before it was built and hung each on the nearest register
leaf after it. Two things showed in repair:

* Setup repair stopped at -184 ps on ``l2_fill_ready`` and -178 ps on ``l2_req_valid``. Both are
  outputs that the core reset synchronizer gates. At placement, with ideal clocks,
  ``l2_fill_ready`` had +131 ps.
* Hold repair at the SRAM inputs inserted over 8,900 buffers in 25 minutes and was still at
  -84 ps (``g_staging[1].data_ram/macro/wmask_in[28]``). The macros ask 50 ps of hold at every
  corner, and a collar mux gives only about 39 ps even with ideal clocks.

The run was stopped. Its worst register-to-register path (retire eligibility through the
round-robin pick into the 41-bit candidate line, -58 ps) was fixed in the RTL by registering the
eligibility (commit 273cfd6).

Run 5: the current RTL
======================

The RTL with 24 MSHRs and the fixes above was synthesized and placed from scratch.

==================================  ==========================================================
Figure                              Value
==================================  ==========================================================
Cells after synthesis               86,220
Global placement                    513 s, WNS -3.64 ps, TNS -12.2 ps
Utilization                         47%
Scan chains                         16, of 791 or 792 flops, 2 lockup latches (chain 0: tck, pclk, clk)
Detailed placement, flow SDC        WNS -3.40 ps, TNS -12.9 ps
Detailed placement, func mode       WNS -3.4 ps, TNS -12.9 ps, worst hold -4.9 ps
SLVT share                          18.0% of 86,420 cells
Global route (flow/congestion.tcl)  no overflow, 37% of M2 to M7 used, 1.14 m of wire
==================================  ==========================================================

The func figures come from ``flow/mode_timing.tcl`` on ``3_place.odb`` with the sign-off
constraint file. The worst path is the alignment network:

.. code-block:: text

   Startpoint: park_entries.align_buffer_index[0]$_DFF_P_
   Endpoint: writeback.g_group[3].group_data[139]$_DFF_P_
   slack (VIOLATED) -3.4

Layer use after global routing is M2 52%, M3 43%, M4 50%, M5 22%, M6 43% and M7 3%. The
pass-through bus and the north pins leave M7 nearly free, which is room for the clock tree's
trunks. Placed timing is within the 5% of the period that the trial netlist aimed at. The clock tree and
routing of this database come next; neither had finished when this record was written.
