#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not measure."""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RESULTS = "build/{0}/results/ihp-sg13g2/{0}/base"
STAGES = ("6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb")

UTILIZATION = 0.58
# The final tile may sit this far under the 58% that sized its outline.
UTILIZATION_BELOW = 0.02
CHANNEL_UM = 30.0
TOPMETAL2 = 134
TM2_SPACE_UM = 5.0
TM2_WIDE_UM = 5.0
TM2_RUN_UM = 50.0


def item(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    return not ok


def newest(level):
    found = [os.path.join(RESULTS.format(level), stage) for stage in STAGES]
    return next((path for path in found if os.path.isfile(path)), None)


# Layout, in OpenROAD's Python

def layout(tile_path, top_path):
    import odb
    sys.path.insert(0, HERE)
    from check_floorplan import TARGETS, Report, check_pins

    failed = 0
    databases = {}
    for level, path in (("fts_tile", tile_path), ("fts_top", top_path)):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        databases[level] = db.getChip().getBlock()

    # Tile utilization, every cell but fill over the core
    tile = databases["fts_tile"]
    units = tile.getDefUnits()
    core = tile.getCoreArea()
    core_area = core.dx() / units * core.dy() / units
    cells = sum(inst.getMaster().getWidth() / units * inst.getMaster().getHeight() / units
                for inst in tile.getInsts() if not inst.getMaster().getName().startswith("sg13g2_fill"))
    utilization = cells / core_area
    final = os.path.basename(tile_path) == "6_final.odb"
    ok = final and UTILIZATION - UTILIZATION_BELOW <= utilization <= UTILIZATION
    failed += item("tile utilization", ok,
                   f"{utilization:.1%} of {core_area:.0f} um2 in {os.path.basename(tile_path)}, "
                   f"target {UTILIZATION - UTILIZATION_BELOW:.0%} to {UTILIZATION:.0%}"
                   + ("" if final else " (not the final placement yet)"))

    # Channels between tiles
    # The tiles stand in one row. The gap either side of the elbow is the
    # spine, and the others are plain channels with no cell in them.
    top = databases["fts_top"]
    units = top.getDefUnits()
    tiles = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == "fts_tile"),
                   key=lambda inst: inst.getBBox().xMin())
    if len(tiles) != 4:
        failed += item("tile channels", False, f"{len(tiles)} tiles placed, not 4")
    else:
        for index, (west, east) in enumerate(zip(tiles, tiles[1:])):
            gap = (east.getBBox().xMin() - west.getBBox().xMax()) / units
            name = f"{west.getName()} to {east.getName()}"
            if index == 1:
                print(f"INFO  spine: {name} {gap:.2f} um")
                continue
            x1, x2 = west.getBBox().xMax(), east.getBBox().xMin()
            y1 = max(west.getBBox().yMin(), east.getBBox().yMin())
            y2 = min(west.getBBox().yMax(), east.getBBox().yMax())
            inside = [inst.getName() for inst in top.getInsts() if not inst.getMaster().isBlock()
                      and inst.getBBox().xMin() < x2 and x1 < inst.getBBox().xMax()
                      and inst.getBBox().yMin() < y2 and y1 < inst.getBBox().yMax()]
            failed += item("tile channels", gap <= CHANNEL_UM and not inside,
                           f"{name} {gap:.2f} um, at most {CHANNEL_UM:.0f} um, {len(inside)} cells in it")

    # Pin sides, as the floorplan check holds them
    for level, block in databases.items():
        print(f"INFO  {level} pins in {os.path.basename(tile_path if level == 'fts_tile' else top_path)}")
        report = Report()
        check_pins(report, block, TARGETS[level], block.getDefUnits())
        failed += report.failed
    return failed


# GDS, in KLayout's Python

