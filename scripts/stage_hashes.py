#!/usr/bin/env python3
"""Hashes of every stage's result in one or two builds, for comparing rebuilds.

Usage: scripts/stage_hashes.py [--base] BUILD [BUILD2]

BUILD is a build folder (what build/ links to). For each level it lists the
sha1 (first 20 hex digits) of every stage database, the final GDS, the tile's
views and the scan chain descriptions. With two builds it prints both columns
and marks each row that differs; it exits 1 when a row differs or a result is
missing in either build, and names the first stage that differs. The rows
of the release 1.2 ECO (fts_top_eco) are left out with --base, for a build of
a release before it.
"""
import hashlib
import os
import sys

TILE = "fts_tile/results/ihp-sg13g2/fts_tile/base"
TOP = "fts_top/results/ihp-sg13g2/fts_top"
STAGES = [
    ("fts_tile", f"{TILE}/1_2_yosys.v"),
    ("fts_tile", f"{TILE}/1_synth.odb"),
    ("fts_tile", f"{TILE}/2_1_floorplan.odb"),
    ("fts_tile", f"{TILE}/2_4_floorplan_pdn.odb"),
    ("fts_tile", f"{TILE}/3_3_place_gp.odb"),
    ("fts_tile", f"{TILE}/3_4_place_resized.odb"),
    ("fts_tile", f"{TILE}/3_5_place_dp.odb"),
    ("fts_tile", f"{TILE}/4_1_cts.odb"),
    ("fts_tile", f"{TILE}/5_1_grt.odb"),
    ("fts_tile", f"{TILE}/5_2_route.odb"),
    ("fts_tile", f"{TILE}/6_1_fill.odb"),
    ("fts_tile", f"{TILE}/6_final.odb"),
    ("fts_tile", f"{TILE}/6_final.gds"),
    ("fts_tile", f"{TILE}/fts_tile_slow.lib"),
    ("fts_tile", f"{TILE}/fts_tile_typ.lib"),
    ("fts_tile", f"{TILE}/fts_tile_fast.lib"),
    ("fts_tile", f"{TILE}/fts_tile_antenna.lef"),
    ("fts_tile", "scan/fts_tile_scan_chains.txt"),
    ("fts_top", f"{TOP}/base/1_2_yosys.v"),
    ("fts_top", f"{TOP}/base/1_synth.odb"),
    ("fts_top", f"{TOP}/base/2_1_floorplan.odb"),
    ("fts_top", f"{TOP}/base/2_4_floorplan_pdn.odb"),
    ("fts_top", f"{TOP}/base/3_3_place_gp.odb"),
    ("fts_top", f"{TOP}/base/3_4_place_resized.odb"),
    ("fts_top", f"{TOP}/base/3_5_place_dp.odb"),
    ("fts_top", f"{TOP}/base/4_1_cts.odb"),
    ("fts_top", f"{TOP}/base/5_1_grt.odb"),
    ("fts_top", f"{TOP}/base/5_2_route.odb"),
    ("fts_top", f"{TOP}/base/6_1_fill.odb"),
    ("fts_top", f"{TOP}/base/6_final.odb"),
    ("fts_top", f"{TOP}/base/6_final.gds"),
    ("fts_top", f"{TOP}/eco1/6_final.odb"),
    ("fts_top", f"{TOP}/eco2/6_final.odb"),
    ("fts_top", f"{TOP}/eco/6_final.odb"),
    ("fts_top", f"{TOP}/eco/6_final.gds"),
    ("fts_top", "scan/fts_top_scan_chains.txt"),
    ("fts_top_eco", "eco/cones/cones.tcl"),
    ("fts_top_eco", f"{TOP}/saturation/6_2_insert.odb"),
    ("fts_top_eco", f"{TOP}/saturation/6_final.odb"),
    ("fts_top_eco", f"{TOP}/saturation/6_final.gds"),
    ("fts_top_eco", "scan/fts_top_eco_scan_chains.txt"),
]


def digest(path):
    if not os.path.isfile(path):
        return None
    sha = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:20]


def main(arguments):
    base = "--base" in arguments
    builds = [argument for argument in arguments if argument != "--base"]
    if not 1 <= len(builds) <= 2:
        print(__doc__.strip().splitlines()[2])
        return 2
    status = 0
    first = None
    for level, path in STAGES:
        if base and level == "fts_top_eco":
            continue
        values = [digest(os.path.join(build, path)) for build in builds]
        shown = [value or "missing" for value in values]
        name = path.split("/")[-1] if "/eco" not in path and "/saturation" not in path else "/".join(path.split("/")[-2:])
        mark = ""
        if None in values or (len(values) == 2 and values[0] != values[1]):
            mark = "  DIFFERS" if None not in values else "  MISSING"
            status = 1
            if first is None:
                first = f"{level} {name}"
        print(f"{level:11} {name:28} {'  '.join(shown)}{mark}")
    if len(builds) == 2:
        print(f"first difference: {first}" if first else "every stage equal")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
