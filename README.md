# Sebastopol-MSHR

Sebastopol-MSHR is the sectored L1 miss coalescer of one GPU compute unit. It sits beside the L1
data array, tracks up to 24 missing 128-byte lines in four 32-byte sectors each, merges misses to a
line, requests the missing sectors from L2, stages store bytes until their fill arrives, merges
each fill with them, writes the result into the L1 array and answers the loads parked on it. It
also carries the texture unit's 576-bit bus through two pipeline stages. It is one flat block in
ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) with nine SRAMs, full scan and memory BIST through a TAP.

![Detailed placement of run 5](runs/placed.png)

The design is **not signed off**. The RTL, bench, protocol models, constraints and the flow
through the clock tree are in place. Routing, GDS and the full sign-off run are the next work
(see Status).

## Targets and results

| Target (specification) | Limit | Measured | Where |
|---|---|---|---|
| Store sectors per kcycle, sustained | at least 1000 | 1000 | bench run `test=workload`, commit 273cfd6 |
| Fill sectors per kcycle, sustained | at least 1000 | 1000 | bench run `test=workload`, commit 273cfd6 |
| Fill arrival to L1 write | at most 5 cycles | 3 cycles | bench figure `fill_latency_max`, commit 273cfd6 |
| Memory BIST, idle block | under 5,000 cycles | 1,800 cycles (RTL) | bench run `test=bist`; not yet on the routed netlist |
| Cells | about 50,000, ceiling 100,000 | 86,220 after synthesis | runs/trial_synthesis.rst, run 5 |
| MSHRs | 24 to 32 | 24 | runs/trial_synthesis.rst |
| Setup at the slow corner, func | WNS at least 0 | -3.4 ps placed; -37.1 ps after the clock tree | runs/placement.rst run 5, runs/clock_tree.rst run 8 |
| Hold at the slow corner, func | at least 0 | +13.5 ps after the clock tree | runs/clock_tree.rst, run 8 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff run --only mutants`, commit 880fac4 |
| Coverage of lines and branches | 90% | 99.8% and 99.7% | `signoff run --only coverage`, commit 880fac4 |
| Utilization at the floorplan | 46% | 47% after placement | run 5 |
| SLVT share | at most 28% of cells | 18.0% placed | `scripts/vt_share.py`, run 5 |
| Scan chains | 16, lengths within 1% | 16 of 791 or 792 flops | run 5, `flow/scan.tcl` chain report |
| Static IR drop | 2.4% at workload power | not yet run | needs a routed database |
| Sign-off in five modes at SS and FF | SIGNOFF PASS | not yet run | needs a routed database |

## Status

Closed: the specification and interface (doc/), the design review table, the two protocol models
(`make model`), the RTL with 24 MSHRs, the self-checking bench (eight runs, all passing under
`signoff run --only lock,design,bench`, with mutants and coverage above their bars), the
constraints of the five modes, the floorplan, grid, pin and scan scripts, placement of the
current RTL within 4 ps of the period, and a clock tree with hold met.

Open:

* Setup after the clock tree is 37 ps short in the miss request picker, and the texture stage-2
  clock gate sits 196 ps ahead of stage 1 on a tree of its own (runs/clock_tree.rst).
* In shift mode the crossings' data inputs miss hold by up to 254 ps after the tree, since the
  tck and pclk trees are much shorter than the core tree (runs/clock_tree.rst).
* Routing, GDS, the hand-off views and every layout, timing and deck check of the full sign-off
  run, with the project's own checks on the final netlist (scan shift, four-state reset, BIST and
  fill latency on the routed netlist).
* `MSHR_LIMIT` of 4 or less can deadlock the block (doc/design_review.rst, row M1). The interface
  tells software to write 5 or more; the clamp is not yet in the RTL.

## Building

`build/` holds every result and is not committed. The main targets are:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, each stage from the one before |
| `make ci` | the CI checks: tests, the bench under sign-off, the flow through global placement, the floorplan check and the early sign-off |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make signoff` | the whole flow and the full sign-off run |
| `make mode-timing DATABASE=...` | slow-corner timing of each mode on a placed database |

The test command is `make ci`; `.ci/run` installs pytest and calls it. From a fresh clone it took
27 minutes on this machine (the bench with its mutants on four cores beside synthesis and global
placement on eight, then the early sign-off), against an aim of 20.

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
