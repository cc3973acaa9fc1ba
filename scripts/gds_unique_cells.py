#!/usr/bin/env python3
"""Rewrite a GDS so that every cell is held once, for the top's GDS stage.

Usage: gds_unique_cells.py INPUT.gds OUTPUT.gds
"""

import argparse
import collections
import math
import os
import struct
import sys
import tempfile
import time

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_dates import GdsError, fix_dates  # noqa: E402

BGNSTR = 0x0502
STRNAME = 0x0606
ENDLIB = 0x0400

# A cell in which more than this share of its distinct shapes comes more than
# once, though not a whole number of times, is taken as two different cells
# merged under one name. The kit's own cells reach 39% (sg13g2_nor2_2, whose
# drawing repeats some shapes), the SRAM macros' cells 10%.
MIXED_SHARE = 0.5


def shape_key(shape):
    # Texts compare by string and placement alone, because the two SRAM
    # macros' copies of one cell differ in text alignment and nothing else.
    if shape.is_text():
        text = shape.text
        return ("text", text.string, str(text.trans), shape.prop_id and str(shape.properties()))
    return (str(shape), shape.prop_id and str(shape.properties()))


def instance_key(instance):
    return (instance.cell_index, str(instance.cplx_trans), str(instance.a), str(instance.b),
            instance.na, instance.nb, instance.prop_id and str(instance.properties()))


def layer_names(layout):
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()}


def cell_content(layout, cell, layers):
    """Shapes {(layer, key): count} and instances {key: count} of one cell."""
    shapes = collections.Counter()
    for index, layer in layers.items():
        for shape in cell.shapes(index).each():
            shapes[(layer, shape_key(shape))] += 1
    instances = collections.Counter(instance_key(instance) for instance in cell.each_inst())
    return shapes, instances


def repeats(counts):
    """Whole number of times that every item comes, and the share of items that come more than once."""
    if not counts:
        return 0, 0.0
    times = 0
    for count in counts.values():
        times = math.gcd(times, count)
    return times, sum(1 for count in counts.values() if count > 1) / len(counts)


def signature(shapes, instances):
    return (tuple(sorted(shapes.items(), key=repr)), tuple(sorted(instances.items(), key=repr)))


