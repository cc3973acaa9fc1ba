#!/usr/bin/env python3
"""Bad copy of the hand-off top GDS for make views-bad: two cells held twice over."""

import sys

import klayout.db as kdb

DOUBLED_CELL = "sg13g2_inv_1"
COPIED_CELL = "sg13g2_buf_1"


def main():
    source, out, expected = sys.argv[1:4]
    layout = kdb.Layout()
    layout.read(source)

    # The merge's fault: every shape of one kit cell a second time
    doubled = layout.cell(DOUBLED_CELL)
    if doubled is None:
        sys.exit(f"no cell {DOUBLED_CELL} in {source}")
    for index in layout.layer_indexes():
        shapes = doubled.shapes(index)
        for shape in list(shapes.each()):
            shapes.insert(shape)

    # A copy under another name, which every second reference uses
    original = layout.cell(COPIED_CELL)
    if original is None:
        sys.exit(f"no cell {COPIED_CELL} in {source}")
    copy = layout.create_cell(COPIED_CELL + "$1")
    copy.copy_shapes(original)
    references = [instance for parent in original.each_parent_cell()
                  for instance in layout.cell(parent).each_inst() if instance.cell_index == original.cell_index()]
    for instance in references[::2]:
        instance.cell_index = copy.cell_index()
    if len(references) < 2:
        sys.exit(f"{COPIED_CELL} is placed {len(references)} times in {source}")

    options = kdb.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(out, options)
    with open(expected, "w") as handle:
        handle.write(f"cell {DOUBLED_CELL} holds its shapes 2 times over\n")
        handle.write(f"cells {COPIED_CELL} and {COPIED_CELL}$1 have the same shapes and instances\n")
        handle.write("GDS FAIL\n")


if __name__ == "__main__":
    main()
