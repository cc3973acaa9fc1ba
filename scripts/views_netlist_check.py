#!/usr/bin/env python3
"""Check the hand-off netlists of a final database: module, ports, instance counts and supply pins.

Usage: views_netlist_check.py FINAL.odb LOGICAL.v POWERED.v
"""

import os
import re
import sys

try:
    import odb
except ImportError:
    # The database API exists only inside OpenROAD's own interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__] + sys.argv[1:])


def read_netlist(path, masters):
    """Module names, port names and instances as {name: [connected pins]} of a flat netlist."""
    with open(path) as file:
        text = file.read()
    modules = re.findall(r"^module\s+(\S+)", text, re.MULTILINE)
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    ports = {word.strip() for word in header.group(1).split(",")} if header else set()
    instances = {}
    for found in re.finditer(r"^ (\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        if found.group(1) in masters:
            pins = re.findall(r"\.(\\\S+ |\w+)\s*\(", found.group(3))
            instances[found.group(2).strip()] = (found.group(1), {pin.strip().lstrip("\\") for pin in pins})
    return modules, ports, instances


def main():
    design_path, logical_path, powered_path = sys.argv[1:4]
    failures = []
    for path in (design_path, logical_path, powered_path):
        if not os.path.isfile(path):
            print(f"FAIL  no file {path}")
            print("NETLIST FAIL")
            return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, design_path)
    block = db.getChip().getBlock()
    insts = list(block.getInsts())
    masters = {inst.getMaster().getName() for inst in insts}

    def signal_pins(master):
        return [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]

    logical_count = sum(1 for inst in insts if signal_pins(inst.getMaster()))
    ports = {bterm.getName().split("[")[0] for bterm in block.getBTerms()}
    supplies = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")}

    for path, powered in ((logical_path, False), (powered_path, True)):
        modules, found_ports, instances = read_netlist(path, masters)
        wanted_ports = ports if powered else ports - supplies
        wanted_count = len(insts) if powered else logical_count
        if modules != [block.getName()]:
            failures.append(f"{path}: modules {modules}, expected {block.getName()} alone")
        if found_ports != wanted_ports:
            failures.append(f"{path}: ports differ from the database: {sorted(found_ports ^ wanted_ports)[:10]}")
        if len(instances) != wanted_count:
            failures.append(f"{path}: {len(instances)} instances, the database has {wanted_count}")
        if powered:
            supply_pins = {inst.getMaster().getName(): {mterm.getName() for mterm in inst.getMaster().getMTerms()
                                                        if mterm.getSigType() in ("POWER", "GROUND")} for inst in insts}
            unpowered = [name for name, (master, pins) in instances.items() if not supply_pins[master] <= pins]
            if unpowered:
                failures.append(f"{path}: {len(unpowered)} instances without VDD and VSS, such as {unpowered[0]}")
        print(f"  {path}: {block.getName()}, {len(found_ports)} ports, {len(instances)} instances")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"NETLIST FAIL {block.getName()}")
        return 1
    print(f"NETLIST PASS {block.getName()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
