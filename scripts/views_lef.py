#!/usr/bin/env python3
"""Write the abstract LEF of a routed block whose outline may be a rectilinear polygon.

Usage: views_lef.py FINAL.odb OUT.lef --top-layer LAYER [--supply-layer LAYER]

SIZE is the bounding rectangle. Obstructions and the OVERLAP outline cover
the outline polygon alone, so a notch stays free for other macros.
"""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    # The database API exists only inside OpenROAD's own interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__] + sys.argv[1:])


class AbstractError(Exception):
    pass


def outline_points(block):
    """Corners of the die outline in dbu, from its polygon or its rectangle."""
    polygon = block.getDieAreaPolygon()
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    if len(points) < 4:
        box = block.getDieArea()
        points = [(box.xMin(), box.yMin()), (box.xMin(), box.yMax()), (box.xMax(), box.yMax()), (box.xMax(), box.yMin())]
    return points


def polygon_rectangles(points):
    """Split a rectilinear polygon into rectangles (x1, y1, x2, y2), slab by slab, merged upwards."""
    edges = [(points[index], points[(index + 1) % len(points)]) for index in range(len(points))]
    for (x1, y1), (x2, y2) in edges:
        if x1 != x2 and y1 != y2:
            raise AbstractError(f"outline edge ({x1}, {y1}) to ({x2}, {y2}) is not rectilinear")
    verticals = [(x1, min(y1, y2), max(y1, y2)) for (x1, y1), (x2, y2) in edges if x1 == x2 and y1 != y2]
    levels = sorted({y for _, y in points})

    rectangles = []
    open_spans = {}
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in verticals if low < middle < high)
        spans = set(zip(crossings[0::2], crossings[1::2]))
        for span in list(open_spans):
            if span not in spans:
                rectangles.append((span[0], open_spans.pop(span), span[1], bottom))
        for span in spans:
            open_spans.setdefault(span, bottom)
    for span, bottom in open_spans.items():
        rectangles.append((span[0], bottom, span[1], levels[-1]))
    return sorted(rectangles, key=lambda rectangle: (rectangle[1], rectangle[0]))


def subtract(rectangles, hole):
    """Rectangles minus one rectangular hole."""
    hx1, hy1, hx2, hy2 = hole
    pieces = []
    for x1, y1, x2, y2 in rectangles:
        if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
            pieces.append((x1, y1, x2, y2))
            continue
        if hx1 > x1:
            pieces.append((x1, y1, hx1, y2))
        if hx2 < x2:
            pieces.append((hx2, y1, x2, y2))
        left, right = max(x1, hx1), min(x2, hx2)
        if hy1 > y1:
            pieces.append((left, y1, right, hy1))
        if hy2 < y2:
            pieces.append((left, hy2, right, y2))
    return pieces


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def rect_line(rectangle, dbu):
    return "        RECT " + " ".join(microns(value, dbu) for value in rectangle) + " ;\n"


def routing_layers(tech, top_layer):
    """Routing layers from the lowest up to top_layer."""
    layers = []
    for layer in tech.getLayers():
        if layer.getType() != "ROUTING":
            continue
        layers.append(layer)
        if layer.getName() == top_layer:
            return layers
    raise AbstractError(f"no routing layer {top_layer} in the technology")


def main():
    parser = argparse.ArgumentParser(description="Abstract LEF of a routed block with a polygon outline")
    parser.add_argument("odb", help="the block's final database")
    parser.add_argument("out", help="abstract LEF to write")
    parser.add_argument("--top-layer", required=True, help="highest routing layer that the block uses")
    parser.add_argument("--supply-layer", help="layer whose supply straps become the VDD and VSS pins (default: top layer)")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.odb):
        print(f"FAIL  no database {arguments.odb}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    supply_layer = arguments.supply_layer or arguments.top_layer

    try:
        layers = routing_layers(tech, arguments.top_layer)
        outline = polygon_rectangles(outline_points(block))
    except AbstractError as error:
        print(f"FAIL  {error}")
        return 1
    die = block.getDieArea()

    # Signal pins, as the database places them
    pins = []
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box_tuple(box)))
        if not shapes:
            print(f"FAIL  pin {bterm.getName()} has no shape")
            return 1
        pins.append((bterm.getName(), bterm.getIoType(), "SIGNAL", shapes))

    # Supply pins: the straps of each supply net on the supply layer
    for net in sorted(block.getNets(), key=lambda net: net.getName()):
        if net.getSigType() not in ("POWER", "GROUND") or not net.isSpecial():
            continue
        shapes = []
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != supply_layer:
                    continue
                if wire.getWireShapeType() != "STRIPE":
                    continue
                shapes.append((supply_layer, box_tuple(wire)))
        if not shapes:
            print(f"FAIL  supply net {net.getName()} has no strap on {supply_layer}")
            return 1
        pins.append((net.getName(), "INOUT", net.getSigType(), sorted(shapes, key=lambda shape: (shape[1][1], shape[1][0]))))

    # Obstructions: the outline on every routing layer, less each pin shape
    # and its spacing on that layer, so that pins stay open from outside.
    obstructions = {}
    for layer in layers:
        pieces = list(outline)
        for _, _, _, shapes in pins:
            for name, (x1, y1, x2, y2) in shapes:
                if name != layer.getName():
                    continue
                width = min(x2 - x1, y2 - y1)
                space = layer.getSpacing(width, max(x2 - x1, y2 - y1)) or layer.getSpacing()
                pieces = subtract(pieces, (x1 - space, y1 - space, x2 + space, y2 + space))
        obstructions[layer.getName()] = sorted(pieces, key=lambda rectangle: (rectangle[1], rectangle[0]))

    with open(arguments.out, "w") as lef:
        lef.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n")
        lef.write(f"UNITS\n    DATABASE MICRONS {dbu} ;\nEND UNITS\n\n")
        lef.write(f"MACRO {block.getName()}\n")
        lef.write("  CLASS BLOCK ;\n")
        lef.write(f"  FOREIGN {block.getName()} 0 0 ;\n")
        lef.write("  ORIGIN 0 0 ;\n")
        lef.write(f"  SIZE {microns(die.xMax() - die.xMin(), dbu)} BY {microns(die.yMax() - die.yMin(), dbu)} ;\n")
        for name, direction, use, shapes in pins:
            lef.write(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n")
            lef.write("    PORT\n")
            layer_name = None
            for shape_layer, rectangle in shapes:
                if shape_layer != layer_name:
                    lef.write(f"      LAYER {shape_layer} ;\n")
                    layer_name = shape_layer
                lef.write(rect_line(rectangle, dbu))
            lef.write(f"    END\n  END {name}\n")
        lef.write("  OBS\n")
        lef.write("      LAYER OVERLAP ;\n")
        for rectangle in outline:
            lef.write(rect_line(rectangle, dbu))
        for name, pieces in obstructions.items():
            lef.write(f"      LAYER {name} ;\n")
            for rectangle in pieces:
                lef.write(rect_line(rectangle, dbu))
        lef.write("  END\n")
        lef.write(f"END {block.getName()}\n\nEND LIBRARY\n")

    signals = sum(1 for pin in pins if pin[2] == "SIGNAL")
    print(f"{block.getName()}: {signals} signal pins, "
          + ", ".join(f"{pin[0]} {len(pin[3])} straps" for pin in pins if pin[2] != "SIGNAL")
          + f", outline of {len(outline)} rectangles, obstructions on {', '.join(obstructions)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
