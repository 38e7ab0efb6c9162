#!/usr/bin/env python3
"""Match the detailed router's violations against a supply net to the supply
shapes that they touch, by kind: a via of the grid (by its name) or a wire.

    openroad -python -exit scripts/drc_supply_shapes.py DATABASE.odb DRC.rpt

DATABASE is the database that the router started from (5_1_grt.odb), whose
grid is the one routed; DRC is one of the router's reports (5_route_drc.rpt-N).
Prints each violation between a signal and VDD or VSS with the nearest shape
of that supply net on the violation's layer and the gap to it, then a count by
kind. A report line that it cannot read stops it.
"""

import bisect
import collections
import re
import sys

import odb

SUPPLIES = ("VDD", "VSS")
ENTRY = re.compile(
    r"violation type: (?P<type>.+)\n"
    r"\tsrcs: (?P<srcs>.*)\n"
    r"\tbbox = \((?P<x0>[\d.]+), (?P<y0>[\d.]+)\) - \((?P<x1>[\d.]+), (?P<y1>[\d.]+)\)"
    r" on Layer (?P<layer>\S+)\n")


def read_violations(path):
    text = open(path).read()
    entries = list(ENTRY.finditer(text))
    if not entries or sum(len(m.group(0)) for m in entries) != len(text):
        sys.exit(f"drc_supply_shapes: {path} has lines that are not violations "
                 f"({len(entries)} read)")
    return entries


def supply_shapes(block, layers):
    """Shapes of both supply nets on the given layers: (box, net, kind)."""
    shapes = collections.defaultdict(list)
    for name in SUPPLIES:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"drc_supply_shapes: no net {name}")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getBlockVia()
                    kind = via.getName() if via else sbox.getTechVia().getName()
                    boxes = via.getBoxes() if via else sbox.getTechVia().getBoxes()
                    x, y = sbox.getViaXY()
                    for box in boxes:
                        layer = box.getTechLayer()
                        if layer is not None and layer.getName() in layers:
                            shapes[layer.getName()].append(
                                ((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()),
                                 name, kind))
                elif sbox.getTechLayer().getName() in layers:
                    shapes[sbox.getTechLayer().getName()].append(
                        ((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), name, "wire"))
    for layer in shapes:
        shapes[layer].sort(key=lambda s: s[0][0])
    return shapes


def gap(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return max(dx, dy)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    violations = read_violations(sys.argv[2])
    against = [v for v in violations
               if any(f"net:{name}" in v.group("srcs").split() for name in SUPPLIES)]
    shapes = supply_shapes(block, {v.group("layer") for v in against})
    starts = {layer: [s[0][0] for s in shapes[layer]] for layer in shapes}
    reach = 2 * dbu  # look 2 um either side

    kinds = collections.Counter()
    for v in against:
        box = tuple(int(round(float(v.group(k)) * dbu)) for k in ("x0", "y0", "x1", "y1"))
        nets = v.group("srcs").split()
        layer = v.group("layer")
        best = None
        candidates = shapes.get(layer, [])
        i = bisect.bisect_left(starts.get(layer, []), box[0] - reach)
        while i < len(candidates) and candidates[i][0][0] <= box[2] + reach:
            shape, net, kind = candidates[i]
            if f"net:{net}" in nets:
                d = gap(shape, box)
                if best is None or d < best[0]:
                    best = (d, kind)
            i += 1
        kind = best[1] if best else "none within 2 um"
        touching = best is not None and best[0] == 0
        kinds[(kind, touching)] += 1
        print(f"{v.group('type')}: {' '.join(nets)} at ({v.group('x0')}, {v.group('y0')}) "
              f"on {layer}: {kind}, gap {best[0] / dbu if best else '-'} um")

    print(f"\n{len(violations)} violations, {len(against)} against VDD or VSS")
    for (kind, touching), count in kinds.most_common():
        print(f"  {count:6d}  {kind}{'' if touching else ' (not touching)'}")


main()
