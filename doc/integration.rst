==============================
Sebastopol-MSHR integration
==============================

Sebastopol-MSHR is the sectored L1 miss coalescer of one compute unit. It is handed to the
compute-unit integrator as one flat hard block of 228.852 x 144.99 um with nine SRAMs inside,
built in ASAP7 for 1.06 GHz at SS, 0.63 V, 100 C. The ports and registers are defined in the
interface document.

Views
=====

Every view comes from ``build/flow/results/asap7/sebastopol_mshr/eco/6_final.odb``, which
``make eco`` builds from the routed database by threshold-voltage swaps that keep every cell
outline and every wire (``flow/eco_extract.tcl``, ``flow/eco_vt.tcl``), followed by the flow's
fill, final report and GDS. ``make views`` writes the views into ``build/views/``.

============  =============================  ======================================================
View          File                           Made by
============  =============================  ======================================================
GDS           ``sebastopol_mshr.gds``        Copy of the ECO's ``6_final.gds``, merged with the
                                             kit's cell layouts. The nine SRAM cells are empty,
                                             because the kit has no layout for its fakeram macros.
LEF           ``sebastopol_mshr.lef``        ``write_abstract_lef -bloat_occupied_layers``, then
                                             edited by ``flow/views.tcl``. Signal pins on M4 to M7
                                             at the edges given under Pins, VDD and VSS pins on
                                             their M8 and M9 straps, and M1 to M7 obstructed over
                                             the whole outline.
Netlist       ``sebastopol_mshr.v``          ``write_verilog`` without fill, tap and decap cells. It
                                             holds the scan flops, the 16 stitched chains, their
                                             lockup latches and the ``scan_out`` gates.
SPEF          ``sebastopol_mshr.spef``       ``extract_parasitics`` with the kit's rule file. ASAP7
                                             has one rule set, so one SPEF serves both corners.
SDC           ``sebastopol_mshr_MODE.sdc``   ``constraints/MODE.sdc`` of each mode (func, shift,
                                             capture, bist, tap) as read on the database, with
                                             propagated clocks and the neighbours' driving cells.
Liberty       ``sebastopol_mshr_slow.lib``,  ``write_timing_model`` on the func constraints and the
              ``sebastopol_mshr_fast.lib``   SPEF, with the kit's SS cells for slow and FF cells
                                             for fast, each corner in a session of its own.
============  =============================  ======================================================

The Liberty models carry each port's setup and hold arcs and its clock-to-output arcs as the
routed database times them in the func mode. They are written without ``set_driving_cell``,
because the timing-model writer would otherwise add the driver's delay to every arc. The test
modes are covered at the top by the per-mode SDC with the netlist and SPEF. The SRAMs have only
the kit's typical models (``fakeram7_128x64`` and ``fakeregfile_128x64``), which both corners use
with a 10% derate. Every timing figure that rests on an SRAM is therefore an estimate.

Pins
====

Each interface sits on the edge that faces its unit (``flow/pins.tcl``). North and south pins
use the vertical layers, and east and west pins alternate between M4 and M6. Positions below
are pin centres along the edge, measured from the die's south-west corner, as found in the LEF.

=====  =======  ===============================================  =====  ======================
Edge   Layer    Ports                                            Pins   Stretch (um)
=====  =======  ===============================================  =====  ======================
North  M5       ``lsu_wb_*``, lanes 0 to 31 west to east         1,090  x 2.2 to 226.7
North  M7       ``lsu_ld_*``, then ``lsu_st_*``                  606    x 58.3 to 170.5
South  M5       ``l2_req_*``                                     50     x 25.2 to 91.3
South  M5       ``l2_fill_*``, each data byte group under the    265    x 87.4 to 156.4
                staging SRAM that stores it
