==========================================================
Run 17: the store-order mends, laid out, and a grown die
==========================================================

Run 17 is the first layout of the RTL after four mends: a store that would request a merged
sector again now waits in S2 while a late store of its line is queued, a late store waits under
the ``LATE_WAIT`` of its S2 decision, unaligned APB writes change no register, and a park write
stops the picker for one cycle. The capture mode also times hold from ``rst_n`` again, and the
flow's constraints keep that check so that repair sees it. It was built by ``make signoff
SIGNOFF_ARGS="--record -j 14"`` in a clean checkout of 4273c37, started at 00:15. Before the
command ran, the checkout was brought to b79e9c8, which changes only documents and the capture
branch of ``constraints/interfaces.sdc`` (the removal check at the core reset's own
synchronizer, below). The flow reads neither.

Build
=====

The machine was fast: ``make signoff`` reached the command 2 h 15 min after its start, against
4 h 29 min for run 16.

==========================================  ======================  ======================
Stage and figure                            Run 16                  Run 17
==========================================  ======================  ======================
Synthesis, cells                            86,388                  86,881
Floorplan, core                             224.75 x 140.67 um      225.02 x 140.67 um
Global route, setup / overflow              +23.8 ps / 0            +24.18 ps / 0
Global route, fanout misses, buffers        89, 384 in 180 nets     94, 406 in 198 nets
Global route, hold buffers                  130                     229
Detailed route, violations by pass          45,923, 9,091, 7,636,   46,206, 9,993, 7,983,
                                            247, 24, 4, 4, 0        338, 21, 4, 4, 0
Detailed route, wire                        985,797 um              994,695 um
Routed, extracted, setup WNS                 +0.35 ps                -9.62 ps
ECO                                         13 swaps, +10.82 ps     14 swaps, +12.11 ps
ECO check, hold at FF                       PASS, +3.19 ps          PASS, +6.05 ps
==========================================  ======================  ======================

Detailed routing took 58 min on twelve threads (peak 39.8 GB) and ended clean after its eighth
pass, so the clean-up stage had nothing to route. The core grew by five sites because the
floorplan sizes it again from the scan netlist's cells at 46% (11,705 um2 of cells).

Synthesis maps 38% of its cells to SLVT (33,163 of 86,881), where the RTL before the mends gives
27.5% (23,776 of 86,388) with the same tools on this machine. The final share rose with it,
from 18.0% in run 16 to 27.0%, under the limit of 28%.

Hold from ``rst_n`` in capture
==============================

A session of the fast corner alone, in capture mode with placement parasitics, read these hold
slacks from ``rst_n``:

=========================================  ===============  ================
Endpoint                                   Clock tree       Global route
=========================================  ===============  ================
``l1_writes.slot_wait[2]``, D              -4.6 ps          +5.5 ps
``core_reset.first``, RESETN (removal)     +5.2 ps          +1.1 ps
``registers.counters.count[242]``, D       +16.6 ps         +13.5 ps
=========================================  ===============  ================

The repair after global route took ``slot_wait[2]`` from -4.6 to +5.5 ps. The removal check at
the synchronizer's own flops guards nothing in capture, where the bypass leaves their output
unselected and they are in no chain, so capture mode no longer times it (b79e9c8). Every path
from ``rst_n`` to the core's synchronous resets keeps its hold check. The sign-off run met hold
in capture at FF with those paths timed, by +6.05 ps at worst, on the path from
``stores.stage_data[200]`` to ``wdata_in[8]`` of ``g_staging[3].data_ram``.

Sign-off run
============

The command ran inside ``make signoff`` from 02:30 with ``--record -j 14`` and ended at 03:29:

.. code-block:: text

   PASS  slack        105 of 105 items passed, 637 s
   PASS  ir           2 of 2 items passed, 901 s
   PASS  routing      6 of 6 items passed, 3406 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 33220 (at most 33200)
   SIGNOFF FAIL sebastopol_mshr (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the ECO's ``6_final.odb``, and ``make signoff`` failed on the
command alone:

.. code-block:: text

   scan_shift: PASS (3227 shift cycles)
   xprop_reset: PASS
   vt_share: PASS: SLVT 27.0% of 96393 cells (limit 28%)
   floorplan check: 0 failed
   signoff: eco 0, signoff run 1, own checks 0

==========================================  ======================  ======================
Figure                                      Run 16                  Run 17
==========================================  ======================  ======================
Setup WNS at SS, func and capture           +11.0 ps / +10.8 ps     +12.1 ps / +12.1 ps
Setup WNS at TT / FF / shift                +164.4 / +227.2 /       +170.0 / +243.2 /
                                            +778.9 ps               +789.9 ps
Hold WNS at SS / TT / FF                    +24.0 / +17.0 / +3.2    +15.4 / +13.2 / +6.1
                                            ps                      ps
Worst slew, SS (limit 320 ps)               274.8 ps                314.5 ps
Clock slew at TT, skew, insertion at SS     31.4, 46.7, 335 ps      23.9, 38.3, 334 ps
Power at the workload                       120.1 mW                120.6 mW
Static drop, VDD / VSS (limit 2.4%)         2.08% / 2.24%           2.27% / 2.39%
Die                                         33,181 um2              33,220 um2 (limit
                                                                    33,200)
==========================================  ======================  ======================

The limit of 33,200 um2 is the outline at RTL freeze. Run 18 therefore keeps that outline
(``CORE_OUTLINE`` in ``flow/config.mk``, 5235b7e) instead of sizing the core again, which puts
the floorplan at 46.04%. The worst slew (``_118224_/B``, 314.5 ps) and the VSS drop (2.39%, at
``clkbuf_0_fills.read_clock``) are closer to their limits than in run 16. Nothing in run 17 was
changed to move them.

Run 18 and the SLVT share
=========================

Run 18 was started by ``make signoff`` from a clean checkout of 5235b7e at 03:30 and reached the
floorplan with the frozen outline (die 228.852 x 144.99 um, 46.04%). The floorplan check on its
global placement then failed, as CI would have:

.. code-block:: text

   FAIL  SLVT cells 25279 of 85548, 29.5% (at most 28%)
   floorplan check: 1 failed

The share comes from synthesis. Synthesis of the RTL before the mends maps 23,776 of 86,388 cells
to SLVT (27.5%), and the mended RTL 33,163 of 86,881 (38%). The mend that made a store in S2 wait
on a queued late store of its line added the late-store register's index decode, 24 compares of
five bits, to that store's S2 decision, which steers the 256-bit stage registers, and ABC mapped
that cone for delay in SLVT. With the held store's MSHR kept one-hot in flops (6aa79f8), the same
function of the cycle, synthesis maps 25,962 of 86,887 cells to SLVT (29.9%). Run 18 was stopped
in its clock-tree stage, and run 19 builds 6aa79f8 from a clean checkout.
