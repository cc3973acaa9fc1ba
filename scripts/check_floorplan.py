#!/usr/bin/env python3
"""Hold a placed block and its flow settings to the floorplan and scan targets."""

import collections
import fnmatch
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database API exists only inside OpenROAD's own interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__] + sys.argv[1:])

# Floorplan targets of each hardened level. Pin stretches are fractions of
# the edge, measured west to east or south to north, or "spine" for the gap
# between the two tiles either side of the elbow. The first rule that
# matches a port's base name applies. The inner edges of the L outline are
# notch_north (the notch's top, facing north) and notch_west.
TARGETS = {
    "fts_tile": {
        "outline": "rectangle",
        "utilization": 0.58,
        "growth": 0.17,
        "signal_top": "Metal4",
        "supply_top": "Metal5",
        "pins": [
            (["clk", "rst_n"], "south", (0.45, 0.55)),
            (["scan_in", "chain_in_*"], "south", (0.0, 0.25)),
            (["coef_*", "scan_en", "test_mode"], "south", (0.25, 0.75)),
            (["chain_out_*", "feed_*", "apply", "scan_out"], "south", (0.75, 1.0)),
        ],
        "chains": [("scan_in", "scan_out", "scan_en", "clk")],
    },
    # The top's own cells are held to the tiles' utilization, so the hub and
    # the memory channels route like a tile.
    "fts_top": {
        "outline": "L",
        "row_utilization": 0.58,
        "signal_top": "TopMetal1",
        "supply_top": "TopMetal1",
        "pins": [
            (["ph0", "ph1"], "notch_west", (0.0, 1.0)),
            (["dac*"], "notch_north", (0.0, 1.0)),
            (["clk", "rst_n"], "notch_north", (0.0, 0.05)),
            (["ring_*", "chirp"], "north", "spine"),
            (["bist_*"], "west", (0.0, 0.5)),
            (["scan_*", "test_mode"], "west", (0.0, 1.0)),
        ],
        "chains": [("scan_in[4]", "scan_out[4]", "scan_en", "clk"),
                   ("scan_in[5]", "scan_out[5]", "scan_en", "ring_clk")],
        "block_chains": [(f"scan_in[{k}]", f"u_tile{k}", f"scan_out[{k}]") for k in range(4)],
        "tile_orientations": ("R0", "MY"),
        "memory_channel_um": 20.0,
        "keepouts_um": {"fts_tile": {"west": 5.0, "south": 5.0, "east": 5.0},
                        "RM_IHPSG13_*": {"west": 2.0, "south": 2.0, "east": 2.0, "north": 2.0, "pins": 6.0}},
    },
}

# Flops and latches; the dlygate delay cells are neither.
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl])")
PASS_THROUGH = {"A": "X"}
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
CLOCK_THROUGH = {"sg13g2_buf_": "A", "sg13g2_inv_": "A", "sg13g2_dlygate": "A", "sg13g2_slgcp_": "CLK"}

# Spare cell groups, the same at both levels
SPARE = re.compile(r"^spare_(\d\d)_(.+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d\d)_tie_(\d+)$")
SPARE_GROUP = {"sdfrbpq_1": 2, "inv_1": 3, "nand2_1": 2, "nor2_1": 2, "and2_1": 1, "or2_1": 1, "a21oi_1": 1,
               "o21ai_1": 1, "mux2_1": 1, "xor2_1": 1, "buf_8": 1, "antennanp": 2, "tielo": 5}
SPARE_REACH_UM = 200.0
SPARE_AREA_SHARE = 0.05
SPARE_TIE_LOADS = 8
SPARE_EDGE_UM = 30.0
NOT_LOGIC = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")
NOT_CELL_AREA = ("CORE_WELLTAP", "CORE_SPACER")


def read_settings(path, settings=None):
    """Variables of a make file, with include and $(NAME) expansion."""
    settings = {} if settings is None else settings
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line.startswith(("include ", "-include ")):
            path = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), m.group(0)), line.split(None, 1)[1])
            if os.path.isfile(path) or not line.startswith("-"):
                read_settings(path, settings)
            continue
        match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match:
            value = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), m.group(0)), match.group(2))
            settings[match.group(1)] = " ".join(value.split())
    return settings


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        self.failed += not ok


def microns(value, units):
    return value / units