def rename_repeated_structures(data):
    """Give every later definition of a structure name a name of its own.

    KLayout refuses a stream that defines one name twice. References keep
    the first definition. Returns the stream and [(new name, name)].
    """
    out = bytearray()
    defined = collections.Counter()
    renamed = []
    position = 0
    after_begin = False
    while position < len(data):
        if position + 4 > len(data):
            raise GdsError(f"a record header is cut at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise GdsError(f"a record of {length} bytes at byte {position}")
        record = data[position:position + length]
        if kind == STRNAME and after_begin:
            name = record[4:].rstrip(b"\0").decode()
            defined[name] += 1
            if defined[name] > 1:
                new_name = f"{name}$definition{defined[name]}"
                text = new_name.encode()
                text += b"\0" * (len(text) % 2)
                record = struct.pack(">HH", len(text) + 4, STRNAME) + text
                renamed.append((new_name, name))
        after_begin = kind == BGNSTR
        out += record
        position += length
        if kind == ENDLIB:
            out += data[position:]
            break
    return bytes(out), renamed


def keep_once(cell, layers, shapes, instances, shape_times, instance_times):
    """Erase all but one of each group of repeated shapes and instances."""
    shapes_removed = 0
    instances_removed = 0
    if shape_times > 1:
        for index, layer in layers.items():
            left = {}
            surplus = []
            for shape in cell.shapes(index).each():
                key = (layer, shape_key(shape))
                left.setdefault(key, shapes[key] // shape_times)
                if left[key]:
                    left[key] -= 1
                else:
                    surplus.append(shape)
            for shape in surplus:
                cell.shapes(index).erase(shape)
            shapes_removed += len(surplus)
    if instance_times > 1:
        left = {}
        surplus = []
        for instance in cell.each_inst():
            key = instance_key(instance)
            left.setdefault(key, instances[key] // instance_times)
            if left[key]:
                left[key] -= 1
            else:
                surplus.append(instance)
        for instance in surplus:
            instance.delete()
        instances_removed = len(surplus)
    return shapes_removed, instances_removed


def read_layout(path, failures, notes):
    """The layout, with a structure defined more than once in the stream held once."""
    with open(path, "rb") as stream:
        data, renamed = rename_repeated_structures(stream.read())
    layout = kdb.Layout()
    if not renamed:
        layout.read(path)
        return layout
    with tempfile.NamedTemporaryFile(suffix=".gds") as copy:
        copy.write(data)
        copy.flush()
        layout.read(copy.name)
    layers = layer_names(layout)
    for new_name, name in renamed:
        extra = layout.cell(new_name)
        first = layout.cell(name)
        if signature(*cell_content(layout, extra, layers)) != signature(*cell_content(layout, first, layers)):
            failures.append(f"{name} is defined more than once in the stream, and the definitions differ")
            continue
        layout.delete_cell(extra.cell_index())
        notes.append(f"  {name}: defined again in the stream, the same, held once")
    return layout


def main():
    parser = argparse.ArgumentParser(description="Hold every cell of a GDS once")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    start = time.time()
    failures = []
    notes = []
    layout = read_layout(arguments.input, failures, notes)
    layers = layer_names(layout)
    tops = sorted(cell.name for cell in layout.top_cells())
    cells_before = len(list(layout.each_cell()))
    print(f"{arguments.input}: {cells_before} cells, top {', '.join(tops)}")

    repeated = []
    merged = []
    shapes_removed = 0
    instances_removed = 0
    references_moved = 0
    kept = {}
    copies = []

    # Children come first, so that a parent's instances already point at the
    # kept cells when its content is compared. The order is taken once,
    # because moving references changes the hierarchy under the iterator.
    for index in list(layout.each_cell_bottom_up()):
        cell = layout.cell(index)
        shapes, instances = cell_content(layout, cell, layers)
        shape_times, shape_share = repeats(shapes)
        instance_times, instance_share = repeats(instances)

        # Copies merged under one name
        if shape_times > 1 or instance_times > 1:
            removed = keep_once(cell, layers, shapes, instances, shape_times, instance_times)
            shapes_removed += removed[0]
            instances_removed += removed[1]
            repeated.append((cell.name, max(shape_times, instance_times), *removed))
            shapes, instances = cell_content(layout, cell, layers)
        elif shape_share > MIXED_SHARE or instance_share > MIXED_SHARE:
            failures.append(f"{cell.name}: {shape_share:.0%} of its distinct shapes and {instance_share:.0%} of its "
                            f"instances come more than once, though not a whole number of times, so two different "
                            f"cells of this name were merged")
            continue

        # Copies under other names
        if cell.is_top() or not (shapes or instances):
            continue
        content = signature(shapes, instances)
        if content not in kept:
            kept[content] = index
            continue
        target = kept[content]
        references = [instance for parent in cell.each_parent_cell()
                      for instance in layout.cell(parent).each_inst() if instance.cell_index == index]
        for instance in references:
            instance.cell_index = target
        references_moved += len(references)
        merged.append((cell.name, layout.cell(target).name, len(references)))
        copies.append(index)

    # A copy that is still placed would take its instances with it.
    for index in copies:
        cell = layout.cell(index)
        if cell.parent_cells():
            failures.append(f"{cell.name} is still placed in {cell.parent_cells()} cells after its references were moved")
        else:
            layout.delete_cell(index)

    after = sorted(cell.name for cell in layout.top_cells())
    if after != tops:
        failures.append(f"top cells {', '.join(after)} after the rewrite, {', '.join(tops)} before")

    for note in notes:
        print(note)
    for name, times, shape_count, instance_count in repeated:
        print(f"  {name}: held {times} times over, {shape_count} shapes and {instance_count} instances removed")
    for name, target, count in merged:
        print(f"  {name}: equal to {target}, {count} references moved to it")
    print(f"  {len(notes)} structures defined again in the stream, {len(repeated)} cells held more than once "
          f"({shapes_removed} shapes and {instances_removed} instances removed), {len(merged)} cells merged into "
          f"an equal cell ({references_moved} references moved), {cells_before} cells before and "
          f"{len(list(layout.each_cell()))} after")

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"GDS UNIQUE FAIL {arguments.input}, nothing written")
        return 1

    # Dates as the flow writes them, so that a rebuild gives the same bytes
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    options.gds2_write_timestamps = False
    partial = arguments.output + ".partial"
    layout.write(partial, options)
    try:
        with open(partial, "rb") as stream:
            data, _ = fix_dates(stream.read())
    except GdsError as error:
        os.remove(partial)
        print(f"FAIL  {partial}: {error}")
        return 1
    with open(partial, "wb") as stream:
        stream.write(data)
    os.replace(partial, arguments.output)
    print(f"GDS UNIQUE PASS {arguments.output} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
