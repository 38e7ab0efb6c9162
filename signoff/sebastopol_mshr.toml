# Sign-off of sebastopol_mshr, one flat block built by the ORFS flow in flow/

include = "signoff/sebastopol_mshr.limits.toml"
design = "design.json"

# The timing audit of one mode takes hours at this size: it stopped at the
# default hour in the first full run, and on run 9's routed database it took
# 1.6 to 2 hours a mode (about 30 ports a minute, twice over for the block's
# 3,652 ports) with five modes on a shared machine. Six hours leave room for a
# full run, where more checks share the cores.
patience = 6

# The layout stage is a variable so that a placed database can stand in for
# the final one while the flow is under way (-D stage=3_place), and the flow
# variant another: the result of 'make eco' by default, or the flow's own
# routed layout before it (-D variant=base).
[vars]
stage = "6_final"
variant = "eco"

[files]
synth = "build/flow/results/asap7/sebastopol_mshr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sebastopol_mshr/$variant/$stage.odb"
gds = "build/flow/results/asap7/sebastopol_mshr/$variant/6_final.gds"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# Port surroundings and the budgets that the specification leaves to the
# project: every port faces a neighbour's BUFx4 and 4 fF, the tester gets a
# fifth of the core period on the scan ports, and in scan shift, where the
# limits do not apply, the functional ports keep their budgets in ns.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "test_mode"
input_pct = [0, 20]