def corners(polygon):
    """The polygon's corners, without repeated or collinear points."""
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    points = [point for index, point in enumerate(points) if point != points[index - 1]]
    found = []
    for index, point in enumerate(points):
        before, after = points[index - 1], points[(index + 1) % len(points)]
        if (before[0] == point[0] == after[0]) or (before[1] == point[1] == after[1]):
            continue
        found.append(point)
    return found


def edges(points):
    """Named edges of a rectilinear outline as (name, x1, y1, x2, y2), each running west to east or south to north."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    found = []
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        if y1 == y2:
            name = "south" if y1 == min(ys) else "north" if y1 == max(ys) else "notch_north"
            found.append((name, min(x1, x2), y1, max(x1, x2), y1))
        else:
            name = "west" if x1 == min(xs) else "east" if x1 == max(xs) else "notch_west"
            found.append((name, x1, min(y1, y2), x1, max(y1, y2)))
    return found


def inside(points, x, y):
    """Whether a point lies inside or on a rectilinear outline."""
    crossings = 0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        if x1 == x2 == x and min(y1, y2) <= y <= max(y1, y2) or y1 == y2 == y and min(x1, x2) <= x <= max(x1, x2):
            return True
        if x1 == x2 and x1 > x and min(y1, y2) <= y < max(y1, y2):
            crossings += 1
    return crossings % 2 == 1


def box_inside(points, box):
    """Whether a box lies inside a rectilinear outline, no corner of which is strictly inside the box."""
    if not all(inside(points, x, y) for x in (box.xMin(), box.xMax()) for y in (box.yMin(), box.yMax())):
        return False
    return not any(box.xMin() < x < box.xMax() and box.yMin() < y < box.yMax() for x, y in points)


def check_outline(report, block, settings, units, target):
    if target["outline"] == "rectangle":
        die = block.getDieArea()
        core = block.getCoreArea()
        for name, box in (("DIE_AREA", die), ("CORE_AREA", core)):
            planned = [float(v) for v in settings.get(name, "").split()]
            actual = [microns(v, units) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
            ok = len(planned) == 4 and all(abs(p - a) < 0.01 for p, a in zip(planned, actual))
            report.item("outline", ok, f"{name} planned {planned}, placed {actual}")
        return

    # An L is the bounding box with its southeast quarter notched out, for
    # the die and, inside it, for the core.
    for name, polygon in (("die", block.getDieAreaPolygon()), ("core", block.getCoreAreaPolygon())):
        points = corners(polygon)
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        shape = f"{len(points)} corners"
        ok = len(points) == 6 and len(xs) == 3 and len(ys) == 3
        if ok:
            x0, xm, x1 = xs
            y0, ym, y1 = ys
            ok = set(points) == {(x0, y0), (xm, y0), (xm, ym), (x1, ym), (x1, y1), (x0, y1)}
            shape = (f"L {microns(x1 - x0, units):.2f} x {microns(y1 - y0, units):.2f} um, "
                     f"notch {microns(x1 - xm, units):.2f} x {microns(ym - y0, units):.2f} um")
            if name == "die":
                ok = ok and abs(2 * xm - x0 - x1) <= 1 and abs(2 * ym - y0 - y1) <= 1
                shape += " (southeast quarter)" if ok else " (not the southeast quarter)"
        report.item("outline", ok, f"{name} {shape}")

    planned = [float(v) for v in settings.get("DIE_AREA", "").split()]
    if planned:
        actual = [microns(v, units) for point in corners(block.getDieAreaPolygon()) for v in point]
        pairs = sorted(zip(planned[0::2], planned[1::2]))
        ok = len(planned) == 12 and all(abs(p - a) < 0.01 for pair, other in zip(pairs, sorted(zip(actual[0::2], actual[1::2])))
                                        for p, a in zip(pair, other))
        report.item("outline", ok, f"DIE_AREA planned {planned}, placed {actual}")


def check_utilization(report, block, target, units):
    core = block.getCoreArea()
    core_area = microns(core.dx(), units) * microns(core.dy(), units)
    cells = 0.0
    spares = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = microns(master.getWidth(), units) * microns(master.getHeight(), units)
        cells += area
        if SPARE.match(inst.getName()):
            spares += area
    low = target["utilization"] / (1 + target["growth"])
    for area, label in ((cells, f"cells {cells:.0f} um2 with {spares:.0f} um2 of spares"),
                        (cells - spares, f"cells {cells - spares:.0f} um2 without spares")):
        utilization = area / core_area
        report.item("utilization", low <= utilization <= target["utilization"],
                    f"{utilization:.1%} of {core_area:.0f} um2 ({label}), plan {low:.1%} to {target['utilization']:.0%}")


def check_row_utilization(report, block, target, units):
    rows = sum(microns(row.getBBox().dx(), units) * microns(row.getBBox().dy(), units) for row in block.getRows())
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("sg13g2_fill"):
            continue
        cells += microns(master.getWidth(), units) * microns(master.getHeight(), units)
    utilization = cells / rows if rows else 1.0
    report.item("utilization", utilization <= target["row_utilization"],
                f"{utilization:.1%} of the rows' {rows:.0f} um2 (cells {cells:.0f} um2), "
                f"planned at most {target['row_utilization']:.0%}")


def pin_rule(target, port):
    base = re.sub(r"\[\d+\]$", "", port)
    for patterns, edge, stretch in target["pins"]:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return edge, stretch
    return None


def spine(block, segment):
    """The gap between the two tiles either side of the middle of an edge, as fractions of that edge."""
    name, x1, _, x2, _ = segment
    middle = (x1 + x2) / 2
    west = max((inst.getBBox().xMax() for inst in block.getInsts()
                if inst.getMaster().isBlock() and inst.getBBox().xMax() <= middle), default=x1)
    east = min((inst.getBBox().xMin() for inst in block.getInsts()
                if inst.getMaster().isBlock() and inst.getBBox().xMin() >= middle), default=x2)
    return (west - x1) / (x2 - x1), (east - x1) / (x2 - x1)


def check_pins(report, block, target, units):
    outline = edges(corners(block.getDieAreaPolygon()))
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        port = bterm.getName()
        rule = pin_rule(target, port)
        pins = bterm.getBPins()
        if rule is None or not pins or bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
            wrong.append(f"{port} (no plan)" if rule is None else f"{port} (not placed)")
            continue
        edge, stretch = rule
        box = bterm.getBBox()
        center_x = (box.xMin() + box.xMax()) / 2
        center_y = (box.yMin() + box.yMax()) / 2
        found = None
        for segment in outline:
            name, x1, y1, x2, y2 = segment
            if y1 == y2 and y1 in (box.yMin(), box.yMax()) and x1 <= center_x <= x2:
                found = (segment, (center_x - x1) / (x2 - x1))
            elif x1 == x2 and x1 in (box.xMin(), box.xMax()) and y1 <= center_y <= y2:
                found = (segment, (center_y - y1) / (y2 - y1))
            if found:
                break
        if found is None:
            wrong.append(f"{port} on no edge, planned {edge}")
            continue
        segment, along = found
        low, high = spine(block, segment) if stretch == "spine" else stretch
        if segment[0] != edge or not low <= along <= high:
            wrong.append(f"{port} at {along:.3f} of the {segment[0]} edge, planned {edge} {low:.3f}..{high:.3f}")
    report.item("pins", not wrong, f"{count} ports, {len(wrong)} off plan" + (f", first {wrong[0]}" if wrong else ""))
    for line in wrong[1:8]:
        print(f"      {line}")


def check_layers(report, block, tech, settings, target):
    level = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    signal_top = level[target["signal_top"]]
    supply_top = level[target["supply_top"]]

    planned = settings.get("MAX_ROUTING_LAYER", "")
    report.item("layers", level.get(planned) == signal_top and block.getMaxRoutingLayer() == signal_top,
                f"signal routing up to {planned} in the settings, level {block.getMaxRoutingLayer()} "
                f"in the database, planned {target['signal_top']}")

    high_signals = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > signal_top:
                    high_signals.append(bterm.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > signal_top:
                high_signals.append(net.getName())
                break
    report.item("layers", not high_signals,
                f"signal pins and wires above {target['signal_top']}: {len(high_signals)}"
                + (f", first {high_signals[0]}" if high_signals else ""))

    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        used = {box.getTechLayer().getRoutingLevel() for wire in net.getSWires()
                for box in wire.getWires() if not box.isVia()}
        pins = {box.getTechLayer().getRoutingLevel() for bterm in net.getBTerms()
                for pin in bterm.getBPins() for box in pin.getBoxes()}
        ok = bool(used) and max(used) == supply_top and pins == {supply_top}
        names = {v: k for k, v in level.items()}
        report.item("layers", ok,
                    f"{net.getName()} grid on {sorted(names[u] for u in used)}, "
                    f"pins on {sorted(names[p] for p in pins)}, planned top {target['supply_top']}")


def clock_port(net):
    """The input port that clocks a net, looking back through buffers, inverters and clock gates."""
    for _ in range(256):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        pin = next((pin for prefix, pin in CLOCK_THROUGH.items() if inst.getMaster().getName().startswith(prefix)), None)
        if pin is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


def loads_through_buffers(net):
    """Scan inputs, hardened blocks' pins and output ports reached from a net through buffers."""
    found = []
    stack = [net]
    while stack:
        net = stack.pop()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().isBlock():
                found.append(("block", f"{inst.getName()}/{pin}"))
            elif pin == "SCD":
                found.append(("flop", inst))
            elif BUFFERS.match(inst.getMaster().getName()) and pin in PASS_THROUGH:
                output = inst.findITerm(PASS_THROUGH[pin]).getNet()
                if output is not None:
                    stack.append(output)
    return found


