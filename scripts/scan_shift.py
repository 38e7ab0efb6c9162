#!/usr/bin/env python3
"""Scan shift test of the stitched sebastopol_mshr netlist in Icarus Verilog.

Usage:
  scan_shift.py NETLIST [--report scan_chains.rpt] [--order scan_chains_order.rpt] [--chains-only]

NETLIST is the stitched netlist (.v) or an OpenROAD database (.odb) from
global placement on. The expected output of each chain comes from following
it in the netlist, and its counts, clocks and order must agree with the
reports of flow/scan.tcl. The SDFH flop has only QN, so a chain with an odd
number of flops returns the pattern inverted.
"""

import argparse
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_simulation as sim  # noqa: E402

CLOCKS = ["clk", "pclk", "tck"]
RESETS = ["rst_n", "presetn", "trst_n"]
PERIOD_NS = 10.0
RISE_NS = 5.0
DRIVE_NS = 1.0
STROBE_NS = 9.0
SPREAD_LIMIT = 0.01

FLOP = re.compile(r"^SDF([HL])x\d")
LATCH = re.compile(r"^D([HL])Lx\d")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^INVx")
GATE = re.compile(r"^AND2x")


class Element:
    def __init__(self, name, master, kind, clock):
        self.name = name
        self.master = master
        self.kind = kind
        self.clock = clock


def through_buffers(netlist, net, limit=64):
    """The port or cell output behind a net, past buffers; returns (net, inverted)."""
    inverted = False
    for _ in range(limit):
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            return netlist.root(net), inverted
        instance, _ = drivers[0]
        master = netlist.masters[instance]
        if BUFFER.match(master):
            net = netlist.pins[instance]["A"]
        elif INVERTER.match(master):
            net = netlist.pins[instance]["A"]
            inverted = not inverted
        else:
            return netlist.root(net), inverted
    raise sim.CheckError(f"buffer loop at {net}")


def clock_of(netlist, net, cache):
    """The clock port behind a clock pin, through buffers and clock gates."""
    start = netlist.root(net)
    if start in cache:
        return cache[start]
    source = None
    for _ in range(64):
        drivers = netlist.drivers(net)
        if not drivers:
            source = netlist.root(net)
            break
        instance, _ = drivers[0]
        master = netlist.masters[instance]
        if BUFFER.match(master) or INVERTER.match(master):
            net = netlist.pins[instance]["A"]
        elif master.startswith("ICG"):
            net = netlist.pins[instance]["CLK"]
        else:
            break
    cache[start] = source
    return source


