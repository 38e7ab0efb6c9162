#!/usr/bin/env python3
"""Four-state reset check of sebastopol_mshr in Icarus Verilog.

Usage:
  xprop_reset.py                      RTL
  xprop_reset.py --netlist FILE       gate-level netlist (.v, or an OpenROAD .odb)

The RTL goes to Icarus as written when Icarus can read it. Icarus 13 rejects
assignment patterns with member names, and variable indices into
multi-dimensional packed arrays and into struct members inside loops. If it
fails, the RTL is elaborated by Yosys (read_slang, write_verilog) into plain
Verilog under build/ and that is simulated instead (--frontend yosys forces
this). The macros use their own models from rtl/macros/ either way.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_simulation as sim  # noqa: E402

TOP = "sebastopol_mshr"
CLOCKS = {"clk": 1.0, "pclk": 10.0, "tck": 40.0}
CLOCK_OFFSET = {"clk": 0.0, "pclk": 0.3, "tck": 0.7}
RESETS = {"rst_n": 300.0, "presetn": 301.3, "trst_n": 302.9}
END_NS = 1500.0

# Idle values of the handshake and test inputs, the rest take fixed random values
IDLE = {
    "lsu_st_valid": 0, "lsu_ld_valid": 0, "l2_fill_valid": 0, "l2_req_ready": 1,
    "apb_psel": 0, "apb_penable": 0, "apb_pwrite": 0,
    "tap_tms": 1, "test_mode": 0, "scan_en": 0,
}

CONTROL = [
    "lsu_st_ready", "lsu_ld_ready", "l2_fill_ready",
    "lsu_wb_valid", "l2_req_valid", "l1_wr_valid",
    "lsu_wb_replay", "lsu_st_idle", "l1_wr_fill",
    "apb_pready", "apb_pslverr", "tap_tdo", "scan_out",
]

# Payload registers hold data and have no reset (the specification, section
# Clocks, resets and modes), and the interface gives them a meaning only
# while their valid is high. They may be unknown while that valid is low.
PAYLOAD = {
    "lsu_wb_lane_valid": "lsu_wb_valid",
    "lsu_wb_data": "lsu_wb_valid",
    "lsu_wb_tag": "lsu_wb_valid",
    "l2_req_line": "l2_req_valid",
    "l2_req_sector": "l2_req_valid",
    "l2_req_id": "l2_req_valid",
    "l1_wr_line": "l1_wr_valid",
    "l1_wr_sector": "l1_wr_valid",
    "l1_wr_data": "l1_wr_valid",
    "l1_wr_byte_en": "l1_wr_valid",
    "l1_wr_dirty": "l1_wr_valid",
}

# An idle block out of reset must show these values (the interface, section
# Reset at the ports), so a run in which the resets never took effect fails.
IDLE_OUTPUTS = {"lsu_st_ready": 1, "lsu_ld_ready": 1, "l2_fill_ready": 1, "apb_pready": 1,
                "lsu_st_idle": 1, "lsu_wb_valid": 0, "l2_req_valid": 0, "l1_wr_valid": 0}


def input_value(name, width):
    if name in IDLE:
        return f"{width}'d{IDLE[name]}"
    bits = random.Random(name).getrandbits(width)
    if name == "tex_in":
        # bus valid set, so both pass-through stages load from the start
        bits |= 1 << (width - 1)
    return f"{width}'h{bits:x}"


def testbench(ports):
    missing = [name for name in CONTROL + list(CLOCKS) + list(RESETS) if name not in ports]
    if missing:
        raise sim.CheckError(f"{TOP} lacks ports: {', '.join(missing)}")
    lines = ["`timescale 1ns/1ps", "module xprop_reset_tb;"]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            if name in CLOCKS or name in RESETS:
                lines.append(f"  reg {name} = 1'b0;")
            else:
                lines.append(f"  reg {vector}{name} = {input_value(name, width)};")
        else:
            lines.append(f"  wire {vector}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {TOP} dut (\n{connections}\n  );")

    for name, period in CLOCKS.items():
        lines.append(f"  initial begin #{CLOCK_OFFSET[name]}; forever #{period / 2} {name} = ~{name}; end")
    for name, release in RESETS.items():
        lines.append(f"  initial #{release} {name} = 1'b1;")

    checked = [name for name in ports if ports[name][0] == "output"]
    release = max(RESETS.values())
    lines += [
        "  integer samples = 0;",
        "  integer failures = 0;",
    ]
    for name in checked:
        lines.append(f"  integer unknown_{name} = 0;")
        lines.append(f"  real first_{name} = -1.0;")

    # Sample every output in the middle of each clk cycle after release
    lines.append("  always @(negedge clk) if ($realtime > %.1f) begin" % release)
    lines.append("    samples = samples + 1;")
    for name in checked:
        condition = f"(^{name} === 1'bx)"
        if name in PAYLOAD:
            condition = f"({PAYLOAD[name]} !== 1'b0 && {condition})"
        lines.append(f"    if {condition} begin")
        lines.append(f"      if (unknown_{name} == 0) first_{name} = $realtime;")
        lines.append(f"      unknown_{name} = unknown_{name} + 1;")
        lines.append("    end")
    lines.append("  end")

    lines.append("  initial begin")
    lines.append(f"    #{END_NS};")
    for name in checked:
        role = "control" if name in CONTROL else ("payload" if name in PAYLOAD else "data")
        lines.append(f"    if (unknown_{name} != 0) begin")
        value = f"now %b\", \"{name}\", \"{role}\", unknown_{name}, first_{name}, {name}" if ports[name][1] <= 64 \
            else f"wide\", \"{name}\", \"{role}\", unknown_{name}, first_{name}"
        lines.append(f"      $display(\"XPROP %-18s %-7s unknown in %0d samples from %0.1f ns, {value});")
        lines.append("      failures = failures + 1;")
        lines.append("    end else if (^%s === 1'bx)" % name)
        lines.append(f"      $display(\"XPROP %-18s %-7s unknown only while {PAYLOAD.get(name)} is low\","
                     f" \"{name}\", \"{role}\");")
        lines.append("    else if (%d == 1)" % ports[name][1])
        lines.append(f"      $display(\"XPROP %-18s %-7s known, now %b\", \"{name}\", \"{role}\", {name});")
        lines.append("    else")
        lines.append(f"      $display(\"XPROP %-18s %-7s known\", \"{name}\", \"{role}\");")
    for name, value in IDLE_OUTPUTS.items():
        if name in ports:
            lines.append(f"    if ({name} !== 1'b{value}) begin")
            lines.append(f"      $display(\"XPROP %s is %b after release, expected {value}\", \"{name}\", {name});")
            lines.append("      failures = failures + 1;")
            lines.append("    end")
    lines.append(f"    $display(\"XPROP samples %0d from {release} ns to {END_NS} ns\", samples);")
    lines.append("    if (samples < 100) failures = failures + 1;")
    lines.append("    if (failures == 0) $display(\"XPROP PASS\");")
    lines.append("    else $display(\"XPROP FAIL %0d\", failures);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def rtl_sources(folder, work, frontend):
    rtl = sorted(folder.glob("*.sv"))
    if not rtl:
        raise sim.CheckError(f"no RTL in {folder}")
    icg = sim.CELL_MODELS / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
    models = [icg, sim.CELL_MODELS / "asap7sc7p5t_INVBUF_RVT_TT_201020.v"] + sim.MACRO_MODELS
    if frontend in ("auto", "icarus"):
        probe = sim.run(["iverilog", "-g2012", "-o", work / "probe.vvp", "-s", TOP, *rtl, *models],
                        log=work / "icarus_rtl.log")
        if probe.returncode == 0:
            print("Icarus reads the RTL directly")
            return rtl + models
        errors = [line for line in probe.stdout.splitlines() if "error" in line]
        print(f"Icarus cannot read the RTL ({len(errors)} errors, {work / 'icarus_rtl.log'}), for example:")
        for line in errors[:6]:
            print("  " + line)
        if frontend == "icarus":
            raise sim.CheckError("Icarus cannot read the RTL")

    # Yosys elaborates the RTL with the macros and the clock gate left as black boxes
    sim.require_tools("yosys")
    stub = work / "icg_blackbox.v"
    stub.write_text("(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\nendmodule\n")
    plain = work / "rtl_plain.v"
    script = "; ".join([
        f"read_verilog -lib {stub}",
        "read_slang " + " ".join(str(path) for path in sim.MACRO_MODELS),
        "blackbox fakeram7_128x64 fakeregfile_128x64",
        "read_slang " + " ".join(str(path) for path in rtl) + f" --top {TOP}",
        f"hierarchy -top {TOP}",
        "proc",
        "opt_clean",
        f"write_verilog -noattr -selected {plain}",
    ])
    result = sim.run(["yosys", "-q", "-p", script], log=work / "yosys.log")
    if result.returncode or not plain.exists():
        raise sim.CheckError(f"Yosys could not elaborate the RTL, see {work / 'yosys.log'}")
    print(f"simulating the Yosys elaboration {plain}")
    return [plain] + models


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", type=Path, help="gate-level netlist (.v) or database (.odb)")
    parser.add_argument("--work", type=Path, default=sim.ROOT / "build" / "own_checks" / "xprop")
    parser.add_argument("--rtl", type=Path, default=sim.ROOT / "rtl", help="folder of the RTL")
    parser.add_argument("--frontend", choices=["auto", "icarus", "yosys"], default="auto",
                        help="how the RTL reaches Icarus")
    args = parser.parse_args()

    try:
        sim.require_tools("iverilog", "vvp")
        work = args.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        if args.netlist:
            netlist = args.netlist.resolve()
            if netlist.suffix == ".odb":
                netlist = sim.netlist_from_database(netlist, work)
            design = work / "netlist_sim.v"
            delayed = sim.simulation_netlist(netlist, design)
            print(f"gate level: {netlist} ({delayed} flop and latch outputs delayed)")
            sources = [design] + sim.cell_model_files() + sim.MACRO_MODELS
        else:
            sources = rtl_sources(args.rtl.resolve(), work, args.frontend)

        bench = work / "xprop_reset_tb.v"
        top_file = next((path for path in sources if f"module {TOP}" in Path(path).read_text()), None)
        if top_file is None:
            raise sim.CheckError(f"no module {TOP} in the sources")
        bench.write_text(testbench(sim.top_ports(top_file, TOP)))
        binary = work / "xprop_reset.vvp"
        build = sim.run(["iverilog", "-g2012", "-o", binary, "-s", "xprop_reset_tb", bench, *sources],
                        log=work / "iverilog.log")
        if build.returncode:
            print(build.stdout[-3000:])
            raise sim.CheckError(f"Icarus could not build the testbench, see {work / 'iverilog.log'}")
        result = sim.run(["vvp", "-n", binary], log=work / "vvp.log")
    except sim.CheckError as error:
        print(f"xprop_reset: FAIL: {error}")
        return 1

    report = [line for line in result.stdout.splitlines() if line.startswith("XPROP")]
    print("\n".join(report))
    passed = result.returncode == 0 and "XPROP PASS" in report
    print(f"xprop_reset: {'PASS' if passed else 'FAIL'} (log {work / 'vvp.log'})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