def source_through_buffers(net):
    """The port or cell output that drives a net, looking back through buffers."""
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if not BUFFERS.match(inst.getMaster().getName()):
            return inst.getName()
        net = inst.findITerm("A").getNet()
        if net is None:
            return None
    return None


def check_scan(report, block, target):
    flops = [inst for inst in block.getInsts() if SEQUENTIAL.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if inst.findITerm("SCD") is None]
    report.item("scan", not plain, f"{len(flops)} flops, {len(plain)} without scan"
                + (f", first {plain[0]}" if plain else ""))

    chained = set()
    for scan_in, scan_out, scan_enable, clock in target["chains"]:
        bterm = block.findBTerm(scan_in)
        net = bterm.getNet() if bterm else None
        length = 0
        fault = None
        wrong_enable = []
        wrong_clock = []
        while net is not None:
            stops = loads_through_buffers(net)
            flops_next = [inst for kind, inst in stops if kind == "flop"]
            if not flops_next and ("port", scan_out) in stops:
                break
            if len(flops_next) != 1:
                fault = f"{len(flops_next)} scan inputs after {length} flops"
                break
            inst = flops_next[0]
            if inst.getName() in chained:
                fault = f"loop at {inst.getName()}"
                break
            chained.add(inst.getName())
            length += 1
            enable = inst.findITerm("SCE").getNet()
            if enable is None or source_through_buffers(enable) != scan_enable:
                wrong_enable.append(inst.getName())
            if clock_port(inst.findITerm("CLK").getNet()) != clock:
                wrong_clock.append(inst.getName())
            net = inst.findITerm("Q").getNet()
        else:
            fault = fault or f"chain broken after {length} flops"
        report.item("scan", fault is None, f"chain {scan_in} to {scan_out}: {length} flops"
                    + (f", {fault}" if fault else ""))
        report.item("scan", not wrong_enable, f"chain {scan_in}: {len(wrong_enable)} flops not enabled by {scan_enable}"
                    + (f", first {wrong_enable[0]}" if wrong_enable else ""))
        report.item("scan", not wrong_clock, f"chain {scan_in}: {len(wrong_clock)} flops not clocked by {clock}"
                    + (f", first {wrong_clock[0]}" if wrong_clock else ""))

    # A hardened block's chain is its own. The top only joins its ends to
    # the ports, through buffers at most.
    for scan_in, inst_name, scan_out in target.get("block_chains", []):
        bterm = block.findBTerm(scan_in)
        inst = block.findInst(inst_name)
        entry = bterm is not None and bterm.getNet() is not None and \
            ("block", f"{inst_name}/scan_in") in loads_through_buffers(bterm.getNet())
        exit_net = inst.findITerm("scan_out").getNet() if inst is not None else None
        leaves = exit_net is not None and ("port", scan_out) in loads_through_buffers(exit_net)
        report.item("scan", entry and leaves, f"chain {scan_in} to {scan_out} through {inst_name}: "
                    f"{'joined' if entry else 'not joined'} at scan_in, {'joined' if leaves else 'not joined'} at scan_out")

    # Spare flops stay out of every chain, which the spare items check.
    scan_flops = [inst.getName() for inst in flops if inst.findITerm("SCD") is not None]
    spare_flops = [name for name in scan_flops if SPARE.match(name)]
    missing = [name for name in scan_flops if name not in chained and not SPARE.match(name)]
    report.item("scan", not missing, f"{len(scan_flops) - len(spare_flops)} scan flops and {len(spare_flops)} spare flops, "
                f"{len(missing)} scan flops in no chain" + (f", first {missing[0]}" if missing else ""))
    return chained


