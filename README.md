# Sebastopol-MSHR

Sebastopol-MSHR is the sectored L1 miss coalescer of one GPU compute unit. It sits beside the L1
data array, tracks up to 24 missing 128-byte lines in four 32-byte sectors each, merges misses to a
line, requests the missing sectors from L2, stages store bytes until their fill arrives, merges
each fill with them, writes the result into the L1 array and answers the loads parked on it. It
also carries the texture unit's 576-bit bus through two pipeline stages. It is one flat block in
ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) with nine SRAMs, full scan and memory BIST through a TAP.

![Run 16 after the ECO: the nine SRAMs, and the pin bands on the four edges](runs/layout.png)

The design is **signed off**: run 16, built from synthesis by `make signoff` in a clean checkout of
b70181a, ends SIGNOFF PASS in its full sign-off run (28 checks pass, six are not applicable), and the
project's own checks pass on its final database. The release run (`signoff run ... --release`) has
not been made yet, so release 1.0 is not declared.

## Targets and results

The figures are from run 16, built from synthesis by `make signoff SIGNOFF_ARGS="--record -j 14"`
in a clean checkout of b70181a (RTL 5b3d80b), and from the full sign-off run inside it, unless a
row says otherwise.

| Target (specification) | Limit | Measured | Where |
|---|---|---|---|
| Store sectors per kcycle, sustained | at least 1000 | 1000 | bench run `test=workload`, sign-off run |
| Fill sectors per kcycle, sustained | at least 1000 | 1000 | bench run `test=workload`, sign-off run |
| Fill arrival to L1 write | at most 5 cycles | 3 cycles | bench figure `fill_latency_max`, sign-off run; the bench fails above 5 |
| Memory BIST, idle block | under 5,000 cycles | 1,800 cycles | bench run `test=bist`, sign-off run; the bench fails on any other count |
| Cells | about 50,000, ceiling 100,000 | 86,388 after synthesis, 96,671 placed | sign-off run |
| MSHRs | 24 to 32 | 24 | runs/trial_synthesis.rst |
| Die area | at most 33,200 um2 | 33,181 um2 (228.852 x 144.99 um) | sign-off run |
| Setup at SS, func, capture, bist, tap | WNS at least 0 | +10.8 ps (capture and tap; +11.0 ps func and bist) | sign-off run |
| Setup at SS in shift, and at TT and FF | WNS at least 0 | +778.9 ps shift, +164.4 ps TT, +227.2 ps FF | sign-off run |
| Hold at SS, TT and FF, every mode | at least 0 | +3.2 ps at FF (+6.6 ps in bist), +17.0 ps at TT, +24.0 ps at SS | sign-off run |
| Slew and capacitance | Liberty's limits (320 ps) | every pin met: worst slew 274.8 ps at SS, 261.9 ps at FF; worst load 19.7 fF of 23.04 | sign-off run |
| Clock | slew at most 60 ps at TT | 31.4 ps; skew 46.7 ps, port registers within 29.7 ps, insertion 335 ps at SS | sign-off run |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off run |
| Coverage of lines and branches | 90% | 99.76% and 99.75% | sign-off run |
| Gate-level bench runs | every run passes on the final netlist | 16 of 16 (fill latency and BIST count asserted) | sign-off run |
| Utilization | 46% at the floorplan | 46% at the floorplan, 51.3% routed | sign-off run, the flow's reports |
| SLVT share | at most 28% of cells | 18.0% of 96,671 cells | `make own-checks` on the ECO's `6_final.odb`, inside `make signoff` |
| Scan chains | 16, lengths within 1% | 16 of 794 or 795 flops, 0.13% apart; shift simulation of every chain passes | `make own-checks`, inside `make signoff` |
| Four-state reset | no control output unknown after reset | passes | `make own-checks`, inside `make signoff` |
| Routing | M2 to M7, no DRC | 0 router violations, 985,797 um of wire; DRC (the deck on 69 of 345 windows) and LVS pass | sign-off run |
| Static IR drop | 2.4% at workload power | 2.08% VDD (14.5 mV), 2.24% VSS (15.7 mV) at 120.1 mW | sign-off run |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | all written by `make views` from the ECO's final database in 948 s, each corner in a session of its own; `l2_req_valid` clock-to-output 543 to 775 ps slow, 316 to 421 ps fast over the model's loads | `make views` on run 16 |
| Sign-off in five modes at SS and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass; frozen, antenna, rebuilt, levels, faults and record not applicable | `make signoff SIGNOFF_ARGS="--record -j 14"`, run 16 at b70181a (runs/run16.rst) |

The gate-level bench runs carry the fill-latency and BIST figures to the routed netlist: the bench
fails a fill written later than 5 cycles after it arrives, and a BIST run of other than 1,800
cycles. Timing that rests on the SRAMs is an estimate, because their models are typical-only.

## Status

The figures come from run 16 at b70181a. Its layout is run 15's (47b8b93) pass for pass; run 15's
own sign-off run was cut off with its machine (runs/run16.rst). Setup at SS, which run 13 missed by
81.7 ps, is met after the picker's index tree, the measured layer capacitance and the setup margin
at global route (run 14), and the ECO's threshold-voltage swaps. Run 14's slew miss at FF is closed
by the fanout limit after global route and the SPEF read once for each corner (run 15). For
release 1.0, the release run remains to be made at the commit that records run 16's figures.

Closed: the specification and interface (doc/), the design review table, the two protocol models
(`make model`), the RTL with 24 MSHRs and its freeze, the self-checking bench with mutants and
coverage above their bars, the constraints of the five modes, the floorplan, grid, pin and scan
scripts, the clock tree, routing to GDS with DRC and LVS clean, setup, hold, slew and capacitance
in every mode at every corner, the static drop, the final ECO by threshold-voltage swaps that keeps
every wire and checks its own result, the hand-off views and the integration note
(doc/integration.rst).

Open or listed weaknesses, none of them a failed check:

* About 3,000 of the 7,712 hold delay cells sit on SI paths between flops on one clock leaf, whose
  hold slack before repair lies between +12.8 and +15 ps, under the flow's one 15 ps hold margin.
  Ordering the chains by clock leaf after the tree took the hold cells from 9,309 to 7,757 in run
  14 (runs/run14.rst).
* Hold at FF is met by +3.2 ps, on the path from `stores.stage_data[168]` through a BUFx2 and the
  test collar's NAND2 and OAI21 to `wdata_in[40]` of staging data SRAM 2, whose 50 ps hold time
  comes from a typical-only model (the SDC derates the SRAMs' delays, not their checks). That
  margin is an estimate and small.
* The flow's own final report reads the routed SPEF once with both corners loaded, and gives
  +1.36 ps of hold at FF where the ECO's sessions, which read it once for each corner, and the
  sign-off run give +3.2 ps (runs/run15.rst). The ECO's sessions decide; the final report's hold
  figure is not used.
* The static drop is taken of 0.7 V, the typical corner's supply. The same 15.7 mV would be 2.49%
  of the slow corner's 0.63 V (doc/integration.rst).
* A refetch racing an L1 write-back of the same sector needs a system rule between L1 and L2.
* The design is about 86,000 cells after synthesis against the specification's estimate of 50,000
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

The test command is `make ci`; `.ci/run` installs pytest and calls it. From a fresh clone, with an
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
