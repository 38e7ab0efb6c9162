# Sebastopol-MSHR

Sebastopol-MSHR is the sectored L1 miss coalescer of one GPU compute unit. It sits beside the L1
data array, tracks up to 24 missing 128-byte lines in four 32-byte sectors each, merges misses to a
line, requests the missing sectors from L2, stages store bytes until their fill arrives, merges
each fill with them, writes the result into the L1 array and answers the loads parked on it. It
also carries the texture unit's 576-bit bus through two pipeline stages. It is one flat block in
ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) with nine SRAMs, full scan and memory BIST through a TAP.

![Run 17 after the ECO: the nine SRAMs, and the pin bands on the four edges](runs/layout.png)

The design is **not signed off** at this commit. The RTL now carries four mends (store order
behind a late store, the late store's wait under a new `LATE_WAIT`, unaligned APB writes, and
the park stop), and capture mode times hold from `rst_n`. Run 17, the first layout of that RTL,
built by `make signoff` from a clean checkout, passes every sign-off check but one: its core was
sized again from the grown cell area, and the die of 33,220 um2 misses the frozen outline's limit
of 33,200 um2. The flow now keeps the frozen outline (`CORE_OUTLINE`, 5235b7e), and the late-store
register keeps its MSHR one-hot in flops (6aa79f8), which takes the SLVT share of synthesis from
38% back to 29.9%. Run 19 builds 6aa79f8 by `make signoff` from a clean checkout. When this commit
was made it was in detailed routing, after a global route with no overflow and +4.1 ps of setup
(against +24.2 ps in run 17), so nothing here rests on it. Run 16 signed off the RTL before the
mends (runs/run16.rst).

## Targets and results

The figures are from run 17, built by `make signoff SIGNOFF_ARGS="--record -j 14"` in a clean
checkout of 4273c37 and brought to b79e9c8 (documents and the capture constraints only) before
its full sign-off run, unless a row says otherwise. Run 17's RTL decodes the late-store
register's index where this commit's RTL has flops, and its core is sized again where this
commit's flow keeps the outline. Bench figures and bench runs are from the
bench at this commit, which has a ninth run (`test=hazards`) that run 17's sign-off run did not
have.

