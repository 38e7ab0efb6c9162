# Sebastopol-MSHR

Sebastopol-MSHR is the sectored L1 miss coalescer of one GPU compute unit. It sits beside the L1
data array, tracks up to 24 missing 128-byte lines in four 32-byte sectors each, merges misses to a
line, requests the missing sectors from L2, stages store bytes until their fill arrives, merges
each fill with them, writes the result into the L1 array and answers the loads parked on it. It
also carries the texture unit's 576-bit bus through two pipeline stages. It is one flat block in
ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) with nine SRAMs, full scan and memory BIST through a TAP.

![Run 13, routed](runs/routed.png)

The design is **not signed off**. The RTL was frozen at commit c349ef3 (see the specification),
and has had one change since, with its reason (750c229). Run 9 took the frozen RTL through routing
to GDS. Its full sign-off run gives SIGNOFF FAIL: setup misses by 63 ps at SS, some routed nets
break the 320 ps slew limit, the static IR drop is about twice its limit, and the tool's timing
audit ran out of time in four checks (clocks, sdc, constrained, exceptions); every miss is in
signoff/pending (runs/first_pass.rst). Runs 10 to 12 carried the fixes: the parked-load count, a
power grid reworked for the drop, scan port buffers, slew margins, layers picked by resistance in
global routing and a clock buffer for each SRAM (runs/run10.rst, runs/run11.rst). Run 12's
detailed route ran out of memory with 72 violations left, every one against the M3 pad of a via
stack from the rails to M5. Run 13 narrows those stacks to two cuts a level and routes in two
stages, so that a database is saved before the router's memory-hungry passes. It met setup
(+0.09 ps) and hold (+10.3 ps) at global route, and its detailed route ended with no violation
(runs/run13.rst). Built again from the committed files on a new machine, it gave the same figures
at every stage. Its full sign-off run (run 13 built again) passes every check but setup: -81.7 ps
at SS in func, capture, bist and tap, on the free-entry search, which is in signoff/pending. The
run ended SIGNOFF FAIL only on two pending rows from run 9 (clocks, exceptions) under which
nothing failed any more, and they are removed. Hold is met in every mode at every corner
(+7.7 ps), and the static drop, 2.27% on VDD and 2.26% on VSS, is within the 2.4% limit. The ECO
on run 13's routed database reaches +5.0 ps of setup in its repair; its detailed route is the
open step (runs/run13.rst).

## Targets and results

