===========================
Clock tree, runs 4, 6 and 7
===========================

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
7, run 5's placement                          nearest register leaf             -91 (running)
============================================  ================================  =================

Run 6 tried to clock each SRAM about 70 ps early, since the SRAM gives 218 ps from clock to output
at every corner and its outputs can take the earlier launch. Hold got worse. The upper-level net
is driven from far away, so the wire to the macro cost more than the buffer level it saved. We
reverted the hook. The next attempt is a clock buffer of its own beside each macro, driven from an
upper level of the tree, so that the early arrival does not ride on a long wire.

Run 7 is the committed hook on run 5's placement. It was still in hold repair, at 7,267 inserted
buffers and 3.5% more area, when this record was written. Routing waits for it.
