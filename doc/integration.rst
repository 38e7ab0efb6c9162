==============================
Sebastopol-MSHR integration
==============================

Sebastopol-MSHR is delivered to the compute-unit integrator as one flat hard block with nine SRAMs
inside. This note lists the views, what the block expects of its neighbours, and the sequences
that test it. The ports and registers themselves are in the interface document, and the design is
in the specification.

Views
=====

``make views`` builds every view from a clean checkout into ``build/views/``.

=====================  =============================================================
View                   Contents
=====================  =============================================================
GDS                    ``sebastopol_mshr.gds``, streamed with the platform's layer map
LEF                    abstract with pins on M4 to M7 and obstructions on M1 to M7
Liberty                one timing model per corner, each written in its own session
Netlist                the final Verilog netlist with scan chains stitched
SPEF                   parasitics of the final layout
SDC                    one constraint file per mode (func, shift, capture, bist, tap)
=====================  =============================================================

The timing models are written from a constraint file without ``set_driving_cell``, because the
timing-model writer would otherwise count the driving cell into every arc and hide hold misses at
the top.

Clocks and resets
=================

``clk``, ``pclk`` and ``tck`` are asynchronous to one another in every mode but scan shift, where
the tester drives all three at 10 ns from one source and in phase. Each reset is asserted
asynchronously and released inside the block through a synchronizer of its own domain.

``rst_n`` must only be asserted together with the resets of the LSU and the L2 crossbar ports that
face this block. A core reset forgets every outstanding miss, and a fill that returns after it for
an old request would otherwise merge into a line that was allocated since. ``presetn`` and
``trst_n`` can be asserted alone at any time.

Obligations of the neighbours
=============================

The block relies on these rules, which the interface document states in full:

* The LSU presents a miss at most 8 core cycles after its tag lookup, and looks the line up again
  when ``lsu_st_ready`` or ``lsu_ld_ready`` has held it back longer.
* The LSU holds a later access of one warp to bytes of a store still pending in the block until it
  sees ``lsu_st_idle`` high.
* L1 keeps every sector of a line until ``RETIRE_HOLD`` core cycles have passed since the last
  ``l1_wr_*`` write to any sector of that line. A fill write to a sector that L1 still holds valid
  updates only the bytes under ``l1_wr_dirty``, because the block may request a sector again while
  L1 still has it.
* The texture bus owner budgets exactly two core cycles from ``tex_in`` to ``tex_out``, with
  425 ps of input and output delay at either end.

Power
=====

VDD and VSS come from the bump array on a 50 um pitch over the block. The grid carries power on M8
and M9, and the die origin sits on the bump grid, so a VDD and a VSS bump fall over the staging
bank and over the parked-load SRAM row. Sign-off feeds each bump as points across its landing pad on
the M9 straps. The static IR-drop limit of 3% per rail at 1.25 times the workload power is shared
with the levels above. This block is held to 2.4% at the workload power.

Test access
===========

Scan
----

The block has 16 scan chains, stitched by placement, with lengths within 1% of one another. The
scan flops have an inverting output, so a chain with an odd number of flops inverts its data.
Lockup latches sit where a chain changes clock. Chain lengths and the inversion of each chain are
in ``scan_chains.rpt``, which the flow writes beside the final database.

1. Hold ``test_mode`` at 1. The reset synchronizers then pass their reset ports straight through.
2. Drive ``clk``, ``pclk`` and ``tck`` at 10 ns from one source, in phase.
3. Shift with ``scan_en`` at 1, loading ``scan_in[15:0]`` and reading ``scan_out[15:0]``.
4. Capture with ``scan_en`` at 0 and one or more at-speed ``clk`` pulses (0.943 ns).

Memory BIST
-----------

The BIST engine runs a March C- on all nine SRAMs in parallel, with an extra element that tests the
write masks of the five masked SRAMs. It is started and read through the TAP.

1. Reset the TAP, with ``trst_n`` low or five ``tck`` cycles with ``tap_tms`` at 1, and go to
   Run-Test/Idle. The instruction register then holds IDCODE. Shifting 32 bits of the data
   register reads ``0x15EB0001``.
2. Shift IR = ``4'b1000`` (MBIST_CTRL), shift one data bit of 1 and pass Update-DR. This raises
   the start request. The core stops taking LSU requests, finishes its outstanding misses, and
   then runs the test.
3. Shift IR = ``4'b1001`` (MBIST_STATUS) and shift 32 data bits, least significant first, until
   bit 0 (done) reads 1. The test takes about 1,800 core cycles after the core is idle, about 50
   ``tck`` cycles at 25 MHz.
4. Bit 1 is 1 when any macro failed. Bits [10:2] are the failing-macro map (0 to 3 staging data,
   4 staging mask, 5 to 8 parked loads), and bits [27:12] the cycle count.
5. The TAP drops the request by itself once it sees done. Another run starts from step 2.
   A core reset during a run ends it: the status then reads ``0x10000003`` (done, fail and aborted
   in bit 28, with an empty map), and the next start runs a full test.

The SRAM contents are undefined after a run. The block is idle and every MSHR is free, so nothing
reads them before it is written again.