def check_keepouts(report, block, units):
    core = corners(block.getCoreAreaPolygon())
    outside = []
    for inst in block.getInsts():
        if inst.isPlaced() and not box_inside(core, inst.getBBox()):
            outside.append(inst.getName())
    report.item("keep-outs", not outside, f"{len(outside)} cells outside the core"
                + (f", first {outside[0]}" if outside else ""))

    boxes = []
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            boxes.append((f"blockage {blockage.getId()}", blockage.getBBox()))
    for inst in block.getInsts():
        halo = inst.getHalo()
        if inst.getMaster().isBlock() and halo is not None:
            box = inst.getBBox()
            boxes.append((f"halo of {inst.getName()}",
                          odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                                   box.xMax() + halo.xMax(), box.yMax() + halo.yMax())))
    intruders = []
    for label, box in boxes:
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            cell = inst.getBBox()
            if cell.xMin() < box.xMax() and box.xMin() < cell.xMax() and cell.yMin() < box.yMax() and box.yMin() < cell.yMax():
                intruders.append(f"{inst.getName()} in {label}")
    report.item("keep-outs", not intruders, f"{len(boxes)} keep-outs, {len(intruders)} cells inside"
                + (f", first {intruders[0]}" if intruders else ""))


def pin_side(inst):
    """The side of a placed macro that holds most of its signal pins."""
    box = inst.getBBox()
    counts = {"west": 0, "south": 0, "east": 0, "north": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        x = (pin.xMin() + pin.xMax()) / 2
        y = (pin.yMin() + pin.yMax()) / 2
        gaps = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
        counts[min(gaps, key=gaps.get)] += 1
    return max(counts, key=counts.get)


def free_in_front(block, inst, side):
    """Distance from a macro's side to the nearest other macro or core edge in front of it."""
    box = inst.getBBox()
    limits = []
    for name, x1, y1, x2, y2 in edges(corners(block.getCoreAreaPolygon())):
        if side in ("south", "north") and y1 == y2 and x1 < box.xMax() and box.xMin() < x2:
            limits.append(box.yMin() - y1 if side == "south" else y1 - box.yMax())
        if side in ("west", "east") and x1 == x2 and y1 < box.yMax() and box.yMin() < y2:
            limits.append(box.xMin() - x1 if side == "west" else x1 - box.xMax())
    for other in block.getInsts():
        if other == inst or not other.getMaster().isBlock():
            continue
        near = other.getBBox()
        if side in ("south", "north") and near.xMin() < box.xMax() and box.xMin() < near.xMax():
            limits.append(box.yMin() - near.yMax() if side == "south" else near.yMin() - box.yMax())
        if side in ("west", "east") and near.yMin() < box.yMax() and box.yMin() < near.yMax():
            limits.append(box.xMin() - near.xMax() if side == "west" else near.xMin() - box.xMax())
    return min((limit for limit in limits if limit >= 0), default=0)


def blocked_margin(block, inst, side):
    """Width of the placement blockage that adjoins a macro's side along all of it."""
    box = inst.getBBox()
    widest = 0
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        frame = blockage.getBBox()
        if side in ("south", "north"):
            spans = frame.xMin() <= box.xMin() and box.xMax() <= frame.xMax()
            touches = frame.yMax() == box.yMin() if side == "south" else frame.yMin() == box.yMax()
            width = frame.yMax() - frame.yMin()
        else:
            spans = frame.yMin() <= box.yMin() and box.yMax() <= frame.yMax()
            touches = frame.xMax() == box.xMin() if side == "west" else frame.xMin() == box.xMax()
            width = frame.xMax() - frame.xMin()
        if spans and touches:
            widest = max(widest, width)
    return widest


def check_macros(report, block, target, units):
    die = corners(block.getDieAreaPolygon())
    elbow = next(((x, y) for x, y in die if x not in (min(p[0] for p in die), max(p[0] for p in die))
                  and y not in (min(p[1] for p in die), max(p[1] for p in die))), None)
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    if elbow is None or not macros:
        report.item("macros", False, f"{len(macros)} macros, elbow {'found' if elbow else 'not found'}")
        return

    for inst in macros:
        master = inst.getMaster().getName()
        box = inst.getBBox()
        if master == "fts_tile":
            # The end of the pin edge with the chain output and the sample
            # feed must turn towards the elbow.
            link = [iterm.getBBox() for iterm in inst.getITerms()
                    if fnmatch.fnmatchcase(iterm.getMTerm().getName(), "chain_out_*")
                    or fnmatch.fnmatchcase(iterm.getMTerm().getName(), "feed_*")]
            link_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in link) / len(link)
            center_x = (box.xMin() + box.xMax()) / 2
            side = pin_side(inst)
            ok = inst.getOrient() in target["tile_orientations"] and side == "south" \
                and abs(link_x - elbow[0]) < abs(center_x - elbow[0])
            report.item("macros", ok, f"{inst.getName()} {inst.getOrient()}, pins on its {side} edge, chain output "
                        f"{'towards' if abs(link_x - elbow[0]) < abs(center_x - elbow[0]) else 'away from'} the elbow")
        else:
            side = pin_side(inst)
            free = microns(free_in_front(block, inst, side), units)
            report.item("macros", free >= target["memory_channel_um"],
                        f"{inst.getName()} {inst.getOrient()}, pins facing {side} onto {free:.1f} um of channel, "
                        f"planned at least {target['memory_channel_um']:.0f} um")

        planned = next((margins for pattern, margins in target["keepouts_um"].items() if fnmatch.fnmatchcase(master, pattern)), {})
        short = []
        for margin_side in ("west", "south", "east", "north"):
            wanted = planned.get(margin_side, 0.0)
            if master != "fts_tile" and margin_side == pin_side(inst):
                wanted = planned.get("pins", wanted)
            have = microns(blocked_margin(block, inst, margin_side), units)
            if have + 1e-6 < wanted:
                short.append(f"{margin_side} {have:.1f} of {wanted:.1f} um")
        report.item("keep-outs", not short, f"{inst.getName()} framed as planned" if not short
                    else f"{inst.getName()} keep-out short: {', '.join(short)}")


