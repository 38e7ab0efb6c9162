#!/usr/bin/env python3
"""Setup slack of the same endpoints at two stages, from the end-format
reports of timing_dump.tcl (routed_endpoints.rpt against grt_endpoints.rpt
and the trials' grt_TRIAL_endpoints.rpt): the 100 worst routed endpoints, all
endpoints, and the estimate's slack of the endpoints that fail after routing.
Usage: endpoints.py CORR_FOLDER [STEM ...]"""

import statistics
import sys
from pathlib import Path


def read_endpoints(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 5 and fields[-1] in ("(MET)", "(VIOLATED)"):
                slack = float(fields[-2])
                name = fields[0]
                slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def summary(label, values):
    values = sorted(values)
    count = len(values)
    print(f"{label}: n {count}, mean {statistics.mean(values):.1f}, median {statistics.median(values):.1f}, "
          f"min {values[0]:.1f}, 10% {values[count // 10]:.1f}, 90% {values[count * 9 // 10]:.1f}, max {values[-1]:.1f}")


def main():
    corr = Path(sys.argv[1])
    stems = sys.argv[2:] or ["grt"]
    routed = read_endpoints(corr / "routed_endpoints.rpt")
    worst = sorted(routed, key=routed.get)[:100]
    print(f"routed: {len(routed)} endpoints under 250 ps, worst {routed[worst[0]]:.1f}, 100th {routed[worst[-1]]:.1f}")
    for stem in stems:
        early = read_endpoints(corr / f"{stem}_endpoints.rpt")
        missing = [name for name in worst if name not in early]
        differences = [routed[name] - early[name] for name in worst if name in early]
        print(f"\n{stem}: {len(early)} endpoints under 250 ps, worst {min(early.values()):.1f}, "
              f"{len(missing)} of the routed worst 100 above 250 ps")
        summary(f"{stem} slack of the routed worst 100", [early[name] for name in worst if name in early])
        summary("routed minus " + stem, differences)
        early_worst = sorted(early, key=early.get)[:100]
        summary(f"routed minus {stem}, {stem} worst 100",
                [routed[name] - early[name] for name in early_worst if name in routed])
        bins = [-1000, -80, -60, -40, -20, -10, 0, 10, 1000]
        counts = [sum(1 for d in differences if low <= d < high) for low, high in zip(bins, bins[1:])]
        print("histogram " + ", ".join(f"[{low},{high}): {n}" for low, high, n in zip(bins, bins[1:], counts)))
        both = [name for name in routed if name in early and routed[name] < 150 and early[name] < 150]
        differences = [routed[name] - early[name] for name in both]
        rms = (sum(d * d for d in differences) / len(differences)) ** 0.5
        print(f"routed minus {stem}, {len(both)} endpoints under 150 ps at both: mean {statistics.mean(differences):.1f}, rms {rms:.1f}")
        failing = sorted(early.get(name, 250.0) for name in routed if routed[name] < 0)
        count = len(failing)
        under = sum(1 for value in early.values() if value < failing[int(count * 0.95)])
        print(f"{stem} slack of the {count} routed failures: half under {failing[count // 2]:.1f}, "
              f"90% under {failing[int(count * 0.9)]:.1f}, 95% under {failing[int(count * 0.95)]:.1f}, "
              f"all under {failing[-1]:.1f}; {under} endpoints under the 95% figure")
        if stem == stems[0]:
            print("\nworst 10: endpoint, " + stem + ", routed")
            for name in worst[:10]:
                print(f"{name}  {early.get(name, float('nan')):.1f}  {routed[name]:.1f}")


if __name__ == "__main__":
    main()
