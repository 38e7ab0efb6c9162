#!/usr/bin/env python3
"""Writes corr/worst_paths.tcl from routed_paths.json (routed_timing.tcl): the
100 worst routed setup endpoints and the pins of the 10 worst paths, which
grt_compare.tcl times again on the global-route database.
Usage: worst_paths.py CORR_FOLDER"""

import json
import sys
from pathlib import Path


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def main():
    corr = Path(sys.argv[1])
    checks = json.load(open(corr / "routed_paths.json"))["checks"]
    checks.sort(key=lambda check: check["slack"])
    endpoints = []
    for check in checks:
        if check["endpoint"] not in endpoints:
            endpoints.append(check["endpoint"])
    endpoints = endpoints[:100]

    paths = []
    for check in checks[:10]:
        pins = [point["pin"] for point in check["source_path"]]
        paths.append(tcl_list(pins))

    with open(corr / "worst_paths.tcl", "w") as out:
        out.write(f"set worst_endpoints {tcl_list(endpoints)}\n")
        out.write("set worst_paths {\n" + "\n".join("  " + path for path in paths) + "\n}\n")


if __name__ == "__main__":
    main()
