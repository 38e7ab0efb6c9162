=====================
Sebastopol-MSHR runs
=====================

Each row is one flow run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C)
on the flow's constraints unless the row says a mode, with placement parasitics. WNS and TNS are
setup, in ps. Hold is the worst hold slack in ps. Overflow is from a global route of the
database, and DRC is the detailed router's count at its end. Area is the placed standard-cell and
macro area. The detailed-route row is the flow's final report, on its constraints with both corners
and extracted parasitics; from run 15 on, the detailed-route and ECO rows are the ECO's sessions,
which read the SPEF once for each corner (runs/run15.rst). The sign-off rows are the func mode at SS from the full sign-off runs; hold
at FF was +1.0 ps in run 9, +7.7 ps in run 13, +8.3 ps in run 14, +3.2 ps in run 16, +6.1 ps
in run 17 and +9.6 ps in run 19.

=====  ===========  ======  ==============  ===============  =========  ==========  ======  ========  ====  ===============
Run    RTL          MSHRs   Stage reached   Cells            WNS        TNS         Hold    Overflow  DRC   Area (um2)
=====  ===========  ======  ==============  ===============  =========  ==========  ======  ========  ====  ===============
1      dce2031      32      synthesis       94,953           --         --          --      --        --    14,262
2      dce2031      32      global place    --               --         --          --      --        --    --
3      390a2af      32      detailed place  97,800           -1,819     -7,318,137  -18     --        --    15,755 (47%)
4      390a2af      32      clock tree      --               -184       -99,473     -84     --        --    --
5      273cfd6      24      detailed place  86,220 (synth)   -3.4       -12.9       -4.9    0 (GRT)   --    14,817 (47%)
6      273cfd6      24      clock tree      --               --         --          -113    --        --    --
7      273cfd6      24      clock tree      --               --         --          -48.5   --        --    +8.9%, RSZ-0060
8      273cfd6      24      clock tree      --               -37.1      -1,461      +13.5   --        --    48.6% util
9      c349ef3      24      detailed place  83,261 (synth)   -11.9      -54.4       -6.8    --        --    47.3% util
9      c349ef3      24      clock tree      94,314           -15.6      -198        -4.9    --        --    48.6% util
9      c349ef3      24      global route    106,003          --         --          --      0         --    52.2% util
9      c349ef3      24      detailed route  106,003          -63.3      -10,334     -0.03   --        0     16,523 (52%)
9      c349ef3      24      sign-off, func  --               -63.3      -8,689      +22.2   --        --    --
10     750c229      24      synthesis       82,822           --         --          --      --        --    --
10     750c229      24      detailed place  93,186           -32.2      -163        -17.9   --        --    47.8% util
10     750c229      24      clock tree      95,565           -19.9      -355        -67.7   --        --    49.0% util
10     750c229      24      global route    109,057          -154.4     -1,162      -54.7   0         --    53.5% util
11     750c229      24      synthesis       82,822           --         --          --      --        --    --
11     750c229      24      detailed place  93,252           +2.5       0           -18.0   --        --    47.8% util
11     750c229      24      clock tree      95,678           -7.6       -20         +1.8    --        --    49.1% util
11     750c229      24      global route    106,466          +0.5       0           +9.3    0         --    52.7% util
11     750c229      24      detailed route  --               --         --          --      --        --    stopped, 18,182 DRC after 2 passes
12     750c229      24      clock tree      95,678           -6.9       -16         +12.4   --        --    49.1% util
12     750c229      24      global route    105,870          +0.5       0           +8.8    0         --    52.5% util
12     750c229      24      detailed route  --               --         --          --      --        --    killed, memory, 72 DRC at pass 12
12     750c229      24      detailed route  --               --         --          --      --        --    repeated, stopped in pass 3
13     750c229      24      detailed place  92,498           -27.3      -403        -18.1   --        --    47.6% util
13     750c229      24      global route    104,679          +0.09      0           +10.3   0         --    52.0% util
13     750c229      24      detailed route  104,679          -81.7      -11,164     +6.5    --        0     16,453 (52%)
13     750c229      24      sign-off, func  --               -81.7      -10,930     +27.0   --        --    --
13     c1a1f54      24      ECO, sign-off   --               +5.0       0           +27.0   --        --    1,005 swaps; run stopped
14     5b3d80b      24      detailed place  91,034           +7.1       0           -17.9   --        --    47.2% util
14     5b3d80b      24      global route    101,446          +25.0      0           +13.9   0         --    51.1% util
14     5b3d80b      24      detailed route  101,446          -18.4      -30.7       +6.1    --        0     51.1% util
14     5b3d80b      24      ECO             101,446          +10.9      0           +6.1    --        0     38 swaps
14     5b3d80b      24      sign-off, func  --               +10.9      0           +21.8   --        --    --
15     5b3d80b      24      global route    101,693          +23.8      0           +13.9   0         --    51.3% util
15     5b3d80b      24      detailed route  101,693          +0.35      0           +3.2    --        0     51.3% util
15     5b3d80b      24      ECO             101,693          +10.8      0           +3.2    --        0     13 swaps
16     5b3d80b      24      global route    101,693          +23.8      0           +13.9   0         --    51.3% util
16     5b3d80b      24      detailed route  101,693          +0.35      0           +3.2    --        0     51.3% util
16     5b3d80b      24      ECO             101,693          +10.8      0           +3.2    --        0     13 swaps
16     5b3d80b      24      sign-off, func  --               +11.0      0           +24.0   --        --    SIGNOFF PASS
17     4273c37      24      detailed place  --               +11.2      0           --      --        --    46% util at floorplan
17     4273c37      24      global route    --               +24.2      0           +15.0   0         --    --
17     4273c37      24      ECO             96,393           +12.1      0           +6.1    --        0     14 swaps, 51.1% util
17     4273c37      24      sign-off, func  --               +12.1      0           +15.4   --        --    FAIL: die 33,220 um2
18     4273c37      24      global place    --               --         --          --      --        --    stopped: SLVT 29.5%
19     6aa79f8      24      detailed place  --               -31.6      --          --      --        --    46.1% util at floorplan
19     6aa79f8      24      global route    --               +4.1       0           +15.0   0         --    SLVT 21.4% placed
19     6aa79f8      24      detailed route  --               -26.8      -453        +9.0    --        0     51.6% util
19     6aa79f8      24      ECO             97,494           +10.0      0           +9.0    --        0     114 swaps
19     6aa79f8      24      sign-off, func  --               +10.0      0           +25.7   --        --    SIGNOFF PASS
=====  ===========  ======  ==============  ===============  =========  ==========  ======  ========  ====  ===============

