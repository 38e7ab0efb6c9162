# Sebastopol-MSHR

Sebastopol-MSHR is the sectored L1 miss coalescer of one GPU compute unit. It sits beside the L1
data array, tracks up to 24 missing 128-byte lines in four 32-byte sectors each, merges misses to a
line, requests the missing sectors from L2, stages store bytes until their fill arrives, merges
each fill with them, writes the result into the L1 array and answers the loads parked on it. It
also carries the texture unit's 576-bit bus through two pipeline stages. It is one flat block in
ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) with nine SRAMs, full scan and memory BIST through a TAP.

![Detailed placement of run 5](runs/placed.png)

The design is **not signed off**. The RTL is frozen at commit c349ef3 (see the specification).
Run 9 took it from synthesis through the clock tree and global routing to detailed routing
(runs/first_pass.rst); the full sign-off run on the routed layout is the step after it.

## Targets and results

| Target (specification) | Limit | Measured | Where |
|---|---|---|---|
| Store sectors per kcycle, sustained | at least 1000 | 1000 | bench run `test=workload`, commit 78e928c |
| Fill sectors per kcycle, sustained | at least 1000 | 1000 | bench run `test=workload`, commit 78e928c |
| Fill arrival to L1 write | at most 5 cycles | 3 cycles (RTL) | bench figure `fill_latency_max`; the bench fails above 5 |
| Memory BIST, idle block | under 5,000 cycles | 1,800 cycles (RTL) | bench run `test=bist`; the bench fails on any other count |
| Cells | about 50,000, ceiling 100,000 | 83,261 after synthesis, 106,003 instances after global route | run 9 |
| MSHRs | 24 to 32 | 24 | runs/trial_synthesis.rst |
| Setup at the slow corner, func | WNS at least 0 | -11.9 ps placed, -15.6 ps after the clock tree | runs/first_pass.rst, run 9 |
| Hold at the slow corner, func | at least 0 | -4.9 ps after the clock tree | runs/first_pass.rst, run 9 |
| Setup in capture and tap | WNS at least 0 | -93.6 ps after the clock tree | runs/first_pass.rst, run 9 |
| Hold in shift | at least 0 | +15.3 ps after the clock tree | runs/first_pass.rst, run 9 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff run --only mutants`, commits c349ef3 and db91950 |
| Coverage of lines and branches | 90% | 99.76% and 99.75% | `signoff run --only coverage`, commits c349ef3 and db91950 |
| Utilization | 46% at the floorplan | 47.3% placed, 48.6% after the tree, 52.2% after global route | run 9 |
| SLVT share | at most 28% of cells | 17.7% after the tree | `make own-checks` on run 9's `4_cts.odb` |
| Scan chains | 16, lengths within 1% | 16 of 794 or 795 flops, 0.13% apart; shift simulation of every chain passes | `make own-checks`, run 9 after the tree |
| Four-state reset | no control output unknown after reset | passes | `scripts/xprop_reset.py` on run 9 after the tree |
| Global route | no overflow | none on M2 to M7 | run 9 |
| Static IR drop | 2.4% at workload power | not yet run | needs the final database |
| Sign-off in five modes at SS and FF | SIGNOFF PASS | not yet run | needs the final database |

The own checks on the final netlist and the gate-level bench runs (which carry the fill-latency
and BIST figures to the netlist) are part of the full sign-off run. A trial of the gate-level runs
on the clock-tree netlist passed 15 of 16 and found the bench's `scan_out` rule too strict for a
scanned netlist, which the bench now states as the interface does.

## Status

Closed: the specification and interface (doc/), the design review table, the two protocol models
(`make model`), the RTL with 24 MSHRs and RTL freeze, the self-checking bench (eight runs, with
mutants and coverage above their bars), the constraints of the five modes, the floorplan, grid,
pin and scan scripts, the clock-tree structure (SRAM clock pins on the register leaves, clock
gates balanced to the free registers), and global routing without overflow.

Open:

* Detailed routing of run 9, the final database and GDS, the hand-off views (`make views`, not
  yet run on this block) and the full sign-off run with its pending list.
* Setup after the clock tree: -15.6 ps in func at the SRAM inputs, and -93.6 ps in capture and
  tap, where hold cells at the collars' shared NOR output also delay the BIST select
  (runs/first_pass.rst). The next tree puts that hold delay on the BIST data branch alone, or
  clocks each SRAM early from a buffer of its own (design review P1). `make eco` is the scripted
  repair on the routed database and has not yet been run.
* One mutant survives (`signoff run --only mutants`, commit db91950): bit 4 of the BIST address
  register in a staging SRAM's collar, inverted. The march then visits the addresses in another
  order, which a fault-free macro model cannot tell apart. A bench run with a faulty macro model
  and a failing-address readout would catch it; the bench has neither yet.
* A refetch racing an L1 write-back of the same sector needs a system rule between L1 and L2.
* The design is about 83,000 cells after synthesis against the specification's estimate of 50,000
  (within the locked ceiling of 100,000).

## Building

`build/` holds every result and is not committed. The main targets are:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, each stage from the one before |
| `make ci` | the CI checks: tests, the bench under sign-off, the flow through global placement, the floorplan check and the early sign-off |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make signoff` | the whole flow and the full sign-off run |
| `make mode-timing DATABASE=...` | slow-corner timing of each mode on a placed database (`TREE=1` after the clock tree) |
| `make eco` | the scripted ECO on the routed database, finished as the flow variant `eco` |
| `make views` | the hand-off views: GDS, LEF, netlist, SPEF, an SDC per mode and Liberty per corner, each corner in a session of its own |
| `make own-checks DATABASE=...` | the project's own checks: scan shift through every chain, four-state reset, SLVT share, floorplan |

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
