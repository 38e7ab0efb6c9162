#!/usr/bin/env python3
"""Per-layer resistance and capacitance per unit length, fitted over many nets
from nets_grt.tsv and nets_routed.tsv (net_parasitics.py). Prints the layer
tables of runs/global_route_correlation.rst and writes the trial figures
corrected_rc.tcl and capacitance_rc.tcl for grt_compare.tcl.
Usage: fit_layers.py CORR_FOLDER [SHORTEST_NET_UM]"""

import sys
from pathlib import Path

import numpy

LAYERS = [f"M{i}" for i in range(2, 8)]
CUTS = [f"V{i}" for i in range(1, 7)]


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            cells = line.rstrip("\n").split("\t")
            rows[cells[0]] = {key: float(value) for key, value in zip(header[1:], cells[1:])}
    return rows


def signal(name):
    return not name.startswith("clknet") and "clock" not in name


def fit(nets, geometry, target, columns, intercept=True, shortest=1.0):
    """Least squares per unit length: every row is divided by the net's length."""
    rows, values = [], []
    for name, net in nets.items():
        shape = geometry[name]
        length = sum(shape[key] for key in LAYERS) + shape["M1"]
        if length < shortest or length > 2000.0:
            continue
        rows.append([shape[key] / length for key in columns] + ([1.0 / length] if intercept else []))
        values.append(target(name) / length)
    matrix = numpy.array(rows)
    vector = numpy.array(values)
    solution, *_ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    residual = vector - matrix @ solution
    names = columns + (["per net"] if intercept else [])
    return dict(zip(names, solution)), len(rows), float(numpy.sqrt(numpy.mean(residual ** 2)))


def capacitance(net):
    return net["total_ff"]


def resistance(net):
    return net["res_ohm"]


