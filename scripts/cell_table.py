#!/usr/bin/env python3
"""Cells of a final database by kind, for the run records."""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    # The database API exists only inside OpenROAD's own interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__] + sys.argv[1:])

KINDS = ["registers", "logic", "hold delay", "spare", "antenna", "fill", "tap"]


def kind_of(inst):
    master = inst.getMaster()
    name = master.getName()
    kind = master.getType()
    if inst.getName().startswith("spare_"):
        return "spare"
    if kind in ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP"):
        return {"CORE_SPACER": "fill", "CORE_ANTENNACELL": "antenna", "CORE_WELLTAP": "tap"}[kind]
    if name.startswith("sg13g2_decap"):
        return "fill"
    if name.startswith("sg13g2_dlygate"):
        return "hold delay"
    if master.isSequential():
        return "registers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    count = dict.fromkeys(KINDS, 0)
    area = dict.fromkeys(KINDS, 0.0)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        kind = kind_of(inst)
        count[kind] += 1
        area[kind] += master.getWidth() * master.getHeight() / units ** 2

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
    macros = sum(i.getMaster().getWidth() * i.getMaster().getHeight() / units ** 2
                 for i in block.getInsts() if i.getMaster().isBlock())
    standard = sum(area[kind] for kind in KINDS if kind not in ("fill", "tap"))
    print(f"cells of {args.label or args.odb}")
    print(f"{'kind':<12} {'cells':>8} {'um2':>12}")
    for kind in KINDS:
        print(f"{kind:<12} {count[kind]:>8} {area[kind]:>12.1f}")
    print(f"{'standard':<12} {sum(count[k] for k in KINDS if k not in ('fill', 'tap')):>8} {standard:>12.1f}")
    if macros == 0:
        without = standard - area["spare"]
        print(f"utilization {standard / core_area:.2%} of the core's {core_area:.0f} um2, "
              f"{without / core_area:.2%} without spares")
    print(f"spare share {area['spare'] / standard:.2%} of the standard-cell area")


main()