East   M4, M6   ``l1_wr_*``                                      365    y 4.2 to 66.8
East   M4, M6   ``tex_in``                                       576    y 72.5 to 140.8
West   M4, M6   ``tex_out``                                      576    y 4.2 to 66.8
West   M4, M6   ``clk``, ``rst_n``                               2      y 69.7 to 72.5
West   M4, M6   ``tck``, ``trst_n``, ``tap_*``                   5      y 76.1 to 82.9
West   M4, M6   ``pclk``, ``presetn``, ``apb_*``                 83     y 86.7 to 108.9
West   M4, M6   ``test_mode``, ``scan_en``, ``scan_in``,         34     y 112.2 to 134.0
                ``scan_out``
=====  =======  ===============================================  =====  ======================

Power and IR drop
=================

The grid runs from the M1 and M2 rails through straps on M5 to M7 (5.4 um pitch) to VDD and VSS
pairs of 2 um straps on M8 (horizontal) and M9 (vertical), eight pairs to each 50 um bump pitch
(``flow/pdn.tcl``). The bumps are taken as a 50 um checkerboard with its origin on the die's
south-west corner and VDD where the row and column numbers add up even. The block must be
placed so that its origin falls on a VDD site of the top's bump array. Eight VDD and six VSS
pads then lie over the block, partly at its south and west edges, among them a pair over the
staging bank and a pair over the parked-load row. Sign-off feeds each pad as source points on
the M9 straps under it (``signoff/sebastopol_mshr.toml``, section ``power``).

The figures below come from the full sign-off run on run 19's final database, at the typical
corner with the activity of the testbench's sustained workload (one store and one fill sector
per cycle with wakeups). Each part is rounded to 0.1 mW on its own.

=========================================================  ==========
Part                                                       Power
=========================================================  ==========
Standard cells                                             47.9 mW
SRAMs, their Liberty figures                               41.4 mW
SRAMs, 3.5 mW added to each of the nine                    31.5 mW
Total at the workload                                      120.9 mW
=========================================================  ==========

Sign-off counts each SRAM at its Liberty figure plus 3.5 mW, 72.9 mW for the nine, where the
specification takes 3.5 mW each (31.5 mW). The drop below is pessimistic by that difference.

=====  ===============  ====================  =====================  =================
Rail   Worst drop       At the workload       At 1.25 x workload     Left of the 3%
=====  ===============  ====================  =====================  =================
VDD    16.6 mV          2.37%                 2.96%                  0.04%
VSS    14.9 mV          2.13%                 2.66%                  0.34%
=====  ===============  ====================  =====================  =================

Percentages are of the 0.7 V supply that the check uses. Static drop scales with current, so
the 1.25 column is the workload figure times 1.25. The worst VDD point is a hold cell on an
input of staging data SRAM 0 at (105.7, 54.3) um, and the worst VSS point the clock buffer of
staging data SRAM 2 at (139.7, 54.0) um. The block's own limit is 2.4% at the workload, which it
meets. The drops of the levels above add to it, so the bumps, package and any metal above M9
share the 0.04% that is left on the worse rail (VDD). A run with the SRAMs at the
specification's 3.5 mW each would leave more, but it has not been made.

Obligations of the neighbours
=============================

The block relies on the rules below. The interface document gives each in full, and the RTL
holds the register limits.

* ``rst_n`` is asserted only together with the resets of the LSU and L2 ports that face the
  block, because a core reset forgets every outstanding miss. ``presetn`` and ``trst_n`` may be
  asserted alone at any time. The readys rise within 4 cycles of a reset's release.
* The LSU presents a miss within ``LSU_DEPTH`` = 8 core cycles of its L1 tag lookup. A miss that
  ``lsu_st_ready`` or ``lsu_ld_ready`` has held back longer is looked up again first, and valid
  is raised only while ready is high or nothing else for the line is outstanding.
* The LSU holds a later access of one warp (load or store, hit or miss) to bytes of a store
  still pending in the block until it has sampled ``lsu_st_idle`` high at an edge after that
  store's transfer. Meanwhile it presents no new store. For a store accepted at edge 20 with no
  other store in the block, ``lsu_st_idle`` is low in cycles 20 and 21, so the LSU samples it
  high at edge 23 and may present the access in cycle 23.
