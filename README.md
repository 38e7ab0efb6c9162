# Sebastopol-MSHR

Sebastopol-MSHR is the sectored L1 miss coalescer of one GPU compute unit. It sits beside the L1
data array, tracks up to 24 missing 128-byte lines in four 32-byte sectors each, merges misses to a
line, requests the missing sectors from L2, stages store bytes until their fill arrives, merges
each fill with them, writes the result into the L1 array and answers the loads parked on it. It
also carries the texture unit's 576-bit bus through two pipeline stages. It is one flat block in
ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) with nine SRAMs, full scan and memory BIST through a TAP.

![Run 19 after the ECO: the nine SRAMs, and the pin bands on the four edges](runs/layout.png)

The design is **signed off** by run 19: `make signoff SIGNOFF_ARGS="--record -j 14"` of a clean
checkout of 6aa79f8, whose RTL, bench, constraints and flow are those of this commit, ends SIGNOFF
PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable) and
the project's own checks pass on its ECO database. The RTL carries the four mends of store order
behind a late store, the late store's wait under a new `LATE_WAIT`, unaligned APB writes and the
park stop, and capture mode times hold from `rst_n`. Run 19 stopped in detailed routing when the
machine's session ended and was resumed from its own saved global-route database by the rest of
`make signoff`'s recipe, in the same checkout (runs/run19.rst).

## Targets and results

The figures are from run 19 (runs/run19.rst) unless a row says otherwise.