def trace_chain(netlist, index, scan_enable, test_mode, clocks):
    """Follow chain index from scan_out back to scan_in, returning its elements in shift order."""
    net = f"scan_out[{index}]"
    elements = []
    inverted = False
    for _ in range(100000):
        root = netlist.root(net)
        drivers = netlist.drivers(net)
        if not drivers:
            if root != f"scan_in[{index}]":
                raise sim.CheckError(f"chain {index} starts at {root}, not at scan_in[{index}]")
            elements.reverse()
            return elements, inverted
        if len(drivers) > 1:
            raise sim.CheckError(f"chain {index}: net {root} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        master = netlist.masters[instance]
        pins = netlist.pins[instance]
        flop = FLOP.match(master)
        latch = LATCH.match(master)
        if BUFFER.match(master):
            net = pins["A"]
        elif INVERTER.match(master):
            inverted = not inverted
            net = pins["A"]
        elif GATE.match(master) and (test_mode, False) in (through_buffers(netlist, pins["A"]),
                                                           through_buffers(netlist, pins["B"])):
            # the chain end is held low outside test mode; repair may buffer test_mode
            net = pins["B"] if through_buffers(netlist, pins["A"]) == (test_mode, False) else pins["A"]
        elif flop and pin == "QN":
            enable, enable_inverted = through_buffers(netlist, pins.get("SE", ""))
            if enable != scan_enable or enable_inverted:
                raise sim.CheckError(f"chain {index}: {instance} has SE on {enable}, not on scan_en")
            kind = "rise" if flop.group(1) == "H" else "fall"
            elements.append(Element(instance, master, kind, clock_of(netlist, pins["CLK"], clocks)))
            inverted = not inverted
            net = pins.get("SI", "")
        elif latch and pin == "Q":
            kind = "open_high" if latch.group(1) == "H" else "open_low"
            elements.append(Element(instance, master, kind, clock_of(netlist, pins["CLK"], clocks)))
            net = pins.get("D", "")
        else:
            raise sim.CheckError(f"chain {index}: {root} is driven by {instance} ({master}.{pin}), "
                                 "not by a scan flop, lockup latch or buffer")
        if not net:
            raise sim.CheckError(f"chain {index}: {instance} has an open scan input")
    raise sim.CheckError(f"chain {index} does not end")


def shift_latency(elements):
    """Cycles from driving scan_in to seeing the value on scan_out, all clocks in phase."""
    time = RISE_NS + DRIVE_NS
    for element in elements:
        phase = (time - RISE_NS) % PERIOD_NS
        high = 0.0 <= phase < PERIOD_NS / 2
        if element.kind == "rise":
            time = RISE_NS + PERIOD_NS * (math.floor((time - RISE_NS) / PERIOD_NS) + 1)
        elif element.kind == "fall":
            fall = RISE_NS + PERIOD_NS / 2
            time = fall + PERIOD_NS * (math.floor((time - fall) / PERIOD_NS) + 1)
        elif element.kind == "open_low" and high:
            time = RISE_NS + PERIOD_NS * math.floor((time - RISE_NS) / PERIOD_NS) + PERIOD_NS / 2
        elif element.kind == "open_high" and not high:
            time = RISE_NS + PERIOD_NS * (math.floor((time - RISE_NS) / PERIOD_NS) + 1)
        time += sim.OUTPUT_DELAY_NS
    return max(0, math.ceil((time - RISE_NS - STROBE_NS) / PERIOD_NS))


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(.*)$", line)
        if match:
            clocks = [clock.strip() for clock in match.group(4).split("->") if clock.strip()]
            chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), clocks)
    if not chains:
        raise sim.CheckError(f"{path}: no chains listed")
    return chains


def read_order(path):
    order = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[1].isdigit():
            name = fields[2].replace("\\[", "[").replace("\\]", "]")
            order.setdefault(int(fields[0]), []).append(name)
    return order


