#!/usr/bin/env python3
"""Write the scan chain description of a final database for chip integration.

Usage: scan_chains.py FINAL.odb OUT.txt [--block MASTER=DESCRIPTION ...] SCAN_IN:SCAN_OUT:CLOCK [...]

A chain that reaches the scan input of a hardened block goes on from the
block's scan output, and the block's own description gives its length.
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
from check_floorplan import loads_through_buffers  # noqa: E402


class ChainError(Exception):
    pass


def read_description(master, path):
    """Chains of a hardened block as {scan_in: (scan_out, length)}, from the file this script wrote for it."""
    if not os.path.isfile(path):
        raise ChainError(f"no description {path} for {master}")
    chains = {}
    with open(path) as description:
        first = description.readline().split()
        if first[:4] != ["#", "scan", "chains", "of"] or len(first) < 5 or first[4].rstrip(",") != master:
            raise ChainError(f"{path} does not describe {master}")
        for line in description:
            words = line.split()
            if not words or words[0] != "chain":
                continue
            if len(words) != 7 or words[3] != "clock" or words[5] != "length" or not words[6].isdigit():
                raise ChainError(f"{path}: unreadable chain line: {line.strip()}")
            if words[1] in chains:
                raise ChainError(f"{path}: two chains start at {words[1]}")
            chains[words[1]] = (words[2], int(words[6]))
    if not chains:
        raise ChainError(f"{path} holds no chain")
    return chains


def next_element(block, stops, scan_out, descriptions):
    """The one scan element that a chain net reaches, or None at the scan output port."""
    candidates = [("flop", inst) for kind, inst in stops if kind == "flop"]
    entered = []
    for kind, name in stops:
        if kind != "block":
            continue
        instance, pin = name.rsplit("/", 1)
        entered.append((instance, pin))
        if pin in descriptions.get(instance, {}):
            candidates.append(("block", (instance, pin)))
    if len(candidates) > 1:
        names = [item.getName() if kind == "flop" else "/".join(item) for kind, item in candidates[:3]]
        raise ChainError(f"forks into {len(candidates)} scan inputs ({', '.join(names)})")
    if candidates:
        return candidates[0]
    if ("port", scan_out) in stops:
        return None

    # Functional loads on a block are normal along a chain, but a chain that
    # reaches nothing else must not be taken as ending there.
    reached = [f"{instance}/{pin}" for instance, pin in entered] + [name for kind, name in stops if kind == "port"]
    if not reached:
        raise ChainError("reaches no scan input")
    message = f"reaches {', '.join(reached[:3])} but no known scan input nor {scan_out}"
    undescribed = sorted({block.findInst(instance).getMaster().getName()
                          for instance, _ in entered if instance not in descriptions})
    if undescribed:
        message += f" (no description of {', '.join(undescribed)})"
    raise ChainError(message)


def trace(block, scan_in, scan_out, descriptions):
    """Elements of one chain from its scan input to its scan output, as (name, length) pairs."""
    bterm = block.findBTerm(scan_in)
    if bterm is None or bterm.getNet() is None:
        raise ChainError(f"no net on {scan_in}")
    output = block.findBTerm(scan_out)
    if output is None or output.getIoType() != "OUTPUT":
        raise ChainError(f"no output port {scan_out}")
    net = bterm.getNet()
    order = []
    seen = set()
    length = 0
    while True:
        try:
            element = next_element(block, loads_through_buffers(net), scan_out, descriptions)
        except ChainError as error:
            raise ChainError(f"after {length} flops, {error}") from None
        if element is None:
            return order
        kind, item = element

        if kind == "flop":
            name = item.getName()
            if name in seen:
                raise ChainError(f"loop at {name}")
            seen.add(name)
            order.append((name, 1))
            length += 1
            net = item.findITerm("Q").getNet()
            if net is None:
                raise ChainError(f"{name} drives nothing")
            continue

        instance_name, pin = item
        if instance_name in seen:
            raise ChainError(f"loop at {instance_name}")
        seen.add(instance_name)
        instance = block.findInst(instance_name)
        master = instance.getMaster().getName()
        block_out, block_length = descriptions[instance_name][pin]
        order.append((f"{instance_name} ({master} {pin} -> {block_out}, {block_length} flops)", block_length))
        length += block_length
        iterm = instance.findITerm(block_out)
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            raise ChainError(f"{instance_name}/{block_out} drives nothing")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[2].removeprefix("Usage: "))
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("chains", nargs="+", metavar="SCAN_IN:SCAN_OUT:CLOCK")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DESCRIPTION")
    arguments = parser.parse_intermixed_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()

    # Hardened blocks by instance
    try:
        by_master = {}
        for option in arguments.block:
            master, separator, path = option.partition("=")
            if not separator or not master or not path:
                raise ChainError(f"--block {option}: expected MASTER=DESCRIPTION")
            by_master[master] = read_description(master, path)
    except ChainError as error:
        print(f"FAIL  {error}")
        return 1
    descriptions = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() and master.getName() in by_master:
            descriptions[inst.getName()] = by_master[master.getName()]

    lines = [f"# scan chains of {block.getName()}, written by scripts/scan_chains.py from {os.path.basename(arguments.odb)}",
             "# shift with test_mode = 1 and scan_en = 1; the first flop listed is nearest the scan input",
             ""]
    failed = False
    through_blocks = False
    for chain in arguments.chains:
        fields = chain.split(":")
        if len(fields) != 3 or not all(fields):
            print(f"FAIL  chain {chain}: expected SCAN_IN:SCAN_OUT:CLOCK")
            failed = True
            continue
        scan_in, scan_out, clock = fields
        try:
            order = trace(block, scan_in, scan_out, descriptions)
        except ChainError as error:
            print(f"FAIL  chain {scan_in}: {error}")
            failed = True
            continue

        length = sum(count for _, count in order)
        summary = f"{length} flops on {clock}"
        if length != len(order):
            through_blocks = True
            summary += f", {len(order)} element" + ("s" if len(order) > 1 else "")
        print(f"PASS  chain {scan_in} -> {scan_out}: {summary}")
        lines.append(f"chain {scan_in} {scan_out} clock {clock} length {length}")
        position = 0
        for name, count in order:
            lines.append(f"  {position} {name}")
            position += count
        lines.append("")
    if failed:
        return 1

    # A block's number is the shift position of its first flop, so the
    # numbers after it jump by the block's length.
    if through_blocks:
        lines.insert(2, "# a block entry stands for the block's own chain, listed in its own description")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