| Target (specification) | Limit | Measured | Where |
|---|---|---|---|
| Store sectors per kcycle, sustained | at least 1000 | 1000 | bench run `test=workload`, sign-off run |
| Fill sectors per kcycle, sustained | at least 1000 | 1000 | bench run `test=workload`, sign-off run |
| Fill arrival to L1 write | at most 5 cycles | 3 cycles | bench figure `fill_latency_max`, sign-off run; the bench fails above 5 |
| Memory BIST, idle block | under 5,000 cycles | 1,800 cycles | bench run `test=bist`, sign-off run; the bench fails on any other count |
| Cells | about 50,000, ceiling 100,000 | 86,887 after synthesis, 97,494 placed | sign-off run |
| MSHRs | 24 to 32 | 24 | runs/trial_synthesis.rst |
| Die area | at most 33,200 um2 | 33,181 um2 (228.852 x 144.99 um), the frozen outline | sign-off run |
| Setup at SS, func, capture, bist, tap | WNS at least 0 | +10.0 ps in each | sign-off run |
| Setup at SS in shift, and at TT and FF | WNS at least 0 | +806.3 ps shift, +155.5 ps TT, +223.6 ps FF | sign-off run |
| Hold at SS, TT and FF, every mode | at least 0 | +9.6 ps at FF (+9.9 ps in bist), +18.7 ps at TT, +25.7 ps at SS | sign-off run |
| Slew and capacitance | Liberty's limits (320 ps) | every pin met: worst slew 292.9 ps at SS, 292.0 ps at FF; worst load 15.6 fF of 23.04 | sign-off run |
| Clock | slew at most 60 ps at TT | 32.0 ps; skew 57.1 ps, port registers within 20.2 ps, insertion 339 ps at SS | sign-off run |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off run |
| Coverage of lines and branches | 90% | 99.76% and 99.75% | sign-off run |
| Gate-level bench runs | every run passes on the final netlist | 18 of 18: the nine runs, `test=hazards` among them, on the synthesized and the final netlist (fill latency and BIST count asserted) | sign-off run |
| Utilization | 46% at the floorplan | 46% at the floorplan, 51.6% routed | sign-off run, the flow's reports |
| SLVT share | at most 28% of cells | 20.3% of 97,494 cells; 29.9% after synthesis, 21.4% after global placement | `make own-checks` on the ECO's `6_final.odb`, inside `make signoff`; runs/run17.rst and runs/run19.rst |
| Scan chains | 16, lengths within 1% | 16 of 796 or 797 flops, 0.13% apart; shift simulation of every chain passes (3,230 shift cycles) | `make own-checks`, inside `make signoff` |
| Four-state reset | no control output unknown after reset | passes | `make own-checks`, inside `make signoff` |
| Routing | M2 to M7, no DRC | 0 router violations, 1,026,120 um of wire; DRC (the deck's 258 rules) and LVS pass | sign-off run |
| Static IR drop | 2.4% at workload power | 2.37% VDD (16.6 mV), 2.13% VSS (14.9 mV) at 120.9 mW | sign-off run |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written for run 19 (`make views THREADS=4`, 528 s), each corner in a session of its own | `make views` on run 19 |
| Sign-off in five modes at SS and FF | SIGNOFF PASS | **SIGNOFF PASS**: 28 checks pass; frozen, antenna, rebuilt, levels, faults and record not applicable | `make signoff SIGNOFF_ARGS="--record -j 14"`, run 19 (runs/run19.rst) |

The gate-level bench runs carry the fill-latency and BIST figures to the routed netlist: the bench
fails a fill written later than 5 cycles after it arrives, and a BIST run of other than 1,800
cycles. Timing that rests on the SRAMs is an estimate, because their models are typical-only.

## Status

Run 19 signs off this commit's RTL, bench, constraints and flow. Its figures replace run 17's,
the layout of the same mends with the core sized again, whose die of 33,220 um2 missed the frozen
outline's 33,200 um2; the flow now keeps that outline. `runs/signoff.csv` holds run 19's record.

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

* Run 19 was not built in one piece: the machine's session ended in its detailed routing, and the
  rest of `make signoff`'s recipe ran from its saved global-route database in the same checkout
  and build (runs/run19.rst). No uninterrupted `make signoff` of this commit has been run.
* The VDD drop is 2.37% against the limit of 2.4%, at a hold cell beside staging data SRAM 0.
  Run 17 had 2.27% on VDD; nothing in run 19 was changed to move it.
* Run 19's routed setup rests on the final ECO: global route had +4.1 ps, the routed extraction
  -26.8 ps, and 114 threshold-voltage swaps took it to +10.0 ps. Synthesis of the mended RTL
  maps 29.9% of its cells to SLVT, above the 28% limit of the final share, which the placed
  design then meets at 20.3%.
* About 3,000 of the hold delay cells sit on SI paths between flops on one clock leaf, whose hold
  slack before repair lies between +12.8 and +15 ps, under the flow's one 15 ps hold margin.
  Ordering the chains by clock leaf after the tree took the hold cells from 9,309 to 7,757 in run
  14 (runs/run14.rst).
* Hold at FF is met by +9.6 ps, on the path from `loads.park_record[93]` to `wd_in[29]` of
  parked-record SRAM 1, whose hold time comes from a typical-only model (the SDC derates the
  SRAMs' delays, not their checks). That margin is an estimate and small.
* The flow's own final report reads the routed SPEF once with both corners loaded, and gives
  +7.7 ps of hold in run 19 where the ECO's sessions, which read it once for each corner, give
  +9.0 ps and the sign-off run +9.6 ps at FF (runs/run15.rst). The ECO's sessions decide; the
  final report's hold figure is not used.
* The static drop is taken of 0.7 V, the typical corner's supply. Run 19's 16.6 mV on VDD would be
  2.63% of the slow corner's 0.63 V (doc/integration.rst).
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

The test command is `make ci`; `.ci/run` installs pytest (by pip, or the distribution's
`python3-pytest` where the interpreter refuses pip) and calls it. Its bench group runs the lock,
design, bench, mutants and coverage checks. From a fresh clone of 0f287fa with this `.ci/run`,
an empty HOME and only the system directories on PATH (so the Debian interpreter, which refuses
pip), `.ci/run` passed in 1,083 s (18 minutes, the package install included) on an otherwise idle
machine of 15 cores. The aim is 20 minutes.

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
