#!/usr/bin/env python3
"""Fail the CI flow on what its logs show: a constraint that names nothing,
an unconstrained endpoint, an illegal macro or an unconnected supply."""

import re
import sys
from pathlib import Path

# Stage logs that CI produces, through global placement with the chains stitched
STAGES = ["1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell",
          "2_4_floorplan_pdn", "3_3_place_gp"]

# Each rule: what it finds, its pattern, and the stages it reads (None: all).
# Before the chains are stitched every scan pin is an unconstrained endpoint,
# so that rule reads only the check that the scan hook prints afterwards.
NAMED = r"(port|pin|net|cell|instance|clock|lib cell|lib pin|library)s? '[^']*' not found"
RULES = [
    ("constraint matches nothing", re.compile(r"\[WARNING STA-\d+\] " + NAMED), None),
    ("constraint matches nothing", re.compile(r"\[WARNING STA-\d+\] no valid objects"), None),
    ("unconstrained endpoint", re.compile(r"There (is|are) \d+ unconstrained endpoints?"), {"3_3_place_gp"}),
    ("unclocked register", re.compile(r"There (is|are) \d+ unclocked register"), None),
    ("input without delay", re.compile(r"There (is|are) \d+ input ports? missing set_input_delay"), None),
    ("output without delay", re.compile(r"There (is|are) \d+ output ports? missing set_output_delay"), None),
    ("illegal macro", re.compile(r"\[(ERROR|WARNING) (MPL|DPL|ODB|TAP)-\d+\].*(macro|overlap|outside|off.?grid)", re.I), None),
    ("illegal macro", re.compile(r"\[ERROR FLW-071\d\]"), None),
    ("unconnected supply", re.compile(r"\[(ERROR|WARNING) PSM-\d+\]"), None),
    ("unconnected supply", re.compile(r"\[(ERROR|WARNING) PDN-\d+\].*(unconnected|not connected|no connection)", re.I), None),
]

# The check the stitched design must pass is printed by the scan hook
REQUIRED = {"3_3_place_gp": re.compile(r"Scan: constraints checked")}


def main():
    logs = Path(sys.argv[1])
    failures = []
    for stage in STAGES:
        log = logs / f"{stage}.log"
        if not log.exists():
            failures.append(f"{log}: missing")
            continue
        text = log.read_text(errors="replace")
        for number, line in enumerate(text.splitlines(), 1):
            for what, pattern, stages in RULES:
                if (stages is None or stage in stages) and pattern.search(line):
                    failures.append(f"{log.name}:{number}: {what}: {line.strip()}")
        if stage in REQUIRED and not REQUIRED[stage].search(text):
            failures.append(f"{log.name}: the stitched design's constraint check did not run")
    for failure in failures:
        print(failure)
    print(f"flow logs: {len(failures)} problems in {len(STAGES)} stages")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
