#!/usr/bin/env python3
"""Scan shift simulation of the fts_top and fts_tile netlists through all six chains."""

import argparse
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LIBERTY = f"{PLATFORM}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MEMORIES = [
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
HERE = os.path.dirname(os.path.abspath(__file__))

STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$")
# Spare flops hold their clock, scan and reset pins low and are in no chain.
SPARE = re.compile(r"^spare_\d\d_")


def netlist_of(level, run, signoff, views):
    """Sign-off's final netlist, unless the flow's database is newer and has been exported."""
    final = f"{signoff}/{run}/layout/final.v"
    source = f"{views}/{level}/source.txt"
    database = open(source).readline().strip() if os.path.isfile(source) else ""
    exported = database and os.path.isfile(database) and os.path.isfile(f"{views}/{level}/final.v")
    if os.path.isfile(final) and not (exported and os.path.getmtime(database) > os.path.getmtime(final)):
        return final, f"from sign-off's final netlist {final}"
    if exported:
        return f"{views}/{level}/final.v", f"exported from {database}"
    raise SystemExit(f"SCAN FAIL {level}: no netlist under {signoff}/{run}/layout or {views}/{level}")


def read_netlist(path):
    """Cells as (type, name, {pin: net}) and the nets that assignments join."""
    cells = []
    aliases = {}
    for statement in open(path).read().split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[match.group(1).strip()] = match.group(2).strip()
            continue
        match = STATEMENT.match(statement)
        if match:
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3) + " ")}
            cells.append((match.group(1), match.group(2), pins))
    return cells, aliases


def clock_source(net, drivers, aliases):
    """The port that clocks a net, through buffers, inverters and clock gates."""
    for _ in range(200):
        net = aliases.get(net, net)
        if net in ("clk", "ring_clk"):
            return net
        if net not in drivers:
            return None
        cell, pins = drivers[net]
        if cell.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
            net = pins.get("A")
        elif cell.startswith("sg13g2_slgcp_"):
            net = pins.get("CLK")
        else:
            return None
    return None


def chain_lengths(top_path, tile_path):
    """Expected flops per chain: every tile flop, and the top's flops by clock."""
    tile_cells, _ = read_netlist(tile_path)
    tile_flops = sum(1 for cell, name, _ in tile_cells if cell.startswith("sg13g2_sdf") and not SPARE.match(name))

    top_cells, aliases = read_netlist(top_path)
    drivers = {}
    for cell, _, pins in top_cells:
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)
    by_clock = {"clk": 0, "ring_clk": 0}
    for cell, name, pins in top_cells:
        if not cell.startswith("sg13g2_sdf") or SPARE.match(name):
            continue
        source = clock_source(pins.get("CLK", ""), drivers, aliases)
        if source is None:
            raise SystemExit(f"SCAN FAIL {name} has a clock from neither clk nor ring_clk")
        by_clock[source] += 1
    if not tile_flops or not by_clock["clk"] or not by_clock["ring_clk"]:
        raise SystemExit(f"SCAN FAIL empty chain: tile {tile_flops}, top {by_clock}")
    return [tile_flops] * 4 + [by_clock["clk"], by_clock["ring_clk"]]


def described_lengths(path):
    """Length of each chain in a scan chain description, by its scan_in bit."""
    if not os.path.isfile(path):
        raise SystemExit(f"SCAN FAIL no chain description {path}")
    lengths = {}
    for line in open(path):
        if not line.startswith("chain "):
            continue
        match = re.match(r"^chain scan_in\[(\d)\] scan_out\[\1\] clock (\w+) length (\d+)$", line.strip())
        if not match:
            raise SystemExit(f"SCAN FAIL unparsed line in {path}: {line.strip()}")
        lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--views", default="build/checks/views")
    parser.add_argument("--out", default="build/checks/scan_sim")
    parser.add_argument("--top-run", default="fts_top", help="the top's sign-off run under --signoff")
    parser.add_argument("--chains", help="a scan chain description whose lengths the netlist must match")
    parser.add_argument("--edit-tile", help="a sed script applied to a copy of the tile netlist")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    top, top_origin = netlist_of("fts_top", args.top_run, args.signoff, args.views)
    tile, tile_origin = netlist_of("fts_tile", "fts_tile", args.signoff, args.views)
    print(f"scan sim: fts_top {top_origin}")
    print(f"scan sim: fts_tile {tile_origin}")
    if args.edit_tile:
        edited = os.path.join(args.out, "fts_tile_edited.v")
        with open(edited, "w") as output:
            subprocess.run(["sed", "-f", args.edit_tile, tile], stdout=output, check=True)
        tile = edited
        print(f"scan sim: tile netlist edited by {args.edit_tile}")
    for path in MEMORIES + [LIBERTY]:
        if not os.path.isfile(path):
            raise SystemExit(f"SCAN FAIL missing {path}")

    lengths = chain_lengths(top, tile)

    # Description against the netlist
    # The chain description goes to integration, so it must give every
    # chain's clock and length as the netlist has them.
    if args.chains:
        described = described_lengths(args.chains)
        clocks = ["clk"] * 5 + ["ring_clk"]
        wrong = []
        for index, (clock, length) in enumerate(zip(clocks, lengths)):
            if index not in described:
                wrong.append(f"chain {index} is not described")
            elif described[index] != (clock, length):
                wrong.append(f"chain {index}: the description gives {described[index][1]} flops on "
                             f"{described[index][0]}, the netlist {length} on {clock}")
        wrong += [f"chain {index} is not in the netlist" for index in sorted(described) if index >= len(lengths)]
        for line in wrong:
            print(f"SCAN FAIL {line} ({args.chains})")
        if wrong:
            return 1
        print(f"scan sim: six chains as {args.chains} describes them")

    # Cells
    # Liberty gives every cell but the clock gate, whose model is our own.
    cells = os.path.join(args.out, "cells.v")
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"],
                   check=True)

    objects = os.path.join(args.out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    build = ["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--top-module", "scan_sim_tb", "-Mdir", objects, "-o", "scan_sim",
             cells, f"{HERE}/scan_sim_clock_gate.sv", *MEMORIES, tile, top, f"{HERE}/scan_sim_tb.sv"]
    build_log = os.path.join(args.out, "build.log")
    with open(build_log, "w") as output:
        if subprocess.run(build, stdout=output, stderr=subprocess.STDOUT).returncode:
            print(f"SCAN FAIL the netlists did not build, see {build_log}")
            return 1

    run = subprocess.run([os.path.join(objects, "scan_sim")] + [f"+length{index}={length}" for index, length in enumerate(lengths)],
                         capture_output=True, text=True)
    open(os.path.join(args.out, "scan_sim.log"), "w").write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("scan", "SCAN"))]
    print("\n".join(lines))
    passed = run.returncode == 0 and lines and lines[-1].startswith("SCAN PASS")
    if not passed and not any(line.startswith("SCAN FAIL") for line in lines):
        print("SCAN FAIL the simulation gave no verdict")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
