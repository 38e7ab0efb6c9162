#!/usr/bin/env python3
"""Per-net wire geometry and parasitics of run 13 at global route and after routing.

Reads the global route's segments and estimated SPEF (grt_timing.tcl), the
routed DEF and the extracted SPEF, and writes nets_grt.tsv and
nets_routed.tsv in the corr results folder: per net, length per layer (um),
vias per cut layer, total resistance (ohm), ground and coupling capacitance
of the node list and the net's total (fF, the *D_NET figure, which for the
estimate also holds the pin stubs' capacitance that its node list leaves out). Usage: net_parasitics.py RESULTS_ROOT
"""

import re
import sys
from pathlib import Path

LAYERS = [f"M{i}" for i in range(1, 10)]
CUTS = [f"V{i}" for i in range(1, 9)]
DBU = 1000.0


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    units = {"C": 1.0, "R": 1.0}
    scale_c = {"PF": 1000.0, "FF": 1.0}
    scale_r = {"OHM": 1.0, "KOHM": 1000.0}
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units["C"] = float(value) * scale_c[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                units["R"] = float(value) * scale_r[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*POWER") or line.startswith("*GROUND"):
                section = None
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                net = [0.0, 0.0, 0.0, 0, float(fields[2]) * units["C"]]
                nets[unescape(name)] = net
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN") or line.startswith("*END"):
                section = None if line.startswith("*END") else "conn"
            elif section == "map" and line.startswith("*"):
                key, value = line.split()[:2]
                names[key] = value
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    net[0] += float(fields[2]) * units["C"]
                elif len(fields) == 4:
                    net[1] += float(fields[3]) * units["C"]
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    net[2] += float(fields[3]) * units["R"]
                    net[3] += 1
    return nets


def empty_geometry():
    return {key: 0.0 for key in LAYERS + CUTS}


def read_segments(path):
    """Global route segments: 'x1 y1 layer1 x2 y2 layer2' per line."""
    nets = {}
    net = None
    with open(path) as segments:
        for line in segments:
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 1 and fields[0] not in "()":
                net = empty_geometry()
                nets[unescape(fields[0])] = net
            elif len(fields) == 6:
                x1, y1, l1, x2, y2, l2 = fields
                if l1 == l2:
                    net[l1] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / DBU
                else:
                    low, high = sorted((int(l1[1:]), int(l2[1:])))
                    for cut in range(low, high):
                        net[f"V{cut}"] += 1
    return nets


def read_def(path):
    """Routed wires of the NETS section: length per layer, vias per cut layer."""
    nets = {}
    via_cut = re.compile(r"^via(\d)", re.IGNORECASE)
    inside = False
    statement = []
    with open(path) as design:
        for line in design:
            if line.startswith("NETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            tokens = " ".join(statement).split()
            statement = []
            name = unescape(tokens[1])
            net = empty_geometry()
            nets[name] = net
            layer = None
            previous = None
            i = 0
            while i < len(tokens):
                token = tokens[i]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[i + 1]
                    previous = None
                    i += 2
                    continue
                if token == "RECT":
                    i += 6
                    continue
                if token == "VIRTUAL":
                    previous = None
                    i += 4
                    continue
                if token == "(" and layer is not None:
                    x, y = tokens[i + 1], tokens[i + 2]
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous is not None and layer in net:
                        net[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / DBU
                    previous = (x, y)
                    close = tokens.index(")", i)
                    i = close + 1
                    continue
                match = via_cut.match(token)
                if match and layer is not None:
                    net[f"V{match.group(1)}"] += 1
                i += 1
    return nets


def write_table(path, geometry, parasitics):
    with open(path, "w") as table:
        table.write("net\t" + "\t".join(LAYERS + CUTS) + "\tground_ff\tcoupling_ff\tres_ohm\tresistors\ttotal_ff\n")
        for name, net in geometry.items():
            rc = parasitics.get(name)
            if rc is None:
                continue
            cells = [f"{net[key]:.3f}" for key in LAYERS] + [str(int(net[key])) for key in CUTS]
            cells += [f"{rc[0]:.4f}", f"{rc[1]:.4f}", f"{rc[2]:.3f}", str(rc[3]), f"{rc[4]:.4f}"]
            table.write(name + "\t" + "\t".join(cells) + "\n")


def main():
    root = Path(sys.argv[1])
    corr = root / "corr"
    write_table(corr / "nets_grt.tsv", read_segments(corr / "grt_segments.txt"),
                read_spef(corr / "grt_estimate_slow.spef"))
    write_table(corr / "nets_routed.tsv", read_def(root / "base/6_final.def"),
                read_spef(root / "eco/5_route_before_eco.spef"))


if __name__ == "__main__":
    main()
