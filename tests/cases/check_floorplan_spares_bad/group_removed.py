#!/usr/bin/env python3
"""Copies a placed database without the spare group whose loss leaves the most logic cells out of reach."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__] + sys.argv[1:])

import check_floorplan as check

if len(sys.argv) != 3:
    print("usage: group_removed.py PLACED.odb COPY.odb")
    sys.exit(2)

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
units = block.getDefUnits()
groups = check.spare_groups(block)
cells = check.logic_cells(block)

# Cells out of reach with each group removed in turn
uncovered = {}
for number in groups:
    others = {key: members for key, members in groups.items() if key != number}
    reach = check.group_reach(cells, others, units) if others else [(float("inf"), None)] * len(cells)
    uncovered[number] = sum(distance > check.SPARE_REACH_UM for distance, _ in reach)
if not uncovered or max(uncovered.values()) == 0:
    print(f"no group to remove: {len(groups)} spare groups, and no removal leaves a logic cell out of reach")
    sys.exit(1)

# The flow marks spare cells and tie nets dont_touch, which destroy refuses.
number = max(uncovered, key=uncovered.get)
for inst in groups[number]:
    inst.setDoNotTouch(False)
for net in list(block.getNets()):
    if net.getName().startswith(f"spare_{number}_tie_"):
        net.setDoNotTouch(False)
        odb.dbNet.destroy(net)
for inst in groups[number]:
    odb.dbInst.destroy(inst)
odb.write_db(db, sys.argv[2])
print(f"group {number} removed from {sys.argv[1]}, {uncovered[number]} logic cells out of reach")