def patterns(chains, longest):
    """One pattern per chain: 0011 repeated, a walking one, then a random stretch."""
    result = []
    for index in range(chains):
        repeated = [0, 0, 1, 1] * (longest // 4 + 3)
        walking = [0] * (index + 1) + [1] + [0] * (longest + 4)
        generator = random.Random(index)
        scattered = [generator.getrandbits(1) for _ in range(longest + 8)]
        result.append(repeated + walking + scattered)
    length = max(len(pattern) for pattern in result)
    return [pattern + [0] * (length - len(pattern)) for pattern in result]


def testbench(top, ports, chains, cycles, work):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg tester_clock = 1'b0;"]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction != "input":
            lines.append(f"  wire {vector}{name};")
        elif name in CLOCKS:
            lines.append(f"  wire {name} = tester_clock;")
        elif name in RESETS or name in ("test_mode", "scan_en"):
            lines.append(f"  reg {name} = 1'b1;")
        else:
            lines.append(f"  reg {vector}{name} = {width}'d0;")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines += [
        f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];",
        f"  reg [{chains - 1}:0] expected [0:{cycles - 1}];",
        f"  reg [{chains - 1}:0] checked [0:{cycles - 1}];",
        f"  integer mismatches [0:{chains - 1}];",
        f"  integer compared [0:{chains - 1}];",
        "  integer cycle;",
        "  integer chain;",
        "  integer failures = 0;",
        "  initial begin",
        f"    $readmemb(\"{work / 'pattern.mem'}\", pattern);",
        f"    $readmemb(\"{work / 'expected.mem'}\", expected);",
        f"    $readmemb(\"{work / 'checked.mem'}\", checked);",
        f"    for (chain = 0; chain < {chains}; chain = chain + 1) begin",
        "      mismatches[chain] = 0;",
        "      compared[chain] = 0;",
        "    end",
        f"    #{RISE_NS};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      tester_clock = 1'b1;",
        f"      #{DRIVE_NS} scan_in = pattern[cycle];",
        f"      #{PERIOD_NS / 2 - DRIVE_NS} tester_clock = 1'b0;",
        f"      #{STROBE_NS - PERIOD_NS / 2};",
        f"      for (chain = 0; chain < {chains}; chain = chain + 1) begin",
        "        if (checked[cycle][chain]) begin",
        "          compared[chain] = compared[chain] + 1;",
        "          if (scan_out[chain] !== expected[cycle][chain]) begin",
        "            if (mismatches[chain] < 3)",
        "              $display(\"SCAN chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle,"
        " scan_out[chain], expected[cycle][chain]);",
        "            mismatches[chain] = mismatches[chain] + 1;",
        "          end",
        "        end",
        "      end",
        f"      #{PERIOD_NS - STROBE_NS};",
        "    end",
        f"    for (chain = 0; chain < {chains}; chain = chain + 1) begin",
        "      $display(\"SCAN chain %0d compared %0d mismatches %0d\", chain, compared[chain], mismatches[chain]);",
        "      if (mismatches[chain] != 0 || compared[chain] == 0) failures = failures + 1;",
        "    end",
        "    if (failures == 0) $display(\"SCAN PASS\");",
        "    else $display(\"SCAN FAIL %0d chains\", failures);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", type=Path, help="stitched netlist (.v) or database (.odb)")
    parser.add_argument("--report", type=Path, default=sim.FLOW_REPORTS / "scan_chains.rpt")
    parser.add_argument("--order", type=Path, help="member order per chain (default: beside the report, if there)")
    parser.add_argument("--top", default="sebastopol_mshr")
    parser.add_argument("--work", type=Path, default=sim.ROOT / "build" / "own_checks" / "scan_shift")
    parser.add_argument("--chains-only", action="store_true",
                        help="check chains, counts, order and lengths without the simulation")
    args = parser.parse_args()

    try:
        work = args.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        netlist_path = args.netlist.resolve()
        if netlist_path.suffix == ".odb":
            netlist_path = sim.netlist_from_database(netlist_path, work)
        if not args.report.exists():
            raise sim.CheckError(f"no chain report {args.report}")
        report = read_report(args.report)
        order_path = args.order or args.report.with_name("scan_chains_order.rpt")
        order = read_order(order_path) if order_path.exists() else None

        # Chains in the netlist
        netlist = sim.Netlist(netlist_path)
        ports = sim.top_ports(netlist_path, args.top)
        if "scan_out" not in ports or "scan_in" not in ports:
            raise sim.CheckError(f"{args.top} has no scan_in or scan_out")
        count = ports["scan_out"][1]
        if ports["scan_in"][1] != count or sorted(report) != list(range(count)):
            raise sim.CheckError(f"{count} scan outputs, {ports['scan_in'][1]} scan inputs, "
                                 f"report lists chains {sorted(report)}")
        scan_enable = netlist.root("scan_en")
        test_mode = netlist.root("test_mode")
        clocks = {}
        traced = []
        problems = []
        for index in range(count):
            elements, inverted = trace_chain(netlist, index, scan_enable, test_mode, clocks)
            flops = [element for element in elements if element.kind in ("rise", "fall")]
            latches = len(elements) - len(flops)
            sequence = []
            for element in flops:
                if not sequence or sequence[-1] != element.clock:
                    sequence.append(element.clock)
            flops_reported, latches_reported, clocks_reported = report[index]
            if (len(flops), latches, sequence) != (flops_reported, latches_reported, clocks_reported):
                problems.append(f"chain {index}: netlist has {len(flops)} flops, {latches} lockups, "
                                f"clocks {' -> '.join(map(str, sequence))}; report has {flops_reported}, "
                                f"{latches_reported}, {' -> '.join(clocks_reported)}")
            if latches != max(0, len(sequence) - 1):
                problems.append(f"chain {index}: {len(sequence)} clocks but {latches} lockup latches")
            if order is not None and order.get(index) != [element.name for element in elements]:
                problems.append(f"chain {index}: member order differs from {order_path}")
            traced.append((elements, inverted, len(flops), latches, sequence))

        # Every scan flop is in a chain, and no plain flop is left
        in_chains = sum(entry[2] for entry in traced)
        scan_flops = [name for name, master in netlist.masters.items() if FLOP.match(master)]
        plain = [name for name, master in netlist.masters.items() if re.match(r"^DFF[HL]Q", master)]
        kept = [name for name, master in netlist.masters.items() if master.startswith("DFFASR")]
        if in_chains != len(scan_flops):
            problems.append(f"{len(scan_flops)} scan flops in the netlist, {in_chains} in chains")
        if plain:
            problems.append(f"{len(plain)} flops without scan, for example {plain[:3]}")

        lengths = [entry[2] for entry in traced]
        longest = max(lengths)
        spread = (longest - min(lengths)) / longest
        print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'latency':>7} {'inverts':>7}  clocks")
        latencies = []
        for index, (elements, inverted, flops, latches, sequence) in enumerate(traced):
            latency = shift_latency(elements)
            latencies.append(latency)
            print(f"{index:>5} {flops:>6} {latches:>7} {latency:>7} {'yes' if inverted else 'no':>7}  "
                  + " -> ".join(map(str, sequence)))
        print(f"chain lengths: shortest {min(lengths)}, longest {longest}, spread {100 * spread:.2f}% "
              f"(limit {100 * SPREAD_LIMIT:.0f}%)")
        print(f"flops: {in_chains} in chains, {len(kept)} with asynchronous reset kept out, {len(plain)} plain")
        if spread > SPREAD_LIMIT:
            problems.append(f"chain lengths spread {100 * spread:.2f}%, over {100 * SPREAD_LIMIT:.0f}%")
        for problem in problems:
            print(f"scan_shift: {problem}")
        if args.chains_only:
            print(f"scan_shift: {'FAIL' if problems else 'PASS'} (chains only, no simulation)")
            return 1 if problems else 0

        # Shift simulation
        sim.require_tools("iverilog", "vvp")
        stimulus = patterns(count, longest)
        cycles = len(stimulus[0]) + max(latencies) + 2
        rows = {"pattern": [], "expected": [], "checked": []}
        for cycle in range(cycles):
            applied = [stimulus[chain][cycle] if cycle < len(stimulus[chain]) else 0 for chain in range(count)]
            expected = []
            checked = []
            for chain in range(count):
                source = cycle - latencies[chain]
                known = 0 <= source < len(stimulus[chain])
                value = stimulus[chain][source] if known else 0
                expected.append(value ^ int(traced[chain][1]))
                checked.append(int(known))
            for key, bits in (("pattern", applied), ("expected", expected), ("checked", checked)):
                rows[key].append("".join(str(bit) for bit in reversed(bits)))
        for key, values in rows.items():
            (work / f"{key}.mem").write_text("\n".join(values) + "\n")

        design = work / "netlist_sim.v"
        sim.simulation_netlist(netlist_path, design)
        bench = work / "scan_shift_tb.v"
        bench.write_text(testbench(args.top, ports, count, cycles, work))
        binary = work / "scan_shift.vvp"
        build = sim.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, design,
                         *sim.cell_model_files(), *sim.MACRO_MODELS], log=work / "iverilog.log")
        if build.returncode:
            raise sim.CheckError(f"Icarus could not build the testbench, see {work / 'iverilog.log'}")
        result = sim.run(["vvp", "-n", binary], log=work / "vvp.log")
    except sim.CheckError as error:
        print(f"scan_shift: FAIL: {error}")
        return 1

    report_lines = [line for line in result.stdout.splitlines() if line.startswith("SCAN")]
    print("\n".join(report_lines))
    passed = result.returncode == 0 and "SCAN PASS" in report_lines and not problems
    print(f"scan_shift: {'PASS' if passed else 'FAIL'} ({cycles} shift cycles, log {work / 'vvp.log'})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