[[timing.port]]
name = "lsu_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "l2_fill_*"
modes = ["shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "l2_req_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "l1_wr_*"
modes = ["shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "tex_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The kit's SRAM views, with models of our own: the kit ships a stub for the
# single-port macro and a model with other ports for the register file. The
# bench's BIST march monitor is bound into both models, because the bench may
# not reach into the design and a model sees its macro's own ports in RTL and
# netlists alike.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv", "tb/bist_march_monitor.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv", "tb/bist_march_monitor.sv"]

# Scan is inserted by the flow's own script after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to another"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field is wider than eight bits and bits outside a field read 0 (interface description, Registers), so write data above bit 7 is never stored"

# Power: each bump of the 50 um array feeds the M9 straps of its own net
# under its 16 um pad; macro power as the specification takes it.
[power]
macro_mw = { fakeregfile_128x64 = 3.5, fakeram7_128x64 = 3.5 }
# 8 VDD and 6 VSS bumps over the straps, written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 7.813, 6],
  ["M9", 7.813, 94],
  ["M9", 7.813, 98],
  ["M9", 7.813, 102],
  ["M9", 7.813, 106],
  ["M9", 57.813, 44],
  ["M9", 57.813, 48],
  ["M9", 57.813, 52],
  ["M9", 57.813, 56],
  ["M9", 51.563, 44],
  ["M9", 51.563, 48],
  ["M9", 51.563, 52],
  ["M9", 51.563, 56],
  ["M9", 45.313, 44],
  ["M9", 45.313, 48],
  ["M9", 45.313, 52],
  ["M9", 45.313, 56],
  ["M9", 107.813, 6],
  ["M9", 101.563, 6],
  ["M9", 95.313, 6],
  ["M9", 107.813, 94],
  ["M9", 107.813, 98],
  ["M9", 107.813, 102],
  ["M9", 107.813, 106],
  ["M9", 101.563, 94],
  ["M9", 101.563, 98],
  ["M9", 101.563, 102],
  ["M9", 101.563, 106],
  ["M9", 95.313, 94],
  ["M9", 95.313, 98],
  ["M9", 95.313, 102],
  ["M9", 95.313, 106],
  ["M9", 157.813, 44],
  ["M9", 157.813, 48],
  ["M9", 157.813, 52],
  ["M9", 157.813, 56],
  ["M9", 151.563, 44],
  ["M9", 151.563, 48],
  ["M9", 151.563, 52],
  ["M9", 151.563, 56],
  ["M9", 145.313, 44],
  ["M9", 145.313, 48],
  ["M9", 145.313, 52],
  ["M9", 145.313, 56],
  ["M9", 207.813, 6],
  ["M9", 201.563, 6],
  ["M9", 195.313, 6],
  ["M9", 207.813, 94],
  ["M9", 207.813, 98],
  ["M9", 207.813, 102],
  ["M9", 207.813, 106],
  ["M9", 201.563, 94],
  ["M9", 201.563, 98],
  ["M9", 201.563, 102],
  ["M9", 201.563, 106],
  ["M9", 195.313, 94],
  ["M9", 195.313, 98],
  ["M9", 195.313, 102],
  ["M9", 195.313, 106],
]
sources.VSS = [
  ["M9", 54.688, 6],
  ["M9", 48.438, 6],
  ["M9", 42.188, 6],
  ["M9", 54.688, 94],
  ["M9", 54.688, 98],
  ["M9", 54.688, 102],
  ["M9", 54.688, 106],
  ["M9", 48.438, 94],
  ["M9", 48.438, 98],
  ["M9", 48.438, 102],
  ["M9", 48.438, 106],
  ["M9", 42.188, 94],
  ["M9", 42.188, 98],
  ["M9", 42.188, 102],
  ["M9", 42.188, 106],
  ["M9", 104.688, 44],
  ["M9", 104.688, 48],
  ["M9", 104.688, 52],
  ["M9", 104.688, 56],
  ["M9", 98.438, 44],
  ["M9", 98.438, 48],
  ["M9", 98.438, 52],
  ["M9", 98.438, 56],
  ["M9", 92.188, 44],
  ["M9", 92.188, 48],
  ["M9", 92.188, 52],
  ["M9", 92.188, 56],
  ["M9", 154.688, 6],
  ["M9", 148.438, 6],
  ["M9", 142.188, 6],
  ["M9", 154.688, 94],
  ["M9", 154.688, 98],
  ["M9", 154.688, 102],
  ["M9", 154.688, 106],
  ["M9", 148.438, 94],
  ["M9", 148.438, 98],
  ["M9", 148.438, 102],
  ["M9", 148.438, 106],
  ["M9", 142.188, 94],
  ["M9", 142.188, 98],
  ["M9", 142.188, 102],
  ["M9", 142.188, 106],
  ["M9", 204.688, 44],
  ["M9", 204.688, 48],
  ["M9", 204.688, 52],
  ["M9", 204.688, 56],
  ["M9", 198.438, 44],
  ["M9", 198.438, 48],
  ["M9", 198.438, 52],
  ["M9", 198.438, 56],
  ["M9", 192.188, 44],
  ["M9", 192.188, 48],
  ["M9", 192.188, 52],
  ["M9", 192.188, 56],
]

# Resets: asynchronous assertion, release through reset_sync in each domain.
# In scan the synchronizers pass the port straight on, which the test modes
# list separately.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist", "tap"]
reason = "core and APB resets, released through their own reset_sync"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["tap_reset.*"]
modes = ["func", "bist", "tap"]
reason = "TAP reset, released through its reset_sync for the TAP's data registers"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["tap.state*", "tap.instruction*", "tap.bist_request*"]
reason = "IEEE 1149.1 resets the TAP state, instruction and start request asynchronously while TCK is held"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "trst_n"]
modes = ["shift", "capture"]
reason = "in scan the reset bypass hands each reset to the tester, which holds it through a pattern"

# APB to core: limits transfer and counter snapshot, four-phase handshakes
[[crossing]]
scheme = "synchroniser"
from = ["registers.limits_crossing.request$*", "registers.snapshot_crossing.request$*"]
reason = "request of a four-phase handshake, APB to core"

[[crossing]]
scheme = "synchroniser"
from = ["registers.limits_crossing.acknowledge$*", "registers.snapshot_crossing.acknowledge$*"]
reason = "acknowledge of a four-phase handshake, core to APB"

[[crossing]]
scheme = "qualified"
from = ["registers.limits_crossing.held*"]
reason = "limits held stable while the request is high, loaded when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["registers.counters.snapshot_count*"]
reason = "snapshot counts read by APB only after the synchronized acknowledge, while no copy is under way"

# TAP to BIST engine: four-phase start request, done and status back
[[crossing]]
scheme = "synchroniser"
from = ["tap.bist_request*"]
reason = "BIST start request, TAP to core"

[[crossing]]
scheme = "synchroniser"
from = ["bist.bist_ack*", "bist.bist_done*", "bist.bist_running*"]
reason = "BIST acknowledge and state, core to TAP"

[[crossing]]
scheme = "qualified"
from = ["bist.bist_fail*", "bist.bist_cycles*"]
reason = "BIST status held stable while the synchronized done is high"
