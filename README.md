# Sebastopol-MSHR

Sebastopol-MSHR is the sectored L1 miss coalescer of one GPU compute unit. It sits beside the L1
data array, tracks up to 24 missing 128-byte lines in four 32-byte sectors each, merges misses to a
line, requests the missing sectors from L2, stages store bytes until their fill arrives, merges
each fill with them, writes the result into the L1 array and answers the loads parked on it. It
also carries the texture unit's 576-bit bus through two pipeline stages. It is one flat block in
ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) with nine SRAMs, full scan and memory BIST through a TAP.

![Run 14 after the ECO: the nine SRAMs, and the pin bands on the four edges](runs/layout.png)

The design is **not signed off**. Run 14, built from synthesis by `make signoff` in a clean checkout, meets
setup and hold in every mode at SS, TT and FF. The full sign-off run with `--record` on it, at
f914041, ends SIGNOFF OPEN: 27 checks pass and electrical is open on slew at FF on one net, which
is in signoff/pending. The `make signoff` run before it had ended SIGNOFF FAIL on that slew and on
`record`, which then held run 13's figures (runs/run14.rst).

## Targets and results

Unless a row says otherwise, the figures are from run 14 (RTL 5b3d80b), built from synthesis by
`make signoff` in a clean checkout of 9abe12c, and from the sign-off run inside it.

| Target (specification) | Limit | Measured | Where |
|---|---|---|---|
| Store sectors per kcycle, sustained | at least 1000 | 1000 | bench run `test=workload`, sign-off run |
| Fill sectors per kcycle, sustained | at least 1000 | 1000 | bench run `test=workload`, sign-off run |
| Fill arrival to L1 write | at most 5 cycles | 3 cycles | bench figure `fill_latency_max`, sign-off run; the bench fails above 5 |
| Memory BIST, idle block | under 5,000 cycles | 1,800 cycles | bench run `test=bist`, sign-off run; the bench fails on any other count |
| Cells | about 50,000, ceiling 100,000 | 86,388 after synthesis, 96,424 placed | sign-off run |
| MSHRs | 24 to 32 | 24 | runs/trial_synthesis.rst |
| Die area | at most 33,200 um2 | 33,181 um2 (228.852 x 144.99 um) | sign-off run |
| Setup at SS, func, capture, bist, tap | WNS at least 0 | +10.9 ps | sign-off run (run 13: -81.7 ps) |
| Setup at SS in shift, and at TT and FF | WNS at least 0 | +779 ps shift, +139.9 ps TT, +187.7 ps FF | sign-off run |
| Hold at SS, TT and FF, every mode | at least 0 | +8.3 ps at FF, +17.2 ps at TT, +21.8 ps at SS | sign-off run |
| Slew | at most 320 ps | **344.8 ps at FF, 326.0 ps at SS** on up to 26 load pins of one net; every other pin met | sign-off run; in signoff/pending (runs/run14.rst) |
| Clock | slew at most 60 ps at TT | 35.1 ps; skew 47.0 ps, port registers within 28.7 ps, insertion 335 ps at SS | sign-off run |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off run |
| Coverage of lines and branches | 90% | 99.76% and 99.75% | sign-off run |
| Gate-level bench runs | every run passes on the final netlist | 16 of 16 (fill latency and BIST count asserted) | sign-off run |
| Utilization | 46% at the floorplan | 46% at the floorplan, 51.1% routed | sign-off run |
| SLVT share | at most 28% of cells | 17.9% | `make own-checks` on the ECO's `6_final.odb`, inside `make signoff` |
| Scan chains | 16, lengths within 1% | 16 of 794 or 795 flops, 0.13% apart; shift simulation of every chain passes | `make own-checks`, inside `make signoff` |
| Four-state reset | no control output unknown after reset | passes | `make own-checks`, inside `make signoff` |
| Routing | M2 to M7, no DRC | 0 router violations, 983,947 um of wire; DRC (the deck on 69 of 345 windows) and LVS pass | sign-off run |
| Static IR drop | 2.4% at workload power | 2.09% VDD, 2.24% VSS at 120.1 mW | sign-off run |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | all written by `make views` from the ECO's final database (f37160f), each corner in a session of its own; `l2_req_valid` clock-to-output 547 to 801 ps slow, 318 to 441 ps fast over the model's loads | run 14 |
| Sign-off in five modes at SS and FF | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass, open: electrical (slew at FF on one net) | `signoff run --record` on run 14 at f914041 (runs/run14.rst) |

The gate-level bench runs carry the fill-latency and BIST figures to the routed netlist: the bench
fails a fill written later than 5 cycles after it arrives, and a BIST run of other than 1,800
cycles. Timing that rests on the SRAMs is an estimate, because their models are typical-only.

## Status

Closed: the specification and interface (doc/), the design review table, the two protocol models
(`make model`), the RTL with 24 MSHRs and its freeze, the self-checking bench with mutants and
coverage above their bars, the constraints of the five modes, the floorplan, grid, pin and scan
scripts, the clock tree, routing to GDS with DRC and LVS clean, setup and hold in every mode at
every corner, the static drop, the final ECO by threshold-voltage swaps that keeps every wire,
the hand-off views and the integration note (doc/integration.rst).

Open, each in signoff/pending or listed here:

* Slew at FF on one net of run 14 (`net15109`, a BUFx10 driving 80 NAND2 and OA21 inputs): 344.8
  ps against 320. The flow's sessions load both corners and read that net's fast-corner slew as
  300.6 ps, which a session with the fast corner alone reads as 344.9 ps, so repair never saw it.
  The ECO's swaps keep every net whole and cannot split it. The fix belongs in the flow, with slew
  repaired on the fast corner alone, and in an ECO that can buffer and route a few nets
  (runs/run14.rst).
* About 3,000 of the 7,744 hold delay cells sit on SI paths between flops on one clock leaf, whose
  hold slack before repair lies between +12.8 and +15 ps, under the flow's one 15 ps hold margin.
  Ordering the chains by clock leaf after the tree took the hold cells from 9,309 to 7,757
  (runs/run14.rst).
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
* The ECO has no check of its own that fails on a bad input; sign-off judges its result.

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