* L1 keeps every sector of a line for ``RETIRE_HOLD`` core cycles after the last ``l1_wr_*``
  write to any sector of that line. After a last write in cycle w it may drop the line from
  cycle w + ``RETIRE_HOLD`` + 1. ``RETIRE_HOLD`` (APB 0x004) resets to 64, and writes below 32
  are clamped to 32. When it is changed, L1 keeps to the largest value in force since the write,
  and an L1 that keeps every line 256 cycles meets every setting. The block takes a written
  ``RETIRE_HOLD`` up to 16 ``pclk`` cycles after the write, and no port tells L1 when. From an
  APB write of ``RETIRE_HOLD`` until ``STATUS[0]`` reads 0 after it, both the old and the new
  value are in force.
* L1 takes every write. A fill write (``l1_wr_fill`` = 1) to a sector that L1 still holds
  writes only the bytes under ``l1_wr_dirty``, and to a sector it does not hold all bytes.
* Software writes ``MSHR_LIMIT`` (APB 0x008, reset 24) with 5 or more. Writes of 0 to 4 are
  clamped to 5, because the four request slots of the LSU ports could otherwise hold every
  allowed MSHR and stop the block.
* L2 answers each request with exactly one fill carrying its id and sector, in any order.
* The texture bus owner budgets exactly two core cycles from ``tex_in`` to ``tex_out``, with
  425 ps of input and output delay at either end.

One rule is still open. When L1 writes back a dirty line that it dropped after the hold, and the
block then requests a sector of that line again, L2 must return the written-back bytes. How L1
and L2 order such a write-back against the refetch of the same sector is not yet specified. The
protocol models assume that order and do not check it.

Test access
===========

Scan
----

The netlist has 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 crosses from the TAP
clock to the APB clock and then to the core clock, and chains 1 to 15 are on ``clk`` alone. Each
``scan_out`` is gated by ``test_mode`` and is 0 outside test. The table is the chain report of
run 19's clock-tree stage, whose final ECO database the views come from, and the scan shift
simulation of that database passes on all 16.

==========  ======  =======  ===================  ============  ================
Chains      Flops   Lockups  Clocks in order      Shift cycles  At ``scan_out``
==========  ======  =======  ===================  ============  ================
0           797     2        tck, pclk, clk       796           inverted
1 to 13     797     0        clk                  797           inverted
14, 15      796     0        clk                  796           true
==========  ======  =======  ===================  ============  ================

The scan flop ``SDFH`` has only an inverted output, so a chain with an odd number of flops
returns its data inverted. Chain 0 starts with 43 ``tck`` flops, of which the first (``tap_tdo``)
is clocked on the falling edge, so the chain needs one shift cycle less than it has flops. A
lockup latch on ``tck`` follows, then 87 ``pclk`` flops, a latch on ``pclk``, and 667 ``clk``
flops. Each latch is clocked by the flop that launches into it and adds no shift cycle. The
flow orders each clock segment again by clock leaf after the tree is built, so the order can
change from run to run. Patterns therefore take the member order from
``scan_chains_order.rpt`` of the run that the views come from.

The 27 flops with an asynchronous reset stay out of the chains: the TAP state, instruction and
start request, and the reset synchronizers. In ``test_mode`` each reset synchronizer passes its
port straight through, so the tester owns ``rst_n``, ``presetn`` and ``trst_n``.

1. Set ``test_mode`` to 1 and hold it for the whole test. Hold the three resets high while
   shifting.
2. Drive ``clk``, ``pclk`` and ``tck`` from one 100 MHz source in phase.
3. Set ``scan_en`` to 1 and shift 797 cycles. Change ``scan_in`` within 2 ns after each rising
   edge, and strobe ``scan_out`` in the last 2 ns before the next one. Shorter chains take
   leading don't-care bits.
4. Set ``scan_en`` to 0 with the clocks at the shift rate. The test controls are timed to one
   10 ns period, so a full shift period passes before the first at-speed edge.
