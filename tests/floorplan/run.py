#!/usr/bin/env python3
"""The floorplan check passes on the placed design, and fails on a doctored
copy of it and on doctored settings, each for the planted reason."""

import subprocess
import sys
from pathlib import Path

placed, floorplan, scratch = (Path(arg) for arg in sys.argv[1:4])
check = ["openroad", "-python", "-exit", "scripts/check_floorplan.py"]


def run(database, settings):
    result = subprocess.run(check + [str(database), settings, str(floorplan)], capture_output=True, text=True)
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return result.returncode, failed


scratch.mkdir(parents=True, exist_ok=True)
doctored = scratch / "doctored.odb"
subprocess.run(["openroad", "-python", "-exit", "tests/floorplan/doctor.py", str(placed), str(doctored)], check=True,
               capture_output=True)

cases = [
    ("placed design", placed, "flow/config.mk", 0, []),
    ("turned SRAM and moved pin", doctored, "flow/config.mk", 1, ["pins facing the middle", "pins on their edges"]),
    ("square core, signals to M9", placed, "tests/cases/floorplan_settings_bad.mk", 1, ["aspect target", "signals route up to M7"]),
]
wrong = 0
for name, database, settings, code, reasons in cases:
    returned, failed = run(database, settings)
    missing = [reason for reason in reasons if not any(reason in line for line in failed)]
    ok = returned == code and not missing and (code or not failed)
    wrong += not ok
    print(f"{'ok  ' if ok else 'FAIL'}  {name}: exit {returned}, {len(failed)} failed checks" + (f", missing {missing}" if missing else ""))
    for line in failed:
        print(f"        {line}")
sys.exit(1 if wrong else 0)