def spare_groups(block):
    """Spare cells by group number."""
    groups = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            groups.setdefault(match.group(1), []).append(inst)
    return groups


def group_box(cells):
    boxes = [inst.getBBox() for inst in cells]
    return (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


def logic_cells(block):
    """Placed standard cells that a spare group must reach, registers and clock buffers included."""
    return [inst for inst in block.getInsts()
            if inst.isPlaced() and inst.getMaster().isCore() and inst.getMaster().getType() not in NOT_LOGIC
            and not SPARE.match(inst.getName())]


def group_reach(cells, groups, units):
    """Manhattan distance in um from each cell's centre to the nearest group's centre, with that group."""
    centres = []
    for number, members in groups.items():
        x0, y0, x1, y1 = group_box(members)
        centres.append((number, (x0 + x1) / 2, (y0 + y1) / 2))
    found = []
    for inst in cells:
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        distance, number = min((abs(x - gx) + abs(y - gy), number) for number, gx, gy in centres)
        found.append((microns(distance, units), number))
    return found


def tie_fault(net, number):
    """What keeps a net from being a tie net of spare group NUMBER, or None."""
    if net is None:
        return "unconnected"
    match = SPARE_TIE.match(net.getName())
    if match is None or match.group(1) != number:
        return f"on {net.getName()}"
    if net.getSigType() == "CLOCK" or net.getBTerms():
        return f"on {net.getName()}, which carries a clock or reaches a port"
    drivers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or drivers[0] not in [f"spare_{number}_tielo_{k}" for k in range(SPARE_GROUP["tielo"])]:
        return f"on {net.getName()}, driven by {', '.join(drivers) or 'nothing'}"
    return None


def check_spare_groups(report, block, groups):
    wrong = []
    for number, cells in sorted(groups.items()):
        kinds = collections.defaultdict(list)
        for inst in cells:
            _, kind, index = SPARE.match(inst.getName()).groups()
            kinds[kind].append(int(index))
            if inst.getMaster().getName() != f"sg13g2_{kind}":
                wrong.append(f"{inst.getName()} is a {inst.getMaster().getName()}")
            if not inst.isFixed():
                wrong.append(f"{inst.getName()} {inst.getPlacementStatus().lower()}, not fixed")
        for kind in sorted(set(kinds) | set(SPARE_GROUP)):
            if sorted(kinds.get(kind, [])) != list(range(SPARE_GROUP.get(kind, 0))):
                wrong.append(f"group {number} has {len(kinds.get(kind, []))} {kind}, planned {SPARE_GROUP.get(kind, 0)}")

    numbers = sorted(groups)
    placed = sorted(groups, key=lambda number: (group_box(groups[number])[1], group_box(groups[number])[0]))
    if numbers != [f"{k:02d}" for k in range(len(groups))] or placed != numbers:
        wrong.append(f"groups numbered {' '.join(numbers)}, in placement order {' '.join(placed)}")
    detail = f"{len(groups)} groups of {sum(SPARE_GROUP.values())} cells"
    if wrong:
        detail += f", {len(wrong)} off plan, first {wrong[0]}"
    elif groups:
        detail += f" as planned, fixed, numbered 00 to {numbers[-1]} in placement order"
    report.item("spares", bool(groups) and not wrong, detail)
    for line in wrong[1:8]:
        print(f"      {line}")


def check_spare_area(report, block, units):
    cells = 0.0
    spares = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or master.getType() in NOT_CELL_AREA:
            continue
        area = microns(master.getWidth(), units) * microns(master.getHeight(), units)
        cells += area
        if SPARE.match(inst.getName()):
            spares += area
    share = spares / cells if cells else 1.0
    report.item("spare area", spares > 0 and share <= SPARE_AREA_SHARE,
                f"{spares:.0f} um2 of spares in {cells:.0f} um2 of standard cells, {share:.2%}, "
                f"planned at most {SPARE_AREA_SHARE:.0%}")


def check_spare_coverage(report, block, units, groups):
    cells = logic_cells(block)
    if not groups or not cells:
        report.item("spare coverage", False, f"{len(cells)} logic cells, {len(groups)} spare groups")
        return
    reach = group_reach(cells, groups, units)
    beyond = [inst.getName() for inst, (distance, _) in zip(cells, reach) if distance > SPARE_REACH_UM]
    (distance, number), inst = max(zip(reach, cells), key=lambda pair: pair[0][0])
    report.item("spare coverage", not beyond,
                f"{len(cells)} logic cells, farthest {inst.getName()} at {distance:.1f} um from group {number}, "
                f"{len(beyond)} beyond {SPARE_REACH_UM:.0f} um" + (f", first {beyond[0]}" if beyond else ""))

    # Farthest cell of each module instance
    parts = {}
    for inst, (distance, _) in zip(cells, reach):
        part = inst.getName().split("/")[0] if "/" in inst.getName() else "top level"
        parts[part] = max(parts.get(part, 0.0), distance)
    figures = [f"{part} {distance:.0f}" for part, distance in sorted(parts.items(), key=lambda pair: -pair[1])]
    for start in range(0, len(figures), 6):
        print(f"      {'farthest by part (um): ' if start == 0 else '  '}{', '.join(figures[start:start + 6])}")


def check_spare_ties(report, block, groups, chained):
    wrong = []
    inputs = 0
    outputs = []
    flops = []
    for number, cells in sorted(groups.items()):
        for inst in cells:
            if SEQUENTIAL.match(inst.getMaster().getName()):
                flops.append((number, inst))
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    inputs += 1
                    fault = tie_fault(iterm.getNet(), number)
                    if fault:
                        wrong.append(f"{inst.getName()}/{iterm.getMTerm().getName()} {fault}")
                elif iterm.isOutputSignal() and inst.getMaster().getName() != "sg13g2_tielo":
                    outputs.append(iterm)

    loads = {}
    for net in block.getNets():
        match = SPARE_TIE.match(net.getName())
        if match is None:
            continue
        members = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        loads[net.getName()] = len(members)
        strangers = [iterm.getInst().getName() for iterm in members
                     if not iterm.getInst().getName().startswith(f"spare_{match.group(1)}_")]
        if strangers:
            wrong.append(f"{net.getName()} also ties {strangers[0]}")
    crowded = [name for name, count in loads.items() if count > SPARE_TIE_LOADS]
    wrong += [f"{name} has {loads[name]} loads" for name in crowded]
    report.item("spare ties", inputs > 0 and not wrong,
                f"{inputs} spare inputs on {len(loads)} tie nets, at most {max(loads.values(), default=0)} loads on one, "
                f"planned at most {SPARE_TIE_LOADS}" + (f", {len(wrong)} off plan, first {wrong[0]}" if wrong else ""))
    for line in wrong[1:8]:
        print(f"      {line}")

    clocked = []
    scanned = []
    for number, inst in flops:
        faults = {pin: tie_fault(inst.findITerm(pin).getNet(), number) for pin in ("CLK", "SCE", "SCD")}
        if faults["CLK"]:
            clocked.append(f"{inst.getName()} {faults['CLK']}")
        wrong_scan = [f"{pin} {faults[pin]}" for pin in ("SCE", "SCD") if faults[pin]]
        if inst.getName() in chained:
            wrong_scan.append("in a chain")
        if wrong_scan:
            scanned.append(f"{inst.getName()} {wrong_scan[0]}")
    report.item("spare flops", bool(flops) and not clocked,
                f"{len(flops)} spare flops, {len(clocked)} with CLK on a clock or on a net driven by more than a spare tie cell"
                + (f", first {clocked[0]}" if clocked else ""))
    report.item("spare flops", bool(flops) and not scanned,
                f"{len(flops)} spare flops, {len(scanned)} with SCE or SCD off their tie nets or in a chain"
                + (f", first {scanned[0]}" if scanned else ""))

    connected = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in outputs
                 if iterm.getNet() is not None]
    report.item("spare outputs", bool(outputs) and not connected,
                f"{len(outputs)} spare outputs, {len(connected)} connected" + (f", first {connected[0]}" if connected else ""))