5. Capture with ``clk`` at 0.943 ns (1.06 GHz). The capture mode times ``pclk`` at 10 ns and
   ``tck`` at 40 ns, and the crossings between ``clk`` and the other two without hold checks, as
   in functional mode, so each capture pulses one clock. A pattern may drive ``rst_n`` in step
   with ``clk``, timed to one core period with its hold checked, because in
   ``test_mode`` it reaches the synchronous resets of the core's flops.
6. Return to step 3 with the clocks at the shift rate, unloading while the next pattern loads.

Memory BIST
-----------

The BIST engine runs March C- on all nine SRAMs at once, then a mask element on the five
register files (1,792 operation cycles). It is started and read through the TAP, which follows
IEEE 1149.1 in its state machine, its 4-bit instruction register, BYPASS and IDCODE. It has no
boundary-scan register, so SAMPLE/PRELOAD and EXTEST are not provided. TDI and TMS are sampled
on the rising edge of ``tck`` (40 ns), TDO changes on the falling edge, and data registers shift
least significant bit first.

============  ==============  ======  ===================================================
IR            Instruction     Length  Data register
============  ==============  ======  ===================================================
``0001``      IDCODE          32      ``0x15EB0001``, selected by Test-Logic-Reset
``1000``      MBIST_CTRL      1       Update-DR with 1 raises the start request
``1001``      MBIST_STATUS    32      Status, below
others        BYPASS          1       Captures 0
============  ==============  ======  ===================================================

=======  ============================================================================
Bits     MBIST_STATUS
=======  ============================================================================
[0]      Done
[1]      Fail
[10:2]   Failing macros: bits 2 to 5 staging data 0 to 3, bit 6 staging mask, bits 7
         to 10 parked loads 0 to 3
[11]     Running, from the synchronized start request (drain included) until Done
[27:12]  Core cycles from the synchronized request to done
[28]     Aborted by a core reset
=======  ============================================================================

Bits [10:1] and [28:12] read 0 until Done is 1. The testbench drives the sequence below, and
its BIST run on the final netlist passes with 1,800 cycles on an idle block.

1. Reset the TAP with ``trst_n`` low, or with five ``tck`` cycles of TMS at 1, then TMS 0 to
   Run-Test/Idle.
2. Shift IR = ``1000`` (TMS 1, 1, 0, 0, four bits with TMS 1 on the last, then 1, 0), 10 ``tck``.
3. Shift one data bit of 1 (TMS 1, 0, 0, the bit with TMS 1, then 1, 0), 6 ``tck``. Update-DR
   raises the start request.
4. The core stops taking stores and loads, finishes its outstanding misses, closes the fill port
   and runs the test. On an idle block this takes 1,800 core cycles (1.70 us, about 42 ``tck``
   cycles). Under traffic the drain adds to it (1,911 cycles in the testbench's run).
5. Shift IR = ``1001``, then read the 32-bit status (37 ``tck`` a read) until Done is 1. On an
   idle block the second read normally sees it.
6. Pass is Done = 1, Fail = 0. An idle block then reads ``0x00708001``. A fail sets bit 1 and
   names each failing macro in [10:2].
7. The TAP drops the request by itself once it sees the acknowledge that comes with Done, and
   the core then reopens its ports.
   The status stays readable until the next start or the next core reset, and another run
   starts from step 2.

A core reset during a run ends it. The core leaves reset with the request still high, runs
nothing, leaves the LSU ports and the fill port open, and reports Done with Fail and Aborted set,
an empty map and a count of 0 (``0x10000003``). The TAP then drops the request, and the next
start runs a full test. A core reset alone at any other time loses a finished run's status, and
MBIST_STATUS then reads 0 until the next run. A ``trst_n`` alone drops the request, and the run
in progress completes with its status readable. Test-Logic-Reset reached through TMS does not
drop the request. Neither reset alone starts a run. The SRAM contents are undefined after a run,
which is harmless because the block qualifies every row it reads with state held in flops.
