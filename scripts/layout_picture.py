#!/usr/bin/env python3
"""Draw a small picture of a placed or routed DEF: standard cells, SRAM
macros, pins, the M8/M9 supply straps and, if given, the gcells that global
routing reported as congested.

    python3 scripts/layout_picture.py DESIGN.def PICTURE.png [CONGESTION.rpt]
"""

import re
import sys
import xml.etree.ElementTree as tree
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

KIT = Path("/opt/orfs/flow/platforms/asap7/lef")

# layer, datatype: name, fill colour, frame colour, dither pattern
STYLE = {
    (1, 0): ("die", 0x000000, 0x000000, 0),
    (2, 0): ("cells", 0x6a8caf, 0x6a8caf, 0),
    (3, 0): ("macros", 0xd98c3a, 0x7a4a10, 0),
    (4, 0): ("VDD straps", 0xc03030, 0xc03030, 1),
    (5, 0): ("VSS straps", 0x3050c0, 0x3050c0, 1),
    (6, 0): ("pins", 0x20a020, 0x20a020, 0),
    (7, 0): ("congestion", 0xff00ff, 0xff00ff, 2),
}


def lef_sizes():
    sizes = {}
    for lef in KIT.glob("*.lef"):
        name = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    cells, macros = [], []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)[1]
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place or master not in sizes:
            continue
        x, y = int(place[1]) / units, int(place[2]) / units
        width, height = sizes[master]
        if place[3] in ("N", "S", "FN", "FS"):
            box = (x, y, x + width, y + height)
        else:
            box = (x, y, x + height, y + width)
        (macros if master.startswith("fake") else cells).append(box)
    straps = {"VDD": [], "VSS": []}
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if special:
        for net in re.finditer(r"- (VDD|VSS)\b(.*?);\s*\n(?=\s*-|\s*$)", special[1] + "\n-", re.S):
            for wire in re.finditer(r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", net[2]):
                layer, width, x1, y1, x2, y2 = wire.groups()
                half = int(width) / 2 / units
                x1, y1 = int(x1) / units, int(y1) / units
                x2 = x1 if x2 == "*" else int(x2) / units
                y2 = y1 if y2 == "*" else int(y2) / units
                straps[net[1]].append((min(x1, x2) - half * (x1 == x2), min(y1, y2) - half * (y1 == y2),
                                       max(x1, x2) + half * (x1 == x2), max(y1, y2) + half * (y1 == y2)))
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x)}
    signal_pins = "\n".join(pin for pin in re.split(r"\n\s*- ", section[1]) if "USE POWER" not in pin and "USE GROUND" not in pin)
    for match in re.finditer(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", signal_pins, re.S):
        x1, y1, x2, y2, x, y = (int(v) / units for v in match.groups()[:6])
        corners = [turn[match[7][-1]](*corner) for corner in ((x1, y1), (x2, y2))]
        xs, ys = sorted(c[0] for c in corners), sorted(c[1] for c in corners)
        pins.append((x + min(xs[0], -0.3), y + min(ys[0], -0.3), x + max(xs[1], 0.3), y + max(ys[1], 0.3)))
    return die, cells, macros, straps, pins


def congestion(path):
    boxes = []
    if path and Path(path).exists():
        for item in tree.parse(path).getroot().iter("item"):
            values = item.findtext("values") or ""
            for match in re.finditer(r"box: \(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)", values):
                boxes.append(tuple(float(v) for v in match.groups()))
    return boxes


def main():
    source, image = sys.argv[1], sys.argv[2]
    die, cells, macros, straps, pins = read_def(source, lef_sizes())
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    shapes = {}
    for (number, datatype), (name, *_) in STYLE.items():
        shapes[name] = top.shapes(layout.layer(number, datatype, name))
    x1, y1, x2, y2 = die
    edge = 0.3
    for box in ((x1, y1, x2, y1 + edge), (x1, y2 - edge, x2, y2), (x1, y1, x1 + edge, y2), (x2 - edge, y1, x2, y2)):
        shapes["die"].insert(db.DBox(*box))
    for name, boxes in (("cells", cells), ("macros", macros), ("VDD straps", straps["VDD"]),
                        ("VSS straps", straps["VSS"]), ("pins", pins), ("congestion", congestion(sys.argv[3] if len(sys.argv) > 3 else None))):
        for box in boxes:
            shapes[name].insert(db.DBox(*box))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for (number, datatype), (name, fill, frame, dither) in STYLE.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@{index + 1}"
        props.fill_color, props.frame_color, props.dither_pattern = fill, frame, dither
        props.transparent = name in ("VDD straps", "VSS straps", "congestion")
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    width = 1600
    view.save_image(image, width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"{image}: {len(cells)} cells, {len(macros)} macros, {len(pins)} pins")


if __name__ == "__main__":
    main()
