#!/usr/bin/env python3
"""Whether the detailed router kept the global router's layers: per net of
10 um or more, the layer with most of its wire at global route
(nets_grt.tsv) against after routing (nets_routed.tsv), and the share of
wire on M6 and M7. Usage: layer_choice.py CORR_FOLDER"""

import sys
from collections import Counter
from pathlib import Path

from fit_layers import read_table, signal

LAYERS = [f"M{i}" for i in range(2, 8)]


def main():
    corr = Path(sys.argv[1])
    grt = read_table(corr / "nets_grt.tsv")
    routed = read_table(corr / "nets_routed.tsv")
    pairs = Counter()
    same = total = 0
    upper = {"grt": 0.0, "routed": 0.0}
    length = {"grt": 0.0, "routed": 0.0}
    per_layer = {key: [0.0, 0.0] for key in LAYERS}
    for name, g in grt.items():
        r = routed.get(name)
        if r is None or not signal(name):
            continue
        g_length = sum(g[key] for key in LAYERS)
        if g_length < 10.0:
            continue
        g_main = max(LAYERS, key=lambda key: g[key])
        r_main = max(LAYERS, key=lambda key: r[key])
        pairs[(g_main, r_main)] += 1
        total += 1
        same += g_main == r_main
        for stage, net in (("grt", g), ("routed", r)):
            upper[stage] += net["M6"] + net["M7"]
            length[stage] += sum(net[key] for key in LAYERS)
        for key in LAYERS:
            per_layer[key][0] += g[key]
            per_layer[key][1] += r[key]
    print(f"{total} signal nets of 10 um or more, main layer kept on {same} ({100 * same / total:.1f}%)")
    print(f"share on M6 and M7: grt {100 * upper['grt'] / length['grt']:.1f}%, routed {100 * upper['routed'] / length['routed']:.1f}%")
    print("layer  grt um  routed um")
    for key in LAYERS:
        print(f"{key}  {per_layer[key][0]:.0f}  {per_layer[key][1]:.0f}")
    print("main layer grt -> routed (rows grt, columns routed)")
    print("      " + "  ".join(f"{key:>6}" for key in LAYERS))
    for g_main in LAYERS:
        print(f"{g_main:>5} " + "  ".join(f"{pairs[(g_main, r_main)]:>6}" for r_main in LAYERS))


if __name__ == "__main__":
    main()
