#!/usr/bin/env python3
"""Check a hand-off GDS with KLayout: top cell, cells held once, the cells merged into it, their content and the free notch.

Usage: views_gds_check.py GDS --top NAME --def FINAL.def [--cell NAME[=COUNT] ...] [--same NAME=GDS ...]
"""

import argparse
import re
import sys

import klayout.db as kdb

from gds_unique_cells import MIXED_SHARE, cell_content, layer_names, repeats, signature

LISTED = 20


def die_outline(def_path):
    """DIEAREA of a DEF as a KLayout polygon in microns, with its bounding box."""
    units = None
    with open(def_path) as text:
        for line in text:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            if line.lstrip().startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                break
        else:
            raise ValueError(f"no DIEAREA in {def_path}")
    points = [kdb.DPoint(x / units, y / units) for x, y in zip(numbers[0::2], numbers[1::2])]
    if len(points) == 2:
        box = kdb.DBox(points[0], points[1])
        return kdb.DPolygon(box), box
    polygon = kdb.DPolygon(points)
    return polygon, polygon.bbox()


def layer_counts(layout, cell):
    """Shapes per layer in a cell and everything below it."""
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = 0
        iterator = layout.begin_shapes(cell, index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes:
            counts[(info.layer, info.datatype)] = shapes
    return counts


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="expected name of the one top cell")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the outline")
    parser.add_argument("--cell", action="append", default=[], help="NAME or NAME=COUNT of placements in the top")
    parser.add_argument("--same", action="append", default=[], help="NAME=GDS: the cell equals that GDS's top cell")
    arguments = parser.parse_args()

    failures = []
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"FAIL  {error}")
        print(f"GDS FAIL {arguments.gds}")
        return 1
    dbu = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    print(f"{arguments.gds}: top cells {', '.join(tops)}, {layout.cells()} cells")
    if tops != [arguments.top]:
        failures.append(f"top cells {tops}, expected only {arguments.top}")
        top = layout.cell(arguments.top)
    else:
        top = layout.top_cell()
    if top is None:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"GDS FAIL {arguments.gds}")
        return 1

    # Cells held once
    # A kit cell that the merge took from the kit and again from a block's
    # GDS holds its shapes twice, and a copy under a name of its own has the
    # same shapes and instances as the original.
    layers = layer_names(layout)
    held_once = []
    contents = {}
    for cell in layout.each_cell():
        shapes, instances = cell_content(layout, cell, layers)
        shape_times, shape_share = repeats(shapes)
        instance_times, instance_share = repeats(instances)
        if shape_times > 1:
            held_once.append(f"cell {cell.name} holds its shapes {shape_times} times over")
        elif instance_times > 1:
            held_once.append(f"cell {cell.name} holds its instances {instance_times} times over")
        elif shape_share > MIXED_SHARE or instance_share > MIXED_SHARE:
            held_once.append(f"cell {cell.name} holds {shape_share:.0%} of its shapes more than once, "
                             f"as two different cells merged under one name")
        if cell.is_top() or not (shapes or instances):
            continue
        content = signature(shapes, instances)
        if content in contents:
            pair = sorted([contents[content], cell.name])
            held_once.append(f"cells {pair[0]} and {pair[1]} have the same shapes and instances")
        else:
            contents[content] = cell.name
    if held_once:
        failures += held_once[:LISTED]
        if len(held_once) > LISTED:
            failures.append(f"and {len(held_once) - LISTED} more cells held more than once or copied")
    else:
        print(f"  every cell held once, {len(contents)} with shapes or instances compared")

    # Outline and notch
    outline, bounds = die_outline(arguments.def_path)
    box = top.dbbox()
    inner = top.bbox()
    limits = bounds.to_itype(dbu)
    print(f"  {arguments.top} spans {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}, "
          f"outline {bounds.left:.3f} {bounds.bottom:.3f} {bounds.right:.3f} {bounds.top:.3f}")
    if not limits.contains(inner.p1) or not limits.contains(inner.p2):
        failures.append("layout reaches outside the outline's bounding box")
    outside = kdb.Region(bounds.to_itype(dbu)) - kdb.Region(outline.to_itype(dbu))
    if not outside.is_empty():
        # Shapes that merely touch the outline stay allowed; any area inside the notch is not.
        found = 0
        for index in layout.layer_indexes():
            region = kdb.Region(top.begin_shapes_rec(index)) & outside
            if not region.is_empty():
                info = layout.get_info(index)
                failures.append(f"layer {info.layer}/{info.datatype} has {region.count()} shapes in the notch, "
                                f"{region.area() * dbu * dbu:.3f} um2")
                found += 1
        if not found:
            print(f"  notch {outside.bbox().to_dtype(dbu)} holds no shape")

    # Cells merged in, with content and placement counts
    placements = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placements[name] = placements.get(name, 0) + instance.size()
    for entry in arguments.cell:
        name, _, count = entry.partition("=")
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        counts = layer_counts(layout, cell)
        shapes = sum(counts.values())
        print(f"  {name}: {shapes} shapes on {len(counts)} layers, placed {placements.get(name, 0)} times in {arguments.top}")
        if shapes == 0:
            failures.append(f"cell {name} is empty")
        if count and placements.get(name, 0) != int(count):
            failures.append(f"{name} placed {placements.get(name, 0)} times in {arguments.top}, expected {count}")

    # A merged cell equals the GDS that it came from
    for entry in arguments.same:
        name, _, path = entry.partition("=")
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name} to compare with {path}")
            continue
        other = kdb.Layout()
        other.read(path)
        if len(other.top_cells()) != 1 or other.top_cell().name != name:
            failures.append(f"{path} has top cells {[c.name for c in other.top_cells()]}, expected {name}")
            continue
        # Shapes are compared merged, so that a shape cut differently in the
        # two files still counts as the same.
        if cell.dbbox() != other.top_cell().dbbox():
            failures.append(f"{name} spans {cell.dbbox()} here and {other.top_cell().dbbox()} in {path}")
            continue
        layers = {}
        for target, source in ((layout, cell), (other, other.top_cell())):
            for index in target.layer_indexes():
                info = target.get_info(index)
                layers.setdefault((info.layer, info.datatype), {})[id(target)] = (target, source, index)
        differing = []
        for key, sides in sorted(layers.items()):
            regions = []
            for target in (layout, other):
                if id(target) in sides:
                    _, source, index = sides[id(target)]
                    regions.append(kdb.Region(source.begin_shapes_rec(index)))
                else:
                    regions.append(kdb.Region())
            difference = regions[0] ^ regions[1]
            if not difference.is_empty():
                differing.append(f"{key[0]}/{key[1]} {difference.area() * dbu * dbu:.3f} um2")
        if differing:
            failures.append(f"{name} differs from {path} on " + ", ".join(differing))
        else:
            print(f"  {name} equals the top cell of {path} on {len(layers)} layers")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"GDS FAIL {arguments.gds}")
        return 1
    print(f"GDS PASS {arguments.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