Records
=======

* ``trial_synthesis.rst``: runs 1 and 5, cell counts and the choice of 24 MSHRs.
* ``placement.rst``: runs 2 to 5, the scan enable, the chain balance, the port paths after the
  clock tree and the first placement of the current RTL.
* ``clock_tree.rst``: runs 4, 6, 7 and 8, the SRAM input hold after the tree and the HB cells.
* ``power_grid.rst``: the grid trials on run 9's layout that chose run 10's grid.
* ``run19.rst``: the mended RTL with the late store's MSHR one-hot in flops, at the frozen
  outline, through ``make signoff`` (resumed from its saved global-route database after the
  machine's session ended in detailed routing): SIGNOFF PASS and the own checks, and the
  hand-off views.
* ``run17.rst``: the first layout of the store-order, late-store, APB and park mends, with hold
  from ``rst_n`` timed in capture. Its sign-off run failed only the die area, because the core
  was sized again from the grown cell area. Run 18, with the frozen outline, was stopped after
  global placement at an SLVT share of 29.5%, which the late-store register's index decode in
  the S2 decision had raised.
* ``run16.rst``: run 15's flow built again from a clean checkout on a new machine, with the
  same layout, and its full sign-off run with ``--record``.
* ``run15.rst``: the slew miss of run 14 traced to a SPEF read that reached one corner and to
  the global route's estimate of nets with many loads, the fanout limit of 64 after global
  route, the ECO's own check, and run 15 from synthesis through ``make signoff``, which the
  command refused for ``--release`` together with ``--record``.
* ``run14.rst``: the final ECO by threshold-voltage swaps, its sign-off run on run 13, and run 14
  from synthesis with the picker's index tree, the measured layer capacitance, a 25 ps setup
  margin and the scan chains ordered by clock leaf, through ``make signoff``.
* ``global_route_correlation.rst``: run 13's global-route estimate against its routed extraction.
* ``run13.rst``: the last violations of run 12's route placed on the rail stacks' M3 pads, the
  grid with two cuts a level in those stacks (K2), routing in two stages, run 13 from the
  floorplan with K2, run 13 built again on a new machine with the same figures, its full
  sign-off run, and the ECO. Its rows are the stages' own reports and the full sign-off run.
* ``run11.rst``: runs 11 and 12, the sparse M5 grid and layers picked by resistance, through global
  route in a third of run 10's time, and the SRAM clock pins behind the typical-corner clock
  slew, which run 12 mends with a clock buffer for each SRAM. The clock-tree rows are in the
  func mode from ``flow/mode_timing.tcl``, the global-route rows the stage's own report.
* ``run10.rst``: run 10, the fixes from run 9's sign-off run. Its clock-tree row is in the func
  mode from ``flow/mode_timing.tcl``, its global-route row the stage's own report after its last
  incremental route, on the flow's constraints with both corners (repair had reached +0.08 ps of
  setup and +15.0 ps of hold before that route).
* ``first_pass.rst``: run 9, the frozen RTL through placement, the clock tree with balanced clock
  gates, the shift and capture modes after the tree, routing, the full sign-off run and the ECO.
  Its clock-tree row is in the func mode from ``flow/mode_timing.tcl``.

``placed.png`` is run 5's detailed placement, drawn by ``scripts/layout_picture.py`` from the
database's DEF. ``run12_global_route.png`` is run 12's ``5_1_grt.odb``, drawn the same way from its
DEF (``write_def``), without a congestion overlay since its global route had no overflow. ``routed.png`` is run 19's routed block after the ECO, the flow's own ``final_routing`` picture
from its final report, scaled to 900 pixels with ImageMagick's ``convert``. ``layout.png``, in the
project's README, is the same report's ``final_placement`` picture, scaled to 640 pixels and 32
colours the same way.

``signoff.csv`` holds the main figures of the last full sign-off run, run 19's, written by
``signoff run signoff/sebastopol_mshr.toml --record``; later runs' ``record`` check compares with
it.