def main():
    corr = Path(sys.argv[1])
    shortest = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
    grt = read_table(corr / "nets_grt.tsv")
    routed = read_table(corr / "nets_routed.tsv")
    common = [name for name in grt if name in routed and signal(name)]
    grt_common = {name: grt[name] for name in common}
    routed_common = {name: routed[name] for name in common}
    print(f"signal nets in both: {len(common)}")

    # Wire per layer, all common signal nets
    print("\nlayer  grt_um  routed_um  ratio")
    for key in ["M1"] + LAYERS:
        g = sum(grt[name][key] for name in common)
        r = sum(routed[name][key] for name in common)
        print(f"{key}  {g:.0f}  {r:.0f}  {r / g if g else float('nan'):.3f}")
    for key in CUTS:
        g = sum(grt[name][key] for name in common)
        r = sum(routed[name][key] for name in common)
        print(f"{key}  {g:.0f}  {r:.0f}  {r / g if g else float('nan'):.3f}")
    for label, target in (("C fF", capacitance), ("R ohm", resistance)):
        g = sum(target(grt[name]) for name in common)
        r = sum(target(routed[name]) for name in common)
        print(f"total {label}  {g:.0f}  {r:.0f}  {r / g:.3f}")

    # Ratios by the net's length at global route
    print("\ngrt length  nets  C routed/grt  R routed/grt  wire routed/grt")
    for low, high in ((0, 5), (5, 20), (20, 60), (60, 1e9)):
        names = [name for name in common if low <= sum(grt[name][key] for key in LAYERS) < high]
        ratio = lambda target: sum(target(routed[n]) for n in names) / sum(target(grt[n]) for n in names)
        wire = sum(routed[n][key] for n in names for key in LAYERS) / max(1.0, sum(grt[n][key] for n in names for key in LAYERS))
        print(f"{low}-{high}  {len(names)}  {ratio(capacitance):.3f}  {ratio(resistance):.3f}  {wire:.3f}")
    coupling = sum(routed[n]["coupling_ff"] for n in common)
    print(f"coupling share of routed signal nets {coupling / (coupling + sum(routed[n]['ground_ff'] for n in common)):.3f}")
    clocks = [name for name in grt if name in routed and not signal(name)]
    for stage, table in (("grt", grt), ("routed", routed)):
        print(f"clock nets {stage}: {len(clocks)}, {sum(capacitance(table[n]) for n in clocks):.0f} fF, "
              f"{sum(resistance(table[n]) for n in clocks) / 1000:.0f} kohm")

    fits = {
        "estimate on its own routes": (grt_common, grt_common),
        "extracted on routed wires": (routed_common, routed_common),
        "extracted on global routes": (routed_common, grt_common),
    }
    for label, (nets, geometry) in fits.items():
        c, count, c_error = fit(nets, geometry, lambda name: capacitance(nets[name]), LAYERS)
        r, _, r_error = fit(nets, geometry, lambda name: resistance(nets[name]), LAYERS + CUTS)
        print(f"\n{label}: {count} nets, rms error {c_error:.4f} fF/um, {r_error:.2f} ohm/um")
        print("layer  R ohm/um  C fF/um")
        for key in LAYERS:
            print(f"{key}  {r[key]:.2f}  {c[key]:.4f}")
        for key in CUTS:
            print(f"{key}  {r[key]:.2f}")
        print(f"per net  {r['per net']:.1f} ohm  {c['per net']:.4f} fF")

    # Proposed layer values: the estimate's own terms that do not scale with
    # a layer's wire (pin access, vias) are kept, and each layer's figure is
    # fitted so that the estimate on the global routes meets extraction.
    def geometric(name, values, cuts):
        shape = grt[name]
        return sum(values[key] * shape[key] for key in LAYERS) + sum(cuts.get(key, 0.0) * shape[key] for key in CUTS)

    def c_target(name):
        return capacitance(routed[name]) - capacitance(grt[name]) + geometric(name, FLOW_C, {})

    def r_target(name):
        return resistance(routed[name]) - resistance(grt[name]) + geometric(name, FLOW_R, {})

    c, count, c_error = fit(routed_common, grt, c_target, LAYERS, intercept=False, shortest=shortest)
    r, _, r_error = fit(routed_common, grt, r_target, LAYERS, intercept=False, shortest=shortest)
    print(f"\nproposed, {count} nets, rms error {c_error:.4f} fF/um, {r_error:.2f} ohm/um")
    print("layer  flow R  proposed R  flow C  proposed C")
    # corrected_rc.tcl takes both fits, capacitance_rc.tcl the fitted
    # capacitance with the flow's resistance
    with open(corr / "corrected_rc.tcl", "w") as both, open(corr / "capacitance_rc.tcl", "w") as alone:
        for key in LAYERS:
            print(f"{key}  {FLOW_R[key]:.2f}  {r[key]:.2f}  {FLOW_C[key]:.4f}  {c[key]:.4f}")
            both.write(f"set_layer_rc -layer {key} -resistance {r[key] / 1000:.4e} -capacitance {c[key]:.4e}\n")
            alone.write(f"set_layer_rc -layer {key} -resistance {FLOW_R[key] / 1000:.5e} -capacitance {c[key]:.4e}\n")

    # Wire figures for placement: extraction averaged over routed length
    for label, keep in (("signal", signal), ("clock", lambda name: not signal(name))):
        names = [name for name in routed if keep(name)]
        length = sum(routed[name][key] for name in names for key in LAYERS)
        r_total = sum(resistance(routed[name]) for name in names)
        c_total = sum(capacitance(routed[name]) for name in names)
        print(f"{label}: {len(names)} nets, {length:.0f} um, {r_total / length:.2f} ohm/um, {c_total / length:.4f} fF/um")


FLOW_R = {"M2": 46.2311, "M3": 36.3251, "M4": 20.3083, "M5": 19.3005, "M6": 11.8619, "M7": 12.5311}
FLOW_C = {"M2": 0.184542, "M3": 0.153955, "M4": 0.189434, "M5": 0.171593, "M6": 0.176146, "M7": 0.147030}


if __name__ == "__main__":
    main()
