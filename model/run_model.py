#!/usr/bin/env python3
"""Build and run one configuration of a protocol model with rumur."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path


def configure(source, overrides):
    text = source.read_text()
    for item in overrides:
        name, value = item.split("=", 1)
        pattern = re.compile(r"^(  %s: )[^;]*;" % re.escape(name), re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + value + ";", text)
        if count != 1:
            sys.exit(f"{source.name}: constant {name} not found")
    return text


def summary(output):
    states = re.search(r"(\d+) states, (\d+) rules fired", output)
    problem = re.search(r"^\t(.*(?:failed|violated).*?):?$", output, re.MULTILINE)
    if problem:
        problem = re.sub(r"^Assertion failed: \S+: ", "assertion failed: ", problem.group(1).strip())
    return int(states.group(1)) if states else None, problem


NAMES = [
    (r"line_t_(\d)", lambda m: "ABCD"[int(m.group(1))]),
    (r"mshr\[mshr_t_(\d)\]", lambda m: "M" + m.group(1)),
    (r"mshr_t_(\d)", lambda m: "M" + m.group(1)),
    (r"\.sector\[sector_t_(\d)\]", lambda m: "." + m.group(1)),
    (r"\[sector_t_(\d)\]", lambda m: "." + m.group(1)),
    (r"sector_t_(\d)", lambda m: m.group(1)),
    (r"park\[park_t_(\d)\]", lambda m: "P" + m.group(1)),
    (r"park_t_(\d)", lambda m: "P" + m.group(1)),
    (r"op\[op_t_(\d)\]", lambda m: "op" + m.group(1)),
    (r"op_t_(\d)", lambda m: "op" + m.group(1)),
    (r"fill\[fill_t_(\d)\]", lambda m: "fill" + m.group(1)),
    (r"fill_t_(\d)", lambda m: "fill" + m.group(1)),
    (r"request_t_(\d)", lambda m: "r" + m.group(1)),
    (r"buffer\[buffer_t_(\d)\]", lambda m: "buffer" + m.group(1)),
    (r"\[line_t_(\d)\]", lambda m: "[" + "ABCD"[int(m.group(1))] + "]"),
    (r"\bop_(free|inside|presented|waiting|looked|parked|staged|late)\b", lambda m: m.group(1)),
]

# bookkeeping that the rule names and the other fields already show
QUIET = re.compile(r"^(issued|evicted|stores_issued|loads_issued|reference|request\[|offer\.|st_skid|ld_skid|ld_stale"
                   r"|pick|.*row_stores|.*\.stores\[|op\d\.(kind|line|sector|value|age|entry|mshr)"
                   r"|f[0-3]\.(line|data|staged|forward)|l1_wr\.(line|sector|data|stores)|.*\.waited"
                   r"|grant\.(mshr|sector|op|expected)|wake\.(mshr|sector|expected)|wb\.(op|expected)"
                   r"|P\d\.(mshr|sector|row_op|op|expected)|fill\d\.(mshr|sector|line|value)|buffer\d\.(mshr|sector))")


def rename(text):
    for pattern, replace in NAMES:
        text = re.sub(pattern, replace, text)
    return text


def short_trace(output, problem):
    """One line per step: the rule, then the state fields that changed in it."""
    lines = output.splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("Startstate"))
    except StopIteration:
        return []
    known = {}
    steps = []
    current = None
    for line in lines[start:]:
        if line.startswith("End of the error trace") or line.startswith("=====") or \
                line.startswith("Status:"):
            break
        if line.startswith("Startstate"):
            continue
        if line.startswith("Rule "):
            current = {"rule": rename(line[len("Rule "):].replace(" fired.", "").replace('"', "")),
                       "changes": []}
            steps.append(current)
            continue
        if ":" not in line or line.startswith("-"):
            continue
        field, value = line.strip().split(":", 1)
        field = rename(field[2:] if field.startswith("q.") else field)
        value = rename(value)
        if known.get(field) == value:
            continue
        known[field] = value
        if current is not None and value != "Undefined" and not QUIET.match(field):
            current["changes"].append(f"{field}={value}")

    clocked = any(step["rule"] == "clock" for step in steps)
    text = []
    inputs = []
    cycle = 0
    for step in steps:
        changes = ", ".join(step["changes"])
        if not clocked:
            text.append(f"{len(text) + 1:2d} {step['rule']}" + (f": {changes}" if changes else ""))
        elif step["rule"] == "clock":
            label = f"cycle {cycle:2d}"
            if inputs:
                label += " [" + "; ".join(inputs) + "]"
            text.append(label + (f" -> {changes}" if changes else ""))
            cycle += 1
            inputs = []
        else:
            inputs.append(step["rule"])
    if inputs:
        text.append("then [" + "; ".join(inputs) + "]")
    if problem.startswith("assertion") and text:
        text[-1] += " -> " + problem
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=Path)
    parser.add_argument("name")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--expect", default="pass",
                        help="pass, or the error the run must report (alternatives split by |)")
    parser.add_argument("--trace", type=Path)
    parser.add_argument("overrides", nargs="*")
    args = parser.parse_intermixed_args()

    args.build.mkdir(parents=True, exist_ok=True)
    model = args.build / f"{args.name}.m"
    model.write_text(configure(args.model, args.overrides))
    verifier = args.build / args.name
    subprocess.run(["rumur", "--quiet", "--deadlock-detection", "off", "--threads", args.threads,
                    "--output", f"{verifier}.c", str(model)], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(verifier), f"{verifier}.c", "-lpthread"],
                   check=True)

    began = time.monotonic()
    run = subprocess.run([str(verifier)], capture_output=True, text=True)
    seconds = time.monotonic() - began
    output = run.stdout + run.stderr
    (args.build / f"{args.name}.out").write_text(output)
    states, problem = summary(output)
    found = "no error" if problem is None else problem
    settings = " ".join(args.overrides) or "as written"
    print(f"{args.name}: {found}; {states} states, {seconds:.1f} s ({args.model.name}, {settings})")

    if args.expect == "pass":
        ok = run.returncode == 0 and problem is None and "No error found" in output
    else:
        ok = run.returncode != 0 and problem is not None and \
            any(text in problem for text in args.expect.split("|"))
    if not ok:
        print(f"{args.name}: expected {args.expect!r}", file=sys.stderr)

    if args.trace and problem is not None:
        header = [
            f"Counterexample {args.name}, made by 'make -C model traces' (model/run_model.py)",
            f"model: {args.model.name}, constants changed: {settings}",
            f"rumur: {problem}",
            f"search: {states} states, {seconds:.1f} s",
            "Each line is one step with the fields it changed (fields cleared to undefined are not listed).",
            "",
        ]
        args.trace.parent.mkdir(parents=True, exist_ok=True)
        args.trace.write_text("\n".join(header + short_trace(output, problem)) + "\n")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
