#!/usr/bin/env python3
"""Add antenna areas to the signal pins of a hardened block's abstract LEF.

Usage: lef_antenna.py FINAL.odb ABSTRACT.lef OUT.lef [--block BLOCK.lef ...] [--table PINS.tsv]

write_abstract_lef gives a block's pins no antenna data, so the level above
checks the nets that cross the block's edge against nothing. Each signal pin
gets the gate and diffusion areas of the cell pins on its net inside the
block, taken from the cell LEF data held in the database. A net that ends on
a hardened block's pin inside takes that block's values from its own LEF
given with --block, which this script wrote for it.
"""

import argparse
import os
import re
import sys
import tempfile

try:
    import odb
except ImportError:
    # The database API exists only inside OpenROAD's own interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__] + sys.argv[1:])


class AntennaError(Exception):
    pass


def largest(entries):
    """Largest area of a list of (area, layer) entries, as check_antennas reads them."""
    return max((area for area, _ in entries), default=0.0)


def pin_areas(mterm):
    """Gate and diffusion area of one master pin, in um2."""
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = largest(mterm.getDefaultAntennaModel().getGateArea())
    return gate, largest(mterm.getDiffArea())


def read_blocks(db, paths):
    """Pin areas of hardened blocks as {master: {pin: (gate, diff)}}, from their LEFs with antenna data."""
    blocks = {}
    if not paths:
        return blocks

    # Read the blocks into a database of their own, over the same technology,
    # so that they don't meet the masters of the same name in the design.
    own = odb.dbDatabase.create()
    with tempfile.TemporaryDirectory() as folder:
        tech_lef = os.path.join(folder, "tech.lef")
        odb.write_tech_lef(db.getTech(), tech_lef)

        # write_tech_lef leaves out the VERSION line, which the reader warns about
        with open(tech_lef) as tech:
            text = tech.read()
        with open(tech_lef, "w") as tech:
            tech.write("VERSION 5.8 ;\n" + text)
        odb.read_lef(own, tech_lef)
    if own.getTech() is None or not own.getTech().getLayers():
        raise AntennaError("could not read back the technology of the database")
    for path in paths:
        if not os.path.isfile(path):
            raise AntennaError(f"no block LEF {path}")
        library = odb.read_lef(own, path)
        if library is None:
            raise AntennaError(f"could not read block LEF {path}")
        for master in library.getMasters():
            blocks[master.getName()] = {mterm.getName(): pin_areas(mterm) for mterm in master.getMTerms()}
    return blocks


def net_areas(net, blocks, database_blocks):
    """Summed gate and diffusion area of the cell pins on a net, with the pins that carry no data.

    Hardened blocks whose values come from the database go into database_blocks.
    """
    gate_total = 0.0
    diff_total = 0.0
    missing = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        master = mterm.getMaster().getName()
        if master in blocks:
            if mterm.getName() not in blocks[master]:
                missing.append(f"{iterm.getInst().getName()}/{mterm.getName()} (no such pin in the LEF of {master})")
                continue
            gate, diff = blocks[master][mterm.getName()]
        else:
            gate, diff = pin_areas(mterm)
            if mterm.getMaster().isBlock():
                database_blocks.add(master)

        # An input needs a gate area, or a diffusion area where it is a diode.
        # An output needs the diffusion area of its driver.
        direction = mterm.getIoType()
        found = diff > 0 if direction == "OUTPUT" else gate > 0 or diff > 0
        if not found:
            missing.append(f"{iterm.getInst().getName()}/{mterm.getName()} ({master}, {direction})")
            continue

        if direction == "INPUT":
            gate_total += gate
        diff_total += diff
    return gate_total, diff_total, missing


def parse_pins(lines):
    """Pins of the one macro in a LEF, as a list of (name, direction, use, line of insertion)."""
    macros = [line.split()[1] for line in lines if re.match(r"\s*MACRO\s", line)]
    if len(macros) != 1:
        raise AntennaError(f"the abstract holds {len(macros)} macros, expected one")

    pins = []
    name = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN" and name is None:
            name, direction, use, insert, antenna = words[1], None, "SIGNAL", number + 1, False
        elif name is None:
            continue
        elif words[0] == "DIRECTION":
            direction = words[1]
            insert = number + 1
        elif words[0] == "USE":
            use = words[1]
            insert = number + 1
        elif words[0].startswith("ANTENNA"):
            antenna = True
        elif words[0] == "END" and words[1:] == [name]:
            if antenna:
                raise AntennaError(f"pin {name} already has antenna data")
            pins.append((name, direction, use, insert))
            name = None
    if name is not None:
        raise AntennaError(f"pin {name} has no END")
    return macros[0], pins


