#!/usr/bin/env python3
"""List the registers of a new synthesis that are new or whose next state differs from the base synthesis.

Usage: eco/changed.py BASE.v NEW.v OUT.txt --top NAME --liberty FILE [FILE ...]
"""

import argparse
import os
import re
import subprocess
import sys

# Both netlists are cut at every flop, latch, clock gate, memory and
# hardened block. Each such instance's outputs become inputs of the cut
# netlist and its input pins become outputs, named INSTANCE.PIN, and every
# other net gets a private name, so that equiv_make pairs only the cut
# points and the ports. Every output pin is then proved equal, or not, as
# a function of the shared inputs. A register whose pins all prove equal
# loads the same value as in the base from the same state, so an ECO that
# rebuilds the listed pins' cones gives the new netlist register by
# register. The kit's cells take their function from the Liberty files,
# and cells without one (clock gates, memories, blocks) stay whole.
PREPARE = """\
read_verilog {netlist}
setattr -mod -unset keep_hierarchy *
{blackboxes}
{functions}
setattr -mod -set keep_hierarchy 1 t:$_DFF* t:$_DLATCH* %u %m
hierarchy -top {top}
flatten -noscopeinfo -separator /
expose -evert c:* t:$* %d
rename -hide
rename -top {side}
hierarchy -top {side}
write_rtlil {output}
"""

# Synthesis names a flop after its RTL signal and appends its kind after a
# $ sign, which can differ between two syntheses of one register.
FLOP_KIND = re.compile(r"(\\\S+?)\$_[A-Z0-9_]+_(\.[A-Za-z0-9_]+)(?=\s|$)")
PORT = re.compile(r"^  wire (?:width (\d+) )?(?:\S+ )*?(input|output|inout) \d+ \\(\S+)$")
UNPROVEN = re.compile(r"^  Unproven \$equiv \S+: \\(\S+)_gold\b")
TOTAL = re.compile(r"^Found (\d+) \$equiv cells in equiv:$")


def yosys(script, log):
    with open(log + ".ys", "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", log + ".ys"], stdout=subprocess.DEVNULL,
                            stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.exit(f"changed: yosys failed, see {log}\n{result.stderr[-2000:]}")


def cut(side, netlist, top, liberty, work):
    """Write the cut netlist of one side as RTLIL with the flop kinds dropped, and return its ports."""
    output = os.path.join(work, side + ".il")
    blackboxes = "\n".join(f"read_liberty -lib {path}" for path in liberty)
    functions = "\n".join(f"read_liberty -overwrite -ignore_miss_func -ignore_buses {path}" for path in liberty)
    yosys(PREPARE.format(netlist=netlist, top=top, side=side, output=output, blackboxes=blackboxes,
                         functions=functions), os.path.join(work, side + ".log"))
    with open(output) as handle:
        text = FLOP_KIND.sub(r"\1\2", handle.read())
    with open(output, "w") as handle:
        handle.write(text)

    ports = {}
    module = None
    for line in text.splitlines():
        if line.startswith("module "):
            module = line.split()[1]
        match = PORT.match(line)
        if module != "\\" + side or not match:
            continue
        width, direction, name = match.groups()
        if direction == "inout":
            sys.exit(f"changed: {name} in the {side} netlist is an inout pin")
        if name in ports:
            sys.exit(f"changed: two pins named {name} in the {side} netlist")
        ports[name] = (direction, int(width or 1))
    if not ports:
        sys.exit(f"changed: no ports in the {side} netlist")
    return ports


def owner(port):
    """Instance and pin of a cut point, or (None, port) for a port of the top."""
    if "." not in port:
        return None, port
    return tuple(port.rsplit(".", 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    work = os.path.splitext(args.out)[0] + "_work"
    os.makedirs(work, exist_ok=True)
    base = cut("base", args.base, args.top, args.liberty, work)
    new = cut("new", args.new, args.top, args.liberty, work)

    # Pins that one side lacks are added to it unconnected, so that
    # equiv_make sees one interface. Such an output never proves equal.
    script = [f"read_rtlil {os.path.join(work, 'base.il')}", f"read_rtlil {os.path.join(work, 'new.il')}"]
    for side, own, other in (("base", base, new), ("new", new, base)):
        script.append(f"cd {side}")
        for name, (direction, width) in sorted(other.items()):
            if name not in own:
                script.append(f"add -{direction} {name} {width}")
        script.append("cd ..")
    status = os.path.join(work, "status.txt")
    script += ["equiv_make base new equiv", "hierarchy -top equiv", "equiv_simple",
               f"tee -q -o {status} equiv_status"]
    yosys("\n".join(script) + "\n", os.path.join(work, "compare.log"))

    total = None
    unproven = set()
    with open(status) as handle:
        for line in handle:
            match = TOTAL.match(line.rstrip())
            if match:
                total = int(match.group(1))
            match = UNPROVEN.match(line.rstrip())
            if match:
                unproven.add(match.group(1))
    outputs = {name for name, (direction, _) in base.items() if direction == "output"}
    outputs |= {name for name, (direction, _) in new.items() if direction == "output"}
    if total is None or total < len(outputs):
        sys.exit(f"changed: equiv_status names {total} $equiv cells for {len(outputs)} pins, see {status}")

    base_instances = {owner(name)[0] for name in base} - {None}
    new_instances = {owner(name)[0] for name in new} - {None}
    changed = {}
    ports = []
    for name in sorted(unproven & outputs):
        instance, pin = owner(name)
        if instance is None:
            ports.append(pin)
        elif instance in base_instances and instance in new_instances:
            changed.setdefault(instance, []).append(pin)

    rows = [("new", name) for name in sorted(new_instances - base_instances)]
    rows += [("changed", name, *pins) for name, pins in sorted(changed.items())]
    rows += [("removed", name) for name in sorted(base_instances - new_instances)]
    rows += [("port", name) for name in ports]
    with open(args.out, "w") as handle:
        handle.write(f"# Written by eco/changed.py from {args.base} and {args.new}\n")
        for row in rows:
            handle.write(" ".join(row) + "\n")

    kinds = [row[0] for row in rows]
    print(f"changed: {len(outputs)} pins compared, {len(unproven & outputs)} differ")
    print(f"changed: {kinds.count('new')} new, {kinds.count('changed')} changed, "
          f"{kinds.count('removed')} removed, {kinds.count('port')} ports")
    for row in rows:
        print("changed: " + " ".join(row))


if __name__ == "__main__":
    main()
