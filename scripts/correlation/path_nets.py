#!/usr/bin/env python3
"""The worst routed setup paths against the same paths at global route:
per net, wire and parasitics from nets_grt.tsv and nets_routed.tsv, and per
path, cell and wire delay and clock latency from routed_paths.json and
STEM_through.json (grt_compare.tcl). Usage: path_nets.py CORR_FOLDER [STEM]"""

import json
import sys
from pathlib import Path

from fit_layers import read_table

LAYERS = [f"M{i}" for i in range(1, 8)]
CUTS = [f"V{i}" for i in range(1, 7)]


def read_checks(path):
    text = Path(path).read_text()
    checks = []
    decoder = json.JSONDecoder()
    position = 0
    while position < len(text):
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        block, position = decoder.raw_decode(text, position)
        checks.extend(block["checks"])
    return checks


def split_delays(check):
    """Cell and wire delay of the data path, in ps, and the launch arrival."""
    points = check["source_path"]
    cell = wire = 0.0
    for before, after in zip(points, points[1:]):
        delay = (after["arrival"] - before["arrival"]) * 1e12
        if after["pin"].split("/")[0] == before["pin"].split("/")[0] and "/" in after["pin"]:
            cell += delay
        else:
            wire += delay
    return cell, wire, points[0]["arrival"] * 1e12


def layers_used(net):
    return " ".join(key for key in LAYERS if net[key] > 0.5)


def main():
    corr = Path(sys.argv[1])
    stem = sys.argv[2] if len(sys.argv) > 2 else "grt"
    routed_checks = sorted(read_checks(corr / "routed_paths.json"), key=lambda check: check["slack"])[:10]
    early_checks = {check["endpoint"]: check for check in read_checks(corr / f"{stem}_through.json")}
    grt = read_table(corr / "nets_grt.tsv")
    routed = read_table(corr / "nets_routed.tsv")

    sums = [0.0] * 5
    print("path  endpoint  slack grt/routed  launch  cell  wire  capture clock (ps, grt/routed)")
    for index, check in enumerate(routed_checks):
        early = early_checks.get(check["endpoint"])
        if early is None:
            print(f"{index}  {check['endpoint']}  not timed at {stem}")
            continue
        r_cell, r_wire, r_launch = split_delays(check)
        g_cell, g_wire, g_launch = split_delays(early)
        r_capture = check["target_clock_path"][-1]["arrival"] * 1e12
        g_capture = early["target_clock_path"][-1]["arrival"] * 1e12
        effects = [(check["slack"] - early["slack"]) * 1e12, g_launch - r_launch, g_cell - r_cell,
                   g_wire - r_wire, r_capture - g_capture]
        sums = [total + effect for total, effect in zip(sums, effects)]
        print(f"{index}  {check['endpoint']}  {early['slack'] * 1e12:.1f}/{check['slack'] * 1e12:.1f}  "
              f"{g_launch:.1f}/{r_launch:.1f}  {g_cell:.1f}/{r_cell:.1f}  {g_wire:.1f}/{r_wire:.1f}  "
              f"{g_capture:.1f}/{r_capture:.1f}")

    print("mean effect on slack, routed minus " + stem + ": slack, launch, cells, wires, capture clock "
          + " ".join(f"{total / len(routed_checks):.1f}" for total in sums))

    print("\nnet  fanout  length grt/routed um  layers grt / routed  vias grt/routed  R grt/routed ohm  C grt/routed fF")
    seen = set()
    totals = [0.0] * 6
    predicted = coupling = ground = 0.0
    for check in routed_checks:
        for point in check["source_path"]:
            name = point.get("net")
            if name is None or name in seen or "capacitance" not in point:
                continue
            seen.add(name)
            key = name.replace("\\", "")
            g, r = grt.get(key), routed.get(key)
            if g is None or r is None:
                print(f"{name}  no parasitics in both")
                continue
            g_length = sum(g[layer] for layer in LAYERS)
            r_length = sum(r[layer] for layer in LAYERS)
            g_vias = sum(g[cut] for cut in CUTS)
            r_vias = sum(r[cut] for cut in CUTS)
            g_c = g["total_ff"]
            r_c = r["total_ff"]
            predicted += sum(ROUTED_C[layer] * r[layer] for layer in ROUTED_C)
            coupling += r["coupling_ff"]
            ground += r["ground_ff"]
            for i, value in enumerate((g_length, r_length, g["res_ohm"], r["res_ohm"], g_c, r_c)):
                totals[i] += value
            print(f"{name}  {point.get('fanout', '')}  {g_length:.1f}/{r_length:.1f}  {layers_used(g)} / {layers_used(r)}  "
                  f"{g_vias:.0f}/{r_vias:.0f}  {g['res_ohm']:.0f}/{r['res_ohm']:.0f}  {g_c:.2f}/{r_c:.2f}")
    print(f"\n{len(seen)} nets: length {totals[0]:.0f}/{totals[1]:.0f} um, R {totals[2]:.0f}/{totals[3]:.0f} ohm, "
          f"C {totals[4]:.1f}/{totals[5]:.1f} fF")
    print(f"routed C from the routed layer fit {predicted:.1f} fF, coupling share {coupling / (coupling + ground):.3f}")


# Extraction fitted on routed wires (fit_layers.py, fF/um)
ROUTED_C = {"M2": 0.1962, "M3": 0.1683, "M4": 0.2096, "M5": 0.1586, "M6": 0.2066, "M7": 0.1726}


if __name__ == "__main__":
    main()