def area_text(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Add antenna areas to a hardened block's abstract LEF")
    parser.add_argument("odb", help="the block's final database")
    parser.add_argument("lef", help="the block's abstract from write_abstract_lef")
    parser.add_argument("out", help="the abstract with antenna data")
    parser.add_argument("--block", action="append", default=[],
                        help="LEF with antenna data of a hardened block placed inside")
    parser.add_argument("--table", help="file for the areas of every pin")
    arguments = parser.parse_args()

    for path in (arguments.odb, arguments.lef):
        if not os.path.isfile(path):
            print(f"FAIL  no file {path}")
            return 1
    with open(arguments.lef) as abstract:
        lines = abstract.read().splitlines(keepends=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()

    try:
        macro, pins = parse_pins(lines)
        if macro != block.getName():
            raise AntennaError(f"the abstract is of {macro}, the database of {block.getName()}")
        blocks = read_blocks(db, arguments.block)
    except AntennaError as error:
        print(f"FAIL  {error}")
        return 1

    database_blocks = set()
    failures = []
    insertions = {}
    rows = []
    for name, direction, use, insert in pins:
        if use in ("POWER", "GROUND"):
            continue
        bterm = block.findBTerm(name)
        if bterm is None:
            failures.append(f"pin {name}: not a port of {block.getName()}")
            continue
        if direction != bterm.getIoType():
            failures.append(f"pin {name}: {direction} in the LEF, {bterm.getIoType()} in the database")
            continue
        net = bterm.getNet()
        if net is None:
            failures.append(f"pin {name}: no net")
            continue
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if direction not in ("INPUT", "OUTPUT"):
            failures.append(f"pin {name}: {direction} signal pins are not supported")
            continue
        if not net.getITerms():
            failures.append(f"pin {name}: net {net.getName()} reaches no cell pin")
            continue

        gate, diff, missing = net_areas(net, blocks, database_blocks)
        if missing:
            failures.append(f"pin {name}: no antenna data on " + ", ".join(missing))
            continue
        if direction == "INPUT" and gate == 0 and diff == 0:
            failures.append(f"pin {name}: no gate or diffusion on net {net.getName()}")
            continue
        if direction == "OUTPUT" and diff == 0:
            failures.append(f"pin {name}: no driver on net {net.getName()}")
            continue

        # A plain area without LAYER counts on every layer, which is how
        # check_antennas reads it in any case.
        text = []
        if diff > 0:
            text.append(f"    ANTENNADIFFAREA {area_text(diff)} ;\n")
        if gate > 0:
            text.append("    ANTENNAMODEL OXIDE1 ;\n")
            text.append(f"      ANTENNAGATEAREA {area_text(gate)} ;\n")
        insertions[insert] = text
        rows.append((name, direction, gate, diff, len(net.getITerms())))

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"FAIL  {macro}: {len(failures)} of its signal pins without antenna data")
        return 1

    with open(arguments.out, "w") as out:
        for number, line in enumerate(lines):
            out.writelines(insertions.get(number, []))
            out.write(line)

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("pin\tdirection\tgate_um2\tdiff_um2\tcell_pins\n")
            for name, direction, gate, diff, count in rows:
                table.write(f"{name}\t{direction}\t{area_text(gate)}\t{area_text(diff)}\t{count}\n")

    inputs = [row for row in rows if row[1] == "INPUT"]
    outputs = [row for row in rows if row[1] == "OUTPUT"]
    print(f"PASS  {macro}: {len(rows)} signal pins with antenna data, {len(inputs)} inputs and {len(outputs)} outputs")
    if inputs:
        gates = [row[2] for row in inputs]
        print(f"      input gate area {min(gates):.4f} to {max(gates):.4f} um2, "
              f"{sum(1 for row in inputs if row[3] > 0)} inputs with diffusion")
    if outputs:
        diffs = [row[3] for row in outputs]
        print(f"      output diffusion area {min(diffs):.4f} to {max(diffs):.4f} um2, "
              f"{sum(1 for row in outputs if row[2] > 0)} outputs with gates inside")
    if database_blocks:
        print("      block pins read from the database: " + ", ".join(sorted(database_blocks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
