#!/usr/bin/env python3
"""Cell counts by threshold flavour, and the SLVT share against the specification's 28%.

Usage:
  vt_share.py DESIGN [--limit 28]

DESIGN is a netlist (.v), a DEF (.def) or an OpenROAD database (.odb).
Physical cells (taps, fillers, decaps) and macros are left out of the count.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_simulation as sim  # noqa: E402

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_netlist(path):
    """Cell names of every instance, with the modules of a hierarchical netlist expanded."""
    modules = {}
    for text in sim.MODULE.findall(Path(path).read_text()):
        name = sim.net_name(re.match(r"\s*module\s+(\\\S+|\w+)", text).group(1))
        modules[name] = [match.group(1) for match in sim.INSTANCE.finditer(text)
                         if match.group(1) not in ("module", "macromodule")]
    used = {sim.net_name(master) for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise sim.CheckError(f"{path}: {len(tops)} top modules")

    def expand(name, depth=0):
        if depth > 32:
            raise sim.CheckError(f"{path}: module {name} instantiates itself")
        for master in modules[name]:
            if sim.net_name(master) in modules:
                yield from expand(sim.net_name(master), depth + 1)
            else:
                yield master

    return list(expand(tops[0]))


def masters_of_def(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise sim.CheckError(f"{path}: no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_of_database(path, work):
    sim.require_tools("openroad")
    work.mkdir(parents=True, exist_ok=True)
    listing = work / "masters.txt"
    script = work / "list_masters.tcl"
    script.write_text(f"read_db {path}\nset out [open {listing} w]\n"
                      "foreach inst [[ord::get_db_block] getInsts] { puts $out [[$inst getMaster] getName] }\n"
                      "close $out\n")
    result = sim.run(["openroad", "-no_init", "-exit", script], log=work / "list_masters.log")
    if result.returncode or not listing.exists():
        raise sim.CheckError(f"openroad could not read {path}")
    return listing.read_text().split()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design", type=Path)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, percent")
    parser.add_argument("--work", type=Path, default=sim.ROOT / "build" / "own_checks" / "vt_share")
    args = parser.parse_args()

    try:
        if not args.design.exists():
            raise sim.CheckError(f"{args.design} does not exist")
        suffix = args.design.suffix
        if suffix == ".def":
            masters = masters_of_def(args.design)
        elif suffix == ".odb":
            masters = masters_of_database(args.design.resolve(), args.work.resolve())
        else:
            masters = masters_of_netlist(args.design)
        counts = Counter()
        functions = {flavour: Counter() for flavour in FLAVOURS.values()}
        left_out = Counter()
        for master in masters:
            match = CELL.match(master)
            if not match or PHYSICAL.match(master):
                left_out["physical" if match else "macro or other"] += 1
                continue
            flavour = FLAVOURS[match.group(2)]
            counts[flavour] += 1
            functions[flavour][re.sub(r"x\w*$", "", match.group(1))] += 1
        total = sum(counts.values())
        if total == 0:
            raise sim.CheckError(f"{args.design}: no standard cells found")
    except sim.CheckError as error:
        print(f"vt_share: FAIL: {error}")
        return 1

    print(f"{'flavour':<8} {'cells':>8} {'share':>7}  most used")
    for flavour in FLAVOURS.values():
        common = ", ".join(f"{name} {number}" for name, number in functions[flavour].most_common(4))
        print(f"{flavour:<8} {counts[flavour]:>8} {100 * counts[flavour] / total:>6.1f}%  {common}")
    print(f"{'total':<8} {total:>8}")
    for what, number in sorted(left_out.items()):
        print(f"left out: {number} {what}")
    share = 100 * counts["SLVT"] / total
    passed = share <= args.limit
    print(f"vt_share: {'PASS' if passed else 'FAIL'}: SLVT {share:.1f}% of {total} cells (limit {args.limit:g}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
