======================================================
Run 14: the final ECO by swaps, and closure at SS
======================================================

Run 13 passed every sign-off check but setup, which missed by 81.7 ps at SS in func, capture,
bist and tap on the ready pick (``park_entries.entry_ready[109]`` to
``park_entries.picked_index_q[0]``). It had met setup at global route (+0.09 ps). This record
covers the final ECO that replaces sizing and rerouting with threshold-voltage swaps, its
sign-off run on run 13, and run 14, which carries the fixes for the ready pick, the global
route's estimate and the scan hold cells from synthesis.

The final ECO by swaps
======================

The kit's R, L and SL cells share every pin and routing obstruction shape and differ only on the
implant layers. A swap therefore keeps every wire, and the routed database needs extraction and
timing again, not a detailed route. ``flow/eco_vt.tcl`` replaces the sizing ECO and its retry
loop around ``DRT-1231`` (``flow/eco.tcl``, ``flow/eco_route.tcl`` and
``flow/eco_electrical.tcl`` are removed). Each round takes the worst path to every endpoint
below ``ECO_SETUP_MARGIN`` (10 ps), and on each swaps the slowest stage that has an SLVT twin of
the same shapes. Clock buffers keep their flavour. After the rounds, a hold path at the fast
corner that ends below ``ECO_HOLD_MARGIN`` (15 ps) and below its slack before the swaps has its
swaps taken back, and the rounds run again without those cells. ``make eco`` extracts the routed
database in one session, swaps in a second, and finishes with the flow's fill, final report
and GDS.

On run 13's routed database (c1a1f54):

.. code-block:: text

   [INFO FLW-0760] ECO: round 1, 945 endpoints below the margin, 718 cells swapped to SLVT, worst slack -68.8 ps.
   [INFO FLW-0760] ECO: round 2, 211 endpoints below the margin, 162 cells swapped to SLVT, worst slack -50.1 ps.
   ...
   [INFO FLW-0760] ECO: round 29, 2 endpoints below the margin, 1 cells swapped to SLVT, worst slack 5.0 ps.
   [INFO FLW-0761] ECO: 1005 cells swapped to SLVT, 4 taken back for hold.

The swaps stopped at +4.97 ps because the ready pick's last stages were all SLVT already, and
the script skipped every flop. It looked instances up by the timer's names, which lack the
escapes of indexed names such as ``entry_ready\[109\]``, and it timed a stage from the point
before it, which a register path's first stage (the flop) lacks. 9abe12c takes the instance from
the timer's pin, times the flop from the clock's arrival at its clock pin, and reads each path's
points before any other query (a pin's arrival query had rebuilt the search and crashed the
session on freed paths). On the same database it then reaches the margin:

.. code-block:: text

   [INFO FLW-0762] ECO: park_entries.entry_ready\[16\]$_SDFF_PN0_ back to SDFHx1_ASAP7_75t_L for hold at park_entries.entry_ready[19]$_SDFF_PN0_/SI.
   [INFO FLW-0761] ECO: 960 cells swapped to SLVT, 17 taken back for hold.
   worst slack max 10.05
   worst slack min 6.47

Thirteen of the 17 cells taken back are flops whose faster clock-to-output broke the hold of the
next flop's SI pin in the chain.

The full sign-off run on run 13 with the first version of the swaps
-------------------------------------------------------------------

``signoff run signoff/sebastopol_mshr.toml --record -j 8 --out build/signoff/full13eco`` in a
clean checkout of c1a1f54 (the ECO's ``6_final.odb``, +4.97 ps in the flow's final report) ran
for 94 minutes. It was stopped during the timing audits of bist and tap, which clocks, sdc,
constrained and exceptions wait for, because run 14's detailed route needed the memory. By then:

.. code-block:: text

   PASS  gatesim      16 of 16 items passed, 620 s
   PASS  power        5 of 5 items passed, 620 s
   PASS  electrical   31 of 31 items passed, 931 s
   FAIL  slack        105 of 109 items passed, 933 s
           fail pending/setup/func/SS: nothing fails under the pending row sebastopol_mshr:slack:setup/func/SS: remove the row
           ...
   PASS  ir           2 of 2 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1038 s
   PASS  routing      6 of 6 items passed, 1382 s
   PASS  mutants      2 of 2 items passed, 1392 s
   PASS  rtl          7 of 7 items passed, 1580 s