def gds(path):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    metal = kdb.Region()
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOPMETAL2:
            region = kdb.Region(top.begin_shapes_rec(index))
            shapes += region.count()
            if info.datatype == 0:
                metal += region
    failed = item("TopMetal2", shapes == 0, f"{shapes} shapes in {top.name} ({os.path.basename(path)}), none allowed")

    # The kit's TM2.bR: lines wider than 5 um that run side by side for more
    # than 50 um keep 5 um apart. The wide parts are what survives shrinking
    # and regrowing by half the width. They coincide with the lines they come
    # from, which would shield every edge, so the check is unshielded.
    to_dbu = 1 / layout.dbu
    metal.merge()
    half = round(TM2_WIDE_UM / 2 * to_dbu)
    wide = metal.sized(-half).sized(half)
    close = metal.separation_check(wide, round(TM2_SPACE_UM * to_dbu), min_projection=round(TM2_RUN_UM * to_dbu) + 1,
                                   shielded=False)
    nearest = min((pair.distance() for pair in close.each()), default=None)
    failed += item("TopMetal2 spacing", close.count() == 0,
                   f"{wide.count()} lines wider than {TM2_WIDE_UM:.0f} um, {close.count()} edge pairs closer than "
                   f"{TM2_SPACE_UM:.0f} um over more than {TM2_RUN_UM:.0f} um"
                   + (f", nearest {nearest / to_dbu:.2f} um" if nearest is not None else ""))
    return failed


# Figures from other runs

def hop(folder):
    failed = 0
    for corner in ("slow", "fast"):
        log = os.path.join(folder, f"func_{corner}.log")
        text = open(log).read() if os.path.isfile(log) else ""
        verdict = re.search(r"^FLAT TIMING \w+ func \w+ \(([^)]*)\)", text, re.M)
        for side in ("setup", "hold"):
            found = re.search(rf"^hop {side}\s+(-?[\d.]+) ns\s+(.*)$", text, re.M)
            if not found:
                failed += item(f"hop {side} {corner}", False, f"no figure in {log}")
                continue
            slack = float(found.group(1))
            failed += item(f"hop {side} {corner}", slack >= 0,
                           f"{slack:.3f} ns, {found.group(2)} ({verdict.group(1) if verdict else 'no verdict'})")
    return failed


def latency(path):
    # Sign-off's goals check holds the bench's figure to 22 cycles, so it is
    # shown here and not judged again.
    if os.path.isfile(path):
        figure = json.load(open(path)).get("figures", {}).get("bench_latency_cycles")
        if figure is not None:
            print(f"INFO  latency: {figure:.0f} cycles, from {path}, judged by sign-off's goals check (at most 22)")
            return
    print("INFO  latency: no sign-off report yet; sign-off's goals check judges it (at most 22)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs=2, metavar=("TILE_ODB", "TOP_ODB"), help=argparse.SUPPRESS)
    parser.add_argument("--gds", metavar="GDS", help=argparse.SUPPRESS)
    parser.add_argument("--tile-db", default=newest("fts_tile"))
    parser.add_argument("--top-db", default=newest("fts_top"))
    parser.add_argument("--top-gds", default=os.path.join(RESULTS.format("fts_top"), "6_final.gds"))
    parser.add_argument("--flat-timing", default="build/checks/flat_timing")
    parser.add_argument("--signoff-report", default="build/signoff/fts_top/report.json")
    args = parser.parse_args()

    if args.layout:
        return 1 if layout(*args.layout) else 0
    if args.gds:
        return 1 if gds(args.gds) else 0

    failed = 0
    tile, top = args.tile_db, args.top_db
    if tile and top and os.path.isfile(tile) and os.path.isfile(top):
        run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", __file__, "--layout", tile, top],
                             capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.startswith(("PASS", "FAIL", "INFO", "      "))]
        print("\n".join(lines) or run.stderr.strip())
        failed += max(sum(line.startswith("FAIL") for line in lines), run.returncode != 0)
    else:
        failed += item("layout", False, f"no placed database of {'fts_tile' if not tile else 'fts_top'}")

    if os.path.isfile(args.top_gds):
        python = os.environ.get("PYTHON_EXE", "python3")
        run = subprocess.run([python, __file__, "--gds", args.top_gds], capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
        print("\n".join(lines) or run.stderr.strip())
        failed += max(sum(line.startswith("FAIL") for line in lines), run.returncode != 0)
    else:
        failed += item("TopMetal2", False, f"no GDS {args.top_gds}")

    failed += hop(args.flat_timing)
    latency(args.signoff_report)
    print(f"targets: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