def check_spare_placement(report, block, target, units, groups):
    planned = {edge for _, edge, _ in target["pins"]}
    pin_edges = [segment for segment in edges(corners(block.getDieAreaPolygon())) if segment[0] in planned]
    tiles = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fts_tile"),
                   key=lambda box: box.xMin())
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    channels = [(west.xMax(), max(west.yMin(), east.yMin()), east.xMin(), min(west.yMax(), east.yMax()))
                for west, east in zip(tiles, tiles[1:]) if not west.xMax() <= middle <= east.xMin()]
    wrong = []
    nearest = (math.inf, None, None)
    for number, cells in sorted(groups.items()):
        x0, y0, x1, y1 = group_box(cells)
        for name, ex1, ey1, ex2, ey2 in pin_edges:
            gap = microns(math.hypot(max(ex1 - x1, x0 - ex2, 0), max(ey1 - y1, y0 - ey2, 0)), units)
            nearest = min(nearest, (gap, number, name))
            if gap < SPARE_EDGE_UM:
                wrong.append(f"group {number} {gap:.1f} um from the {name} edge")
        for cx0, cy0, cx1, cy1 in channels:
            if x0 < cx1 and cx0 < x1 and y0 < cy1 and cy0 < y1:
                wrong.append(f"group {number} in the channel from x = {microns(cx0, units):.1f} um")
    detail = f"{len(groups)} groups, nearest to a pin edge group {nearest[1]} at {nearest[0]:.1f} um from the {nearest[2]} edge, " \
        f"planned at least {SPARE_EDGE_UM:.0f} um, {len(channels)} channels between tiles" if groups else "no spare groups"
    report.item("spare placement", bool(groups) and not wrong,
                detail + (f", {len(wrong)} off plan, first {wrong[0]}" if wrong else ""))
    for line in wrong[1:8]:
        print(f"      {line}")


def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py CONFIG.mk PLACED.odb")
        return 2
    settings = read_settings(sys.argv[1])
    design = settings.get("DESIGN_NAME")
    if design not in TARGETS:
        print(f"FAIL  design: no floorplan targets for {design}")
        return 1
    target = TARGETS[design]

    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[2])
    block = db.getChip().getBlock()
    units = block.getDefUnits()

    report = Report()
    check_outline(report, block, settings, units, target)
    if "utilization" in target:
        check_utilization(report, block, target, units)
    if "row_utilization" in target:
        check_row_utilization(report, block, target, units)
    check_pins(report, block, target, units)
    check_layers(report, block, db.getTech(), settings, target)
    chained = check_scan(report, block, target)
    if "keepouts_um" in target:
        check_macros(report, block, target, units)
    check_keepouts(report, block, units)

    groups = spare_groups(block)
    check_spare_groups(report, block, groups)
    check_spare_area(report, block, units)
    check_spare_coverage(report, block, units, groups)
    check_spare_ties(report, block, groups, chained)
    check_spare_placement(report, block, target, units, groups)
    print(f"{design}: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