| Target (specification) | Limit | Measured | Where |
|---|---|---|---|
| Store sectors per kcycle, sustained | at least 1000 | 1000 | bench run `test=workload`, sign-off run |
| Fill sectors per kcycle, sustained | at least 1000 | 1000 | bench run `test=workload`, sign-off run |
| Fill arrival to L1 write | at most 5 cycles | 3 cycles | bench figure `fill_latency_max`, sign-off run; the bench fails above 5 |
| Memory BIST, idle block | under 5,000 cycles | 1,800 cycles | bench run `test=bist`, sign-off run; the bench fails on any other count |
| Cells | about 50,000, ceiling 100,000 | 86,881 after synthesis, 96,393 placed | sign-off run |
| MSHRs | 24 to 32 | 24 | runs/trial_synthesis.rst |
| Die area | at most 33,200 um2 | **33,220 um2 (229.122 x 144.99 um), missed**; 33,181 um2 (228.852 x 144.99 um) at the frozen outline | sign-off run; the flow's floorplan log of run 18 |
| Setup at SS, func, capture, bist, tap | WNS at least 0 | +12.1 ps (func, capture and tap; +12.4 ps bist) | sign-off run |
| Setup at SS in shift, and at TT and FF | WNS at least 0 | +789.9 ps shift, +170.0 ps TT, +243.2 ps FF | sign-off run |
| Hold at SS, TT and FF, every mode | at least 0 | +6.1 ps at FF (+9.3 ps in bist), +13.2 ps at TT, +15.4 ps at SS | sign-off run |
| Slew and capacitance | Liberty's limits (320 ps) | every pin met: worst slew 314.5 ps at SS, 306.6 ps at FF; worst load 20.9 fF of 23.04 | sign-off run |
| Clock | slew at most 60 ps at TT | 23.9 ps; skew 38.3 ps, port registers within 20.9 ps, insertion 334 ps at SS | sign-off run |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off run; again on this commit's bench (`signoff run --only mutants`) |
| Coverage of lines and branches | 90% | 99.76% and 99.75% | sign-off run; again on this commit's bench |
| Gate-level bench runs | every run passes on the final netlist | 16 of 16 (fill latency and BIST count asserted); the hazards run not yet at gate level | sign-off run |
| Utilization | 46% at the floorplan | 46% at the floorplan, 51.1% routed | sign-off run, the flow's reports |
| SLVT share | at most 28% of cells | 27.0% of 96,393 cells; the floorplan check on run 18's global placement failed at 29.5%, and synthesis of this commit's RTL maps 29.9% | `make own-checks` on the ECO's `6_final.odb`, inside `make signoff`; runs/run17.rst |
| Scan chains | 16, lengths within 1% | 16 of 795 or 796 flops, 0.13% apart; shift simulation of every chain passes | `make own-checks`, inside `make signoff` |
| Four-state reset | no control output unknown after reset | passes | `make own-checks`, inside `make signoff` |
| Routing | M2 to M7, no DRC | 0 router violations, 994,695 um of wire; DRC (the deck's 258 rules) and LVS pass | sign-off run |
| Static IR drop | 2.4% at workload power | 2.27% VDD (15.9 mV), 2.39% VSS (16.7 mV) at 120.6 mW | sign-off run |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written for run 16 only (`make views`, 948 s); not yet written for a layout of the current RTL | `make views` on run 16 |
| Sign-off in five modes at SS and FF | SIGNOFF PASS | **SIGNOFF FAIL**: 27 checks pass, `goals` fails on the die area alone; frozen, antenna, rebuilt, levels, faults and record not applicable | `make signoff SIGNOFF_ARGS="--record -j 14"`, run 17 (runs/run17.rst) |

The gate-level bench runs carry the fill-latency and BIST figures to the routed netlist: the bench
fails a fill written later than 5 cycles after it arrives, and a BIST run of other than 1,800
cycles. Timing that rests on the SRAMs is an estimate, because their models are typical-only.

## Status

Run 17 is the layout of the mended RTL with the core sized again. Run 18, the same RTL at the
frozen outline, was stopped after global placement at an SLVT share of 29.5%, and run 19 is the
layout of this commit's RTL and flow. Until a `make signoff` of this commit ends SIGNOFF PASS with
the project's own checks, the design is not signed off. That sign-off run will also be the first
on the bench with the hazards run, and its record replaces `runs/signoff.csv`, which still holds
run 16's figures.

The bench's `test=hazards` run checks the four mends: a younger store behind an older late
store at four settings, the late store's deadline while `LATE_WAIT` rises from 4 to 15 across
40 offsets, every unaligned alias of the writable registers, and the park stop at six values of
`PARK_AGE`. Each of its four cases fails on the RTL before the mends (5ddb912) and passes after.

Closed: the specification and interface (doc/), the design review table, the two protocol models
(`make model`), the RTL with 24 MSHRs, the self-checking bench with mutants and coverage above
their bars, the constraints of the five modes, the floorplan, grid, pin and scan scripts, the
clock tree, routing to GDS with DRC and LVS clean, setup, hold, slew and capacitance in every mode
at every corner, the static drop, the final ECO by threshold-voltage swaps that keeps every wire
and checks its own result, and the integration note (doc/integration.rst).

Open items and listed weaknesses:

* Open: the die area. Run 17's die of 33,220 um2 misses the limit of 33,200 um2, the only failed
  check of its sign-off run. The flow at this commit keeps the frozen outline (33,181 um2 at run
  18's floorplan), but no layout of it has been signed off yet.
* Open: no hand-off views of a layout of the current RTL. `make views` wrote run 16's.
* The CI floorplan check failed on run 18's global placement of 4273c37's RTL (SLVT 29.5%). On
  run 19's global placement of this commit's RTL it passes (SLVT 21.4%, 46.1% at the floorplan),
  and the early sign-off run passes on that database.
* Run 19 reaches global route with +4.1 ps of setup where run 17 had +24.2 ps, because synthesis now
  maps fewer cells to SLVT. Runs 14 to 17 lost 23 to 43 ps of setup between global route and the
  routed extraction, so run 19's routed setup depends on the final ECO's threshold-voltage swaps.
* Run 17's margins are thinner than run 16's in three places: the worst slew is 314.5 ps against
  320 at SS (`_118224_/B`), the VSS drop 2.39% against 2.4%, and SLVT 27.0% against 28%
  (runs/run17.rst).
* About 3,000 of the hold delay cells sit on SI paths between flops on one clock leaf, whose hold
  slack before repair lies between +12.8 and +15 ps, under the flow's one 15 ps hold margin.
  Ordering the chains by clock leaf after the tree took the hold cells from 9,309 to 7,757 in run
  14 (runs/run14.rst).
* Hold at FF is met by +6.1 ps, on the path from `stores.stage_data[200]` to `wdata_in[8]` of
  staging data SRAM 3, whose 50 ps hold time comes from a typical-only model (the SDC derates the
  SRAMs' delays, not their checks). That margin is an estimate and small.
* The flow's own final report reads the routed SPEF once with both corners loaded, and gives
  +3.3 ps of hold where the ECO's sessions, which read it once for each corner, and the sign-off
  run give +6.1 ps at FF (runs/run15.rst). The ECO's sessions decide; the final report's hold
  figure is not used.
* The static drop is taken of 0.7 V, the typical corner's supply. The same 16.7 mV would be 2.65%
  of the slow corner's 0.63 V (doc/integration.rst).
* The hazards run's late-store case finds the old fault only where one of its 40 offsets puts the
  new `LATE_WAIT` reaching the core just after the victim store's S2 decision (7 of the 40 on the
  RTL before the mends). It fails on its own if no offset falls on each side of that decision,
  but a timing change elsewhere could move how many offsets hit the fault.
* A refetch racing an L1 write-back of the same sector needs a system rule between L1 and L2.
* The design is about 87,000 cells after synthesis against the specification's estimate of 50,000
  (within the locked ceiling of 100,000).
* The BIST march monitor (`tb/bist_march_monitor.sv`) does not check idle cycles between
  operations, data bits outside the write mask, or addresses on cycles without an enable, and a run
  cut by reset only has to show a correct prefix. `tests/test_bist_monitor.py` drives the
  single-port monitor alone: a good March C- passes, and a wrong address, a write for a read, wrong
  write data, wrong read data and one operation too many each fail with the expected message.
  Idle cycles and a march stopped one operation short pass the monitor itself; the bench's cycle
  count and its comparison of operations with the expected length catch those.

The run history is in runs/README.rst.

## Building

`build/` holds every result and is not committed. The main targets are:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow, each stage from the one before |
| `make resume-cts`, `resume-grt`, `resume-route`, `resume-final` | the same stages from the database that the stage before saved, whatever the files' dates (a new checkout is newer than `build/`) |
| `make resume-route-cleanup` | the second stage of detailed routing alone: the router stops after pass 12 and its database is kept as `5_2_route_pass12.odb`; this stage routes on from it with four threads, repairs antennas and finishes the route stage (runs/run13.rst) |
| `make ci` | the CI checks: tests, the bench under sign-off, the flow through global placement, the floorplan check and the early sign-off |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make signoff` | from a clean checkout: the flow to the routed database, the ECO, the full sign-off run on the ECO's result and the project's own checks on it; it fails if either fails |
| `make mode-timing DATABASE=...` | slow-corner timing of each mode on a placed database (`TREE=1` after the clock tree) |
| `make eco` | the final ECO on the routed database: extraction, then threshold-voltage swaps that keep every wire (`flow/eco_vt.tcl`), then the flow's fill, final report and GDS, as the flow variant `eco` |
| `make grid-trial DATABASE=...` | the static drop of a grid script (`GRID`, default `flow/pdn.tcl`) rebuilt on a finished layout, fed at the bumps, with a sign-off run's instance power |
| `make views` | the hand-off views of the ECO's final database: GDS, LEF, netlist, SPEF, an SDC per mode and Liberty per corner, each corner in a session of its own |
| `make own-checks DATABASE=...` | the project's own checks: scan shift through every chain, four-state reset, SLVT share, floorplan |

The test command is `make ci`; `.ci/run` installs pytest and calls it. Its bench group runs the
lock, design, bench, mutants and coverage checks. From a fresh clone, with an
empty HOME and only PATH set, `.ci/run` passed in 2,664 s (44 minutes) at commit b70181a, while
`make signoff` ran synthesis and placement on the same 15 cores; at f914041, beside a full
sign-off run on twelve cores, it had taken 1,049 s. The aim is 20 minutes, and it has not been
timed on an idle machine.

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
