#!/usr/bin/env python3
"""Read an abstract LEF back with the kit's technology LEF and check it against the block's final database.

Usage: views_lef_check.py FINAL.odb BLOCK.lef --tech TECH.lef [--antenna] [--supply-layer LAYER]
"""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    # The database API exists only inside OpenROAD's own interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_lef import outline_points, polygon_rectangles, subtract  # noqa: E402


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def on_edge(box, points):
    """Whether a pin box touches the outline, and which edge."""
    x1, y1, x2, y2 = box
    for index, (ax, ay) in enumerate(points):
        bx, by = points[(index + 1) % len(points)]
        if ax == bx and min(ay, by) <= y1 and y2 <= max(ay, by) and ax in (x1, x2):
            return f"x={ax}"
        if ay == by and min(ax, bx) <= x1 and x2 <= max(ax, bx) and ay in (y1, y2):
            return f"y={ay}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Check an abstract LEF against the final database")
    parser.add_argument("odb")
    parser.add_argument("lef")
    parser.add_argument("--tech", required=True, help="the kit's technology LEF")
    parser.add_argument("--antenna", action="store_true", help="every signal pin must carry antenna data")
    parser.add_argument("--supply-layer", help="layer of the supply pins")
    parser.add_argument("--stock", action="store_true",
                        help="written by write_abstract_lef: obstructions may cover pins, and OVERLAP may be missing")
    arguments = parser.parse_args()

    for path in (arguments.odb, arguments.lef, arguments.tech):
        if not os.path.isfile(path):
            print(f"FAIL  no file {path}")
            print(f"LEF FAIL {arguments.lef}")
            return 1

    design = odb.dbDatabase.create()
    odb.read_db(design, arguments.odb)
    block = design.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    abstract = odb.dbDatabase.create()
    odb.read_lef(abstract, arguments.tech)
    library = odb.read_lef(abstract, arguments.lef)
    failures = []
    master = library.findMaster(block.getName()) if library else None
    if master is None:
        print(f"FAIL  {arguments.lef} holds no macro {block.getName()}")
        print(f"LEF FAIL {arguments.lef}")
        return 1

    # Size and outline
    die = block.getDieArea()
    if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
        failures.append(f"SIZE {master.getWidth() / dbu} BY {master.getHeight() / dbu}, the die is {die.dx() / dbu} by {die.dy() / dbu}")
    points = outline_points(block)
    outline = polygon_rectangles(points)
    notch = [(die.xMin(), die.yMin(), die.xMax(), die.yMax())]
    for rectangle in outline:
        notch = subtract(notch, rectangle)
    outline_area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in outline)

    # Pins against the database's ports
    expected = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = sorted((box.getTechLayer().getName(), box_tuple(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes())
        expected[bterm.getName()] = (bterm.getIoType(), shapes)
    supplies = {net.getName(): net.getSigType() for net in block.getNets()
                if net.isSpecial() and net.getSigType() in ("POWER", "GROUND")}

    pin_shapes = []
    edges = {}
    found = set()
    for mterm in master.getMTerms():
        name = mterm.getName()
        shapes = sorted((box.getTechLayer().getName(), box_tuple(box)) for mpin in mterm.getMPins() for box in mpin.getGeometry())
        pin_shapes.extend(shapes)
        found.add(name)
        if name in supplies:
            if mterm.getSigType() != supplies[name]:
                failures.append(f"pin {name}: USE {mterm.getSigType()}, the net is {supplies[name]}")
            layers = {layer for layer, _ in shapes}
            if not shapes or (arguments.supply_layer and layers != {arguments.supply_layer}):
                failures.append(f"pin {name}: {len(shapes)} shapes on {sorted(layers)}")
            else:
                print(f"  {name}: {mterm.getSigType()}, {len(shapes)} shapes on {', '.join(sorted(layers))}")
            continue
        if name not in expected:
            failures.append(f"pin {name} is no port of the database")
            continue
        direction, wanted = expected[name]
        if mterm.getIoType() != direction:
            failures.append(f"pin {name}: {mterm.getIoType()}, the port is {direction}")
        if shapes != wanted:
            failures.append(f"pin {name}: shapes {shapes}, the port has {wanted}")
        for layer, box in shapes:
            edge = on_edge(box, points)
            if edge is None:
                failures.append(f"pin {name}: {layer} shape {box} lies on no edge of the outline")
            else:
                edges.setdefault((edge, layer), 0)
                edges[(edge, layer)] += 1
        if arguments.antenna:
            gate = max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0) \
                if mterm.hasDefaultAntennaModel() else 0
            diffusion = max((area for area, _ in mterm.getDiffArea()), default=0)
            if direction == "INPUT" and gate <= 0 and diffusion <= 0:
                failures.append(f"pin {name}: input without ANTENNAGATEAREA")
            if direction == "OUTPUT" and diffusion <= 0:
                failures.append(f"pin {name}: output without ANTENNADIFFAREA")
    for name in sorted(set(expected) | set(supplies)):
        if name not in found:
            failures.append(f"port {name} has no pin")
    signal_pins = len(found - set(supplies))
    print(f"  {signal_pins} signal pins for {len(expected)} ports, and {len(found & set(supplies))} supply pins")
    for (edge, layer), count in sorted(edges.items()):
        print(f"    {count:4d} on {layer} at {edge[0]} = {int(edge[2:]) / dbu}")

    # Obstructions: the outline alone, clear of the pins
    overlap = 0
    obstructed = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        rectangle = box_tuple(box)
        for hole in notch:
            if overlap_area(rectangle, hole):
                failures.append(f"{layer.getName()} obstruction {rectangle} reaches into the notch {hole}")
        if layer.getType() == "OVERLAP":
            overlap += (rectangle[2] - rectangle[0]) * (rectangle[3] - rectangle[1])
            continue
        obstructed[layer.getName()] = obstructed.get(layer.getName(), 0) + 1
        for pin_layer, pin_box in pin_shapes:
            if pin_layer == layer.getName() and overlap_area(rectangle, pin_box):
                message = f"{layer.getName()} obstruction {rectangle} covers the pin shape {pin_box}"
                if arguments.stock:
                    print(f"  note: {message}")
                else:
                    failures.append(message)
                break
    if overlap != outline_area:
        message = f"OVERLAP covers {overlap / dbu / dbu:.1f} um2, the outline {outline_area / dbu / dbu:.1f} um2"
        if arguments.stock and overlap == 0:
            print(f"  note: {message}")
        else:
            failures.append(message)
    print(f"  OVERLAP of {overlap / dbu / dbu:.1f} um2, obstructions on " + ", ".join(f"{name} ({count})" for name, count in obstructed.items()))
    if not obstructed:
        failures.append("no obstruction on any routing layer")

    for failure in failures[:30]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"LEF FAIL {arguments.lef}: {len(failures)} faults")
        return 1
    print(f"LEF PASS {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
