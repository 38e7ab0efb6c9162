#!/usr/bin/env python3
"""Hold a placed sebastopol_mshr database and the flow's settings to the
floorplan and scan targets of the specification.

Run inside OpenROAD:  openroad -python -exit scripts/check_floorplan.py PLACED.odb flow/config.mk [FLOORPLAN.odb]
Without the third argument the floorplan database beside PLACED.odb is used.
"""

import re
import sys
from pathlib import Path

import odb

ASPECT = 1.6
ASPECT_TOLERANCE = 0.03
UTILIZATION_TOLERANCE = 2.0
CHAINS = 16
CHAIN_SPREAD = 0.01
PAD_HALF = 8.0
SIDE_LAYERS = {"north": {"M5", "M7"}, "south": {"M5"}, "east": {"M4", "M6"}, "west": {"M4", "M6"}}

failures = []


def check(ok, message):
    print(("ok    " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)
    return ok


def settings(path):
    """The flow's settings: every 'export NAME = value' of the config file."""
    text = Path(path).read_text().replace("\\\n", " ")
    found = {}
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            found[match[1]] = match[2].strip()
    return found


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_tap(inst):
    return inst.getMaster().getName().startswith("TAPCELL")


def core_box(block):
    return box(block, block.getCoreArea())


# Settings

def check_settings(config):
    check(config.get("MAX_ROUTING_LAYER") == "M7", f"signals route up to M7 (MAX_ROUTING_LAYER = {config.get('MAX_ROUTING_LAYER')})")
    check(config.get("MIN_ROUTING_LAYER") in ("M1", "M2"), f"signals start at M1 or M2 (MIN_ROUTING_LAYER = {config.get('MIN_ROUTING_LAYER')})")
    utilization = float(config.get("CORE_UTILIZATION", "nan"))
    check(abs(utilization - 46) < 0.5, f"utilization target 46% (CORE_UTILIZATION = {utilization})")
    ratio = 1 / float(config.get("CORE_ASPECT_RATIO", "nan"))
    check(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, f"aspect target 1.6:1 (CORE_ASPECT_RATIO = {config.get('CORE_ASPECT_RATIO')})")
    check(config.get("SCAN_CHAINS") == str(CHAINS), f"{CHAINS} scan chains (SCAN_CHAINS = {config.get('SCAN_CHAINS')})")
    check(float(config.get("MACRO_ROWS_HALO_X", 0)) > 0 and float(config.get("MACRO_ROWS_HALO_Y", 0)) > 0,
          "macro keep-outs are set (MACRO_ROWS_HALO_X and _Y)")


# Floorplan size

def check_size(floorplan, config):
    x0, y0, x1, y1 = core_box(floorplan)
    width, height = x1 - x0, y1 - y0
    check(abs(width / height / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}:1, long edges north and south")
    used = sum(microns(floorplan, inst.getMaster().getWidth()) * microns(floorplan, inst.getMaster().getHeight())
               for inst in floorplan.getInsts() if not is_tap(inst))
    utilization = 100 * used / (width * height)
    target = float(config.get("CORE_UTILIZATION", "nan"))
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE, f"utilization at the floorplan {utilization:.1f}% (target {target:g}%)")


# Macros

def macros(block):
    parked = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeram7_128x64"), key=lambda i: natural(i.getName()))
    staging = [i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_128x64"]
    return parked, staging


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_macros(block, config):
    x0, y0, x1, y1 = core_box(block)
    width, height = x1 - x0, y1 - y0
    parked, staging = macros(block)
    if not check(len(parked) == 4 and len(staging) == 5, f"{len(parked)} parked-load and {len(staging)} staging SRAMs found (4 and 5)"):
        return
    halo_x = float(config.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", 0))
    m4 = block.findTrackGrid(block.getDataBase().getTech().findLayer("M4")).getGridY()
    m4_origin, m4_pitch = m4[0], m4[1] - m4[0]
    boxes = {}
    for inst in parked + staging:
        left, bottom, right, top = boxes[inst.getName()] = box(block, inst.getBBox())
        check(left >= x0 and bottom >= y0 and right <= x1 and top <= y1, f"{inst.getName()} lies inside the core")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is fixed ({inst.getPlacementStatus()})")
        pins = [t.getBBox() for t in inst.getITerms() if t.getSigType() == "SIGNAL"]
        off = [p for p in pins if ((p.yMin() + p.yMax()) // 2 - m4_origin) % m4_pitch]
        check(pins and not off, f"{inst.getName()} has its {len(pins)} pins on M4 tracks ({len(off)} off)")
        halo = inst.getHalo()
        check(halo is not None and microns(block, halo.xMin()) >= halo_x - 1e-3 and microns(block, halo.yMin()) >= halo_y - 1e-3,
              f"{inst.getName()} has a halo of at least {halo_x:g} x {halo_y:g} um")
        keepout = (left - halo_x + 1e-3, bottom - halo_y + 1e-3, right + halo_x - 1e-3, top + halo_y - 1e-3)
        intruders = [row.getName() for row in block.getRows() if overlaps(box(block, row.getBBox()), keepout)]
        check(not intruders, f"{inst.getName()} keep-out holds no rows {intruders[:3]}")
    names = sorted(boxes)
    clashes = [(a, b) for n, a in enumerate(names) for b in names[n + 1:] if overlaps(boxes[a], boxes[b])]
    check(not clashes, f"macros overlap nothing {clashes[:2]}")

    # Parked-load SRAMs: a row near the north edge, one over each lane
    # quarter, pins facing the middle
    for k, inst in enumerate(parked):
        left, bottom, right, top = boxes[inst.getName()]
        centre = (left + right) / 2
        check(x0 + k * width / 4 <= centre <= x0 + (k + 1) * width / 4, f"{inst.getName()} over lane quarter {k}")
        check(bottom >= y0 + height / 2 and top >= y1 - 0.25 * height, f"{inst.getName()} in the north row")
        expected = "MY" if centre < x0 + width / 2 else "R0"
        check(inst.getOrient() == expected, f"{inst.getName()} oriented {inst.getOrient()}, pins facing the middle ({expected})")

    # Staging bank: near the south edge, data SRAMs in facing pairs, mask SRAM last
    bank = sorted(staging, key=lambda i: boxes[i.getName()][0])
    orients = [i.getOrient() for i in bank]
    check(orients == ["MY", "R0", "MY", "R0", "R0"], f"staging bank orientations west to east {orients}, pairs facing")
    check("mask" in bank[-1].getName(), f"mask SRAM at the east end of the bank ({bank[-1].getName()})")
    data = [i for i in bank if "mask" not in i.getName()]
    check([i.getName() for i in data] == sorted((i.getName() for i in data), key=natural), "data SRAMs in byte order west to east")
    for inst in bank:
        left, bottom, right, top = boxes[inst.getName()]
        check(top <= y0 + height / 2, f"{inst.getName()} in the south half")
    for west, east in ((bank[0], bank[1]), (bank[2], bank[3])):
        channel = boxes[east.getName()][0] - boxes[west.getName()][2]
        check(channel >= 2 * halo_x + 2, f"pin channel of {channel:.2f} um between {west.getName()} and {east.getName()}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Pins

def pin_rule(name, block, bank):
    """Edge, layers and stretch (along the edge, in um) allowed for a port."""
    x0, y0, x1, y1 = core_box(block)
    width, height = x1 - x0, y1 - y0
    if name.startswith("lsu_wb_"):
        return "north", {"M5"}, (x0, x1)
    if name.startswith(("lsu_st_", "lsu_ld_")):
        return "north", {"M7"}, (x0 + width / 4 - 1, x0 + 3 * width / 4 + 1)
    if name.startswith("l2_req_"):
        return "south", {"M5"}, (x0, x0 + width / 2)
    if name.startswith("l2_fill_"):
        return "south", {"M5"}, (bank[0] - 10, bank[2] + 3)
    if name.startswith("tex_in"):
        return "east", {"M4", "M6"}, (y0 + height / 2 - 1, y1)
    if name.startswith("l1_wr_"):
        return "east", {"M4", "M6"}, (y0, y0 + height / 2)
    if name.startswith(("tex_out", "apb_", "tap_", "scan_", "test_mode")) or name in ("clk", "rst_n", "pclk", "presetn", "tck", "trst_n"):
        return "west", {"M4", "M6"}, (y0, y1)
    return None


def pin_place(block, bterm):
    die = box(block, block.getDieArea())
    shapes = [(b.getTechLayer().getName(), box(block, b)) for pin in bterm.getBPins() for b in pin.getBoxes()]
    if not shapes:
        return None
    layer, (left, bottom, right, top) = shapes[0]
    if abs(top - die[3]) < 1e-3:
        return "north", layer, (left + right) / 2
    if abs(bottom - die[1]) < 1e-3:
        return "south", layer, (left + right) / 2
    if abs(right - die[2]) < 1e-3:
        return "east", layer, (bottom + top) / 2
    if abs(left - die[0]) < 1e-3:
        return "west", layer, (bottom + top) / 2
    return "inside", layer, 0


def check_pins(block):
    parked, staging = macros(block)
    bank = [min(box(block, i.getBBox())[0] for i in staging), 0, max(box(block, i.getBBox())[2] for i in staging), 0] if staging else [0, 0, 0, 0]
    wrong, unknown, lanes = [], [], {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = pin_rule(name, block, bank)
        place = pin_place(block, bterm)
        if rule is None:
            unknown.append(name)
            continue
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        side, layers, (low, high) = rule
        edge, layer, along = place
        if edge != side or layer not in layers or not low <= along <= high:
            wrong.append(f"{name} on {edge} {layer} at {along:.1f}")
        match = re.match(r"lsu_wb_data\[(\d+)\]", name)
        if match:
            lanes.setdefault(int(match[1]) // 32, []).append(along)
    check(not unknown, f"every port belongs to an interface {unknown[:4]}")
    check(not wrong, f"pins on their edges, layers and stretches by interface ({len(wrong)} wrong) {wrong[:4]}")
    centres = [sum(lanes[k]) / len(lanes[k]) for k in sorted(lanes)]
    check(len(centres) == 32 and centres == sorted(centres), "writeback lanes 0 to 31 run west to east")


# Threshold voltage mix

def check_flavours(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not is_macro(inst) and not is_tap(inst)]
    slvt = sum(name.endswith("_SL") for name in cells)
    share = 100 * slvt / max(len(cells), 1)
    check(share <= 28, f"SLVT cells {slvt} of {len(cells)}, {share:.1f}% (at most 28%)")


# Power grid and bumps

def check_power(block, config):
    strays = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != kind:
                    strays.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not strays, f"every supply pin is on its supply net ({len(strays)} not) {strays[:3]}")

    straps = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if not check(net is not None, f"supply net {name} exists"):
            return
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                straps.setdefault((name, layer), []).append(box(block, wire))
    for layer in ("M8", "M9"):
        check(all((name, layer) in straps for name in ("VDD", "VSS")), f"VDD and VSS straps on {layer}")

    # Checkerboard bumps from the die origin: VDD where the indices add up even
    pitch = float(config.get("BUMP_PITCH", "nan"))
    x0, y0, x1, y1 = core_box(block)
    missing = []
    i = 0
    while i * pitch <= x1:
        j = 0
        while j * pitch <= y1:
            x, y = i * pitch, j * pitch
            name = "VDD" if (i + j) % 2 == 0 else "VSS"
            if x0 + PAD_HALF <= x <= x1 - PAD_HALF:
                if not any(abs((s[0] + s[2]) / 2 - x) <= PAD_HALF for s in straps.get((name, "M9"), [])):
                    missing.append(f"{name} M9 at x {x:g}")
            if y0 + PAD_HALF <= y <= y1 - PAD_HALF:
                if not any(abs((s[1] + s[3]) / 2 - y) <= PAD_HALF for s in straps.get((name, "M8"), [])):
                    missing.append(f"{name} M8 at y {y:g}")
            j += 1
        i += 1
    check(not missing, f"straps of each bump's own net under every bump pad on a {pitch:g} um grid {missing[:3]}")

    high = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
            and net.getWire() is not None and signal_layers(net) & {"M8", "M9", "Pad"}]
    check(not high, f"no signal wire above M7 {high[:3]}")


def signal_layers(net):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


# Scan chains

def clock_source(net, memo):
    start = net.getName()
    if start in memo:
        return memo[start]
    source = ""
    while net is not None:
        ports = net.getBTerms()
        if ports:
            source = ports[0].getName()
            break
        driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
        if driver is None:
            break
        inst = driver.getInst()
        pin = inst.findITerm("CLK" if inst.getMaster().getName().startswith("ICG") else "A")
        net = pin.getNet() if pin is not None else None
    memo[start] = source
    return source


def gated_by_test_mode(inst):
    """An AND whose other input comes from the test_mode port, through buffers."""
    for iterm in inst.getITerms():
        net = iterm.getNet() if iterm.isInputSignal() else None
        while net is not None:
            if any(t.getName() == "test_mode" for t in net.getBTerms()):
                return True
            driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
            if driver is None or not re.match(r"(BUF|HB)", driver.getInst().getMaster().getName()):
                break
            net = driver.getInst().findITerm("A").getNet()
    return False


def scan_successor(net):
    """The next chain element fed by a net: an SI pin, a lockup latch's D pin or a scan output."""
    found = []
    queue, seen = [net], set()
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [("port", t) for t in net.getBTerms() if t.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SI":
                found.append(("flop", inst))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", inst))
            elif re.match(r"(BUF|INV|HB)", master) and len([t for t in inst.getITerms() if t.isInputSignal()]) == 1:
                queue += [t.getNet() for t in inst.getITerms() if t.isOutputSignal()]
            elif master.startswith("AND2") and gated_by_test_mode(inst):
                queue += [t.getNet() for t in inst.getITerms() if t.isOutputSignal()]
    return found


def check_chains(block):
    memo = {}
    scan_flops = {inst.getName() for inst in block.getInsts() if re.match(r"SDF[HL]x", inst.getMaster().getName())}
    seen, lengths, bad = set(), [], []
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            bad.append(f"chain {chain}: no scan_in port net")
            continue
        element = scan_successor(port.getNet())
        count, previous, latch = 0, None, None
        while True:
            if len(element) != 1:
                bad.append(f"chain {chain}: {len(element)} successors after {count} flops")
                break
            kind, item = element[0]
            if kind == "port":
                if item.getName() != f"scan_out[{chain}]":
                    bad.append(f"chain {chain} ends on {item.getName()}")
                break
            if kind == "latch":
                latch = item
                element = scan_successor(item.findITerm("Q").getNet())
                continue
            name = item.getName()
            if name in seen:
                bad.append(f"chain {chain}: {name} twice")
                break
            seen.add(name)
            count += 1
            domain = clock_source(item.findITerm("CLK").getNet(), memo)
            if previous is not None:
                changed = domain != previous[1]
                if changed and latch is None:
                    bad.append(f"chain {chain}: no lockup latch between {previous[0]} and {name}")
                if latch is not None and clock_source(latch.findITerm("CLK").getNet(), memo) != previous[1]:
                    bad.append(f"chain {chain}: lockup latch {latch.getName()} not on the launching clock")
                if latch is not None and not changed:
                    bad.append(f"chain {chain}: lockup latch {latch.getName()} without a change of clock")
            previous, latch = (name, domain), None
            element = scan_successor(item.findITerm("QN").getNet())
        lengths.append(count)
    check(not bad, f"chains trace from scan_in to scan_out with lockup latches at clock changes {bad[:3]}")
    check(len(lengths) == CHAINS, f"{len(lengths)} chains traced ({CHAINS})")
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
        check(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)}, within 1% ({100 * spread:.2f}%)")
    check(seen == scan_flops, f"every scan flop in exactly one chain ({len(seen)} of {len(scan_flops)})")


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    placed = Path(sys.argv[1])
    floorplan = Path(sys.argv[3]) if len(sys.argv) > 3 else placed.parent / "2_floorplan.odb"
    config = settings(sys.argv[2])
    _, block = load(placed)
    _, planned = load(floorplan)
    check_settings(config)
    check_size(planned, config)
    check_macros(block, config)
    check_pins(block)
    check_flavours(block)
    check_power(block, config)
    check_chains(block)
    print(f"floorplan check: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