| Target (specification) | Limit | Measured | Where |
|---|---|---|---|
| Store sectors per kcycle, sustained | at least 1000 | 1000 | bench run `test=workload`, commit 78e928c |
| Fill sectors per kcycle, sustained | at least 1000 | 1000 | bench run `test=workload`, commit 78e928c |
| Fill arrival to L1 write | at most 5 cycles | 3 cycles (RTL) | bench figure `fill_latency_max`; the bench fails above 5 |
| Memory BIST, idle block | under 5,000 cycles | 1,800 cycles (RTL) | bench run `test=bist`; the bench fails on any other count |
| Cells | about 50,000, ceiling 100,000 | 82,822 after synthesis, 104,679 instances routed | runs 11 and 13 |
| MSHRs | 24 to 32 | 24 | runs/trial_synthesis.rst |
| Setup at SS, func, capture, bist, tap | WNS at least 0 | -81.7 ps (free-entry search), 628 to 662 endpoints | full sign-off run on run 13 built again (run 9: -63.3 ps) |
| Setup at SS, shift, and at FF | WNS at least 0 | met (+801 ps shift at SS, +167 ps at FF) | full sign-off run on run 13 built again |
| Hold at SS and FF, every mode | at least 0 | +7.7 ps worst | full sign-off run on run 13 built again |
| Slew | at most 320 ps | met on every pin; every port buffered | full sign-off run on run 13 built again (run 9: 387 ps) |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff run --only bench,coverage,mutants`, commit 166d074 (29 of 30 in run 9's full sign-off run) |
| Coverage of lines and branches | 90% | 99.76% and 99.75% | `signoff run --only coverage`, commit db91950; the same in the full sign-off run on run 13 built again |
| Gate-level bench runs | every run passes on the final netlist | 16 of 16 (fill latency and BIST count asserted) | full sign-off run on run 13 built again |
| Utilization | 46% at the floorplan | 46.0% at the floorplan, 52% routed | run 9 |
| SLVT share | at most 28% of cells | 13.4% | `make own-checks` on run 13's `6_final.odb` |
| Scan chains | 16, lengths within 1% | 16 of 794 or 795 flops, 0.13% apart; shift simulation of every chain passes | `make own-checks`, run 13 routed |
| Four-state reset | no control output unknown after reset | passes | `make own-checks`, run 13 routed |
| Routing | M2 to M7, no DRC | 0 router violations; DRC (the deck on 69 of 345 windows) and LVS pass | full sign-off run on run 13 built again |
| Static IR drop | 2.4% at workload power | 2.27% VDD, 2.26% VSS at 121 mW (run 9: 4.45% and 5.02%) | full sign-off run on run 13 built again |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | all written by `make views` from run 13's final database, each corner in a session of its own (l2_req_valid clock-to-output 535 to 767 ps slow, 321 to 426 ps fast over the table's loads) | run 13 built again (run 9: 643 and 381 ps) |
| Sign-off in five modes at SS and FF | SIGNOFF PASS | run 13: SIGNOFF FAIL on two stale pending rows (clocks, exceptions; removed), slack open on setup at SS, 25 checks pass (run 9: SIGNOFF FAIL, 21 pass) | full run on run 13 built again (runs/run13.rst) |

The gate-level bench runs carry the fill-latency and BIST figures to the routed netlist: the bench
fails a fill written later than 5 cycles after it arrives, and a BIST run of other than 1,800
cycles.

## Status

Closed: the specification and interface (doc/), the design review table, the two protocol models
(`make model`), the RTL with 24 MSHRs and RTL freeze, the self-checking bench (eight runs, with
mutants and coverage above their bars), the constraints of the five modes, the floorplan, grid,
pin and scan scripts, the clock-tree structure (each SRAM on a clock buffer of its own beside the
register leaves, clock gates balanced to the free registers), routing to GDS with DRC and LVS
clean (runs 9 and 13), and the project's own checks on the routed netlist.

Open, or closed since run 9, each with its figure; what is still open is in signoff/pending, from run 13's full sign-off run:

* Setup at SS: -81.7 ps in func, capture, bist and tap on run 13's routed layout (628 to 662
  endpoints), on the free-entry search from `park_entries.entry_ready` to
  `park_entries.picked_index_q`. Run 13 met setup at global route and lost it in routing. The
  ECO's repair by sizing reaches +5.0 ps on run 13's routed database; its detailed route stops on
  scan-enable pins without an access point (DRT-1231) on nets that the ECO did not touch. The
  script removes each such net's wires and routes again, but every round repeats the whole route;
  after three such pins it was stopped in its fourth round, and no ECO database is finished
  (runs/run13.rst). Run 9 read -63.3 ps on the parked-load count update, which now drops a cycle
  after the read (750c229).
* Slew above 320 ps on 143 to 236 routed pins a corner in run 9. Run 10 on repairs to a margin of
  25%, and on run 13's routed layout sign-off's electrical check finds no slew, capacitance or
  port-buffer miss, so those pending rows are removed.
* Static IR drop: 4.45% (VDD) and 5.02% (VSS) against 2.4% in run 9 (design review B1). The grid
  was reworked (runs/power_grid.rst), and on run 13's routed layout sign-off reads 2.27% and 2.26%
  (`signoff run --only power,ir`), within the limit by 0.13%, so its pending rows are removed.
  The margin is thin: the SRAMs' power is only what their Liberty and `power.macro_mw` give.
* The scan ports had no port buffers in run 9. The scan script adds them since run 10.
* The timing audit behind clocks, sdc, constrained and exceptions ran out of time in run 9. With
  patience 6 it took about 32 minutes a mode on run 13 and all four checks pass.
* Clock slew at the typical corner, 96.1 ps against 60 ps on nine register clock pins of one leaf
  in run 9. The SRAM clock pins hung on that leaf. Each SRAM now has its own clock buffer (run 12);
  run 13's full sign-off run reads 24.9 ps, and its pending row is removed.
* Hold cells are a tenth of the instances (9,304 HB4 delay cells in run 13's final database, 9,576
  after run 12's tree, 681 of them at SRAM inputs). Most sit on scan paths between neighbouring
  flops (design review P1, `scripts/hold_cells.py`).
* The BIST march monitor (`tb/bist_march_monitor.sv`) is bound into the two SRAM models, since
  the bench may not reach into the design, and finds each run's window from the ports (the
  stretch of the LSU hold in which `l2_fill_ready` stays low). It does not check idle cycles
  between operations, data bits outside the write mask, or addresses on cycles without an enable,
  and a run cut by reset only has to show a correct prefix. The single-port model's failure path
  has not been shown failing on a bad input of its own; the register file's has (an inverted
  address bit in a scratch copy of its collar fails `test=bist` and `test=review`).
* A refetch racing an L1 write-back of the same sector needs a system rule between L1 and L2.
* The design is about 83,000 cells after synthesis against the specification's estimate of 50,000
  (within the locked ceiling of 100,000).

## Building

`build/` holds every result and is not committed. The main targets are:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow, each stage from the one before |
| `make resume-cts`, `resume-grt`, `resume-route`, `resume-final` | the same stages from the database that the stage before saved, whatever the files' dates (a new checkout is newer than `build/`) |
| `make resume-route-cleanup` | the second stage of detailed routing alone: the router stops after pass 12 and its database is kept as `5_2_route_pass12.odb`; this stage routes on from it with four threads, repairs antennas and finishes the route stage (runs/run13.rst) |
| `make ci` | the CI checks: tests, the bench under sign-off, the flow through global placement, the floorplan check and the early sign-off |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make signoff` | the whole flow and the full sign-off run |
| `make mode-timing DATABASE=...` | slow-corner timing of each mode on a placed database (`TREE=1` after the clock tree) |
| `make eco` | the scripted ECO on the routed database, finished as the flow variant `eco` |
| `make grid-trial DATABASE=...` | the static drop of a grid script (`GRID`, default `flow/pdn.tcl`) rebuilt on a finished layout, fed at the bumps, with a sign-off run's instance power |
| `make views` | the hand-off views: GDS, LEF, netlist, SPEF, an SDC per mode and Liberty per corner, each corner in a session of its own |
| `make own-checks DATABASE=...` | the project's own checks: scan shift through every chain, four-state reset, SLVT share, floorplan |

The test command is `make ci`; `.ci/run` installs pytest and calls it. From a fresh clone, with an
empty HOME and only PATH set, `.ci/run` passed in 1,023 s (17 minutes) at commit 8a18346, beside the
flow's global route of run 13's repeat: the bench, its mutants and the lock took 4 minutes on four
cores beside synthesis and global placement on eight, then the early sign-off 2.5 minutes. The aim
is 20 minutes. An earlier machine took 27 to 29 minutes for the same steps.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off and is not part
of this repository, and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and
rumur for the protocol models.

## Documents

* `doc/specification.rst`: the plan of record, with floorplan, clocking and the derived budgets.
* `doc/interface.rst`: ports, registers and the outcome of every collision.
* `doc/design_review.rst`: the review findings and what covers each.
* `doc/protocol_model.rst`: the Murphi models and what they found.
* `doc/integration.rst`: views, the neighbours' obligations and the test access sequences.
* `runs/`: the run table and a record of each run that decided something.