Lock, placement, design, size, structure, grid, bench, equiv, lvs, coverage, macros, crossings,
parasitics and corners passed too. Sign-off read the flow's figures: setup +4.97 ps at SS in
func, capture, bist and tap (+134.9 ps at TT, +190.9 ps at FF), +801 ps in shift, hold +7.7 ps
at FF and +27.0 ps at SS. DRC and LVS pass on the swapped layout. The four setup rows of
``signoff/pending`` are removed (76a69e3). The run did not finish, so it gave no verdict.

Run 14
======

Run 14 started from synthesis by ``make signoff`` in a clean checkout of 76a69e3, with an empty
build folder: the flow to the routed database, the ECO, the command and the project's own
checks. Before its ECO stage began, the checkout moved to 9abe12c, whose only change is
``flow/eco_vt.tcl`` above, so a clean ``make signoff`` of 9abe12c runs the same stages. It carries
four fixes.

* The picker's index comes from one binary tree over both views (5b3d80b). In synthesis, with
  no wires, entry_ready to picked_index_q fell from 566.1 ps in 12 cells to 488.9 ps in 11.
* Layer capacitance from run 13's extraction and a 25 ps setup margin for repair
  (``runs/global_route_correlation.rst``, f96c47e).
* Scan chains ordered again by clock leaf after the tree, before hold repair (7fabdbe).
* The ECO by swaps.

Figures are the stages' own reports, on the flow's constraints with both corners. Run 13's are
the same stages of run 13 built again.

==========================================  ======================  ======================
Stage and figure                            Run 13                  Run 14
==========================================  ======================  ======================
Synthesis, cells                            86,597                  86,397
Detailed placement, setup WNS               -27.3 ps                +7.1 ps
Detailed placement, instances               92,498 (47.6%)          91,034 (47.2%)
Clock tree, chain neighbours on one leaf    5,211 of 12,697         10,965 of 12,697
Clock tree, hold cells added                9,309                   7,757
Global route, overflow                      0                       0
Global route, wire                          1,250,637 um            1,153,260 um
Global route, setup WNS / TNS               +0.09 ps / 0            +25.00 ps / 0
Global route, hold WNS                      +10.3 ps                +13.9 ps
Global route, instances                     104,679 (52.0%)         101,446 (51.1%)
Detailed route, violations by pass          47,183, 10,084, ...     47,380, 9,699, 8,287,
                                                                    353, 36, 7, 7, 0
Detailed route, wire                        1,062,298 um            983,947 um
Detailed route, peak memory (12 threads)    41.0 GB                 38.6 GB
Routed, extracted, setup WNS / TNS          -81.68 ps / -11,164 ps  -18.40 ps / -30.68 ps
Routed, hold WNS                            +6.47 ps                +6.11 ps
After the ECO (9abe12c), setup WNS         +10.05 ps, 960 swaps    +10.92 ps, 38 swaps
HB delay cells, final                       9,304                   7,744
==========================================  ======================  ======================

Run 14 met its margin at global route and was routed. Routing took 25 ps more than the margin
from the worst endpoint, but only four endpoints missed, on the write-back group data and one
staging SRAM's write data. The ready pick, run 13's worst path, is no longer among the worst
five. The ECO's first round swapped 37 cells on the 56 endpoints below 10 ps:

.. code-block:: text

   Before the swaps:
   worst slack max -18.40
   worst slack min 6.11
   tns max -30.68
   [INFO FLW-0760] ECO: round 1, 56 endpoints below the margin, 37 cells swapped to SLVT, worst slack 8.2 ps.
   [INFO FLW-0760] ECO: round 2, 1 endpoints below the margin, 1 cells swapped to SLVT, worst slack 10.9 ps.
   [INFO FLW-0761] ECO: 38 cells swapped to SLVT, 0 taken back for hold.

Synthesis to GDS took 2 h 14 min (21:50 to 00:04), of which detailed routing 55 minutes on twelve
threads, and the ECO with its final report and GDS 18 minutes.

The sign-off run of make signoff
--------------------------------

``make signoff`` ran the command with the configuration's defaults on the ECO's final database,
and its checks took 47 minutes. Its last lines:

.. code-block:: text

   FAIL  electrical   16 of 31 items passed, 610 s
           fail slew/func/SS: 20 pins over; worst _110237_/A 0.326 ns (at most 0.32), _110238_/A1 0.3259 ns (at most 0.32)
           fail slew/func/FF: 26 pins over; worst _110237_/A 0.3448 ns (at most 0.32), _110238_/A1 0.3448 ns (at most 0.32)
           ...
   PASS  slack        105 of 105 items passed, 615 s
   PASS  exceptions   3 of 3 items passed, 2617 s
   PASS  clocks       55 of 55 items passed, 2618 s
   PASS  constrained  40 of 40 items passed, 2618 s
   PASS  sdc          49 of 49 items passed, 2626 s
   PASS  routing      6 of 6 items passed, 2820 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       18 of 21 items passed, 0 s
           fail cell_area_um2: 13156, recorded as 13458 (within 269)
           fail setup_slack_ns: 0.010918, recorded as -0.081675 (within 0.0189)
           fail wire_length_um: 9.8395e+05, recorded as 1.0623e+06 (within 2.12e+04)
   SIGNOFF FAIL sebastopol_mshr (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is met in every mode at every corner: +10.9 ps at SS in func, capture, bist and tap,
+139.9 ps at TT, +187.7 ps at FF, and +779 ps in shift. Hold is met everywhere: +8.3 ps at FF,
+17.2 ps at TT, +21.8 ps at SS. The clock tree reads 35.1 ps of clock-pin slew at TT (limit 60),
47.0 ps of skew and 28.7 ps at the port registers. The static drop is 2.09% on VDD and 2.24% on
VSS at 120.1 mW. DRC, LVS, the bench, gate-level runs (16 of 16), coverage (99.76% of lines,
99.75% of branches) and mutants (30 of 30, 20 of 20 in control) pass. ``record`` fails because
``runs/signoff.csv`` holds run 13's figures, and run 14's cell area, setup slack and wire length
moved by more than 2%. The project's own checks then passed on the same database:

.. code-block:: text

   scan_shift: PASS (3220 shift cycles, log /var/cache/sebastopol-run14/own_checks/scan_shift/vvp.log)
   xprop_reset: PASS (log /var/cache/sebastopol-run14/own_checks/xprop/vvp.log)
   vt_share: PASS: SLVT 17.9% of 96424 cells (limit 28%)
   floorplan check: 0 failed

``make signoff`` took 3 h 01 min from an empty build folder and failed, as it must on a failed
sign-off. The worst setup and hold paths are in ``run14_paths.txt``.

With the slew row in ``signoff/pending`` (f914041), ``signoff run signoff/sebastopol_mshr.toml
--record -j 12 --out build/signoff/record14`` ran on the same database in 73 minutes, beside CI:

.. code-block:: text

   OPEN  electrical   16 of 31 items passed, 714 s
   PASS  slack        105 of 105 items passed, 721 s
   PASS  exceptions   3 of 3 items passed, 4339 s
   PASS  clocks       55 of 55 items passed, 4340 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sebastopol_mshr (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It rewrote ``runs/signoff.csv`` with run 14's figures.

Slew at the fast corner
-----------------------

Sign-off found slew over 320 ps on the loads of one net, ``net15109``, which a ``BUFx10``
(``place15110``) drives to 40 NAND2 and 40 OA21 inputs: 326.0 ps at SS, 327.9 ps at TT and
344.8 ps at FF on up to 26 pins. The flow's final report reads 326.0 ps at SS as well, but only
300.6 ps at the fast corner, because its sessions load both corners. A session with the fast
corner's Liberty alone, as sign-off's, reads 344.9 ps. Repair therefore never saw the miss at
FF. The far pins' slew comes from the net's wire: the driver at SLVT reads 342.6 ps at FF, and
every swap keeps the net whole, so the ECO cannot mend it. The item is in ``signoff/pending``.
The fix belongs in the flow: slew repair after routing with the fast corner alone, or a buffer
that splits such nets before routing, and an ECO that can place buffers and route the few nets
it touches.


What failed or was not checked
==============================

* About 3,000 delay cells remain on SI paths between flops on one clock leaf, whose hold slack
  lies between +12.8 and +15 ps before repair. The one 15 ps hold margin pads them. A smaller
  margin for shift paths has not been tried: the flow's repair takes one margin for every path.
* The ECO has no check of its own that fails; sign-off judges its result.
