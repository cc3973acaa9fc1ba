#!/usr/bin/env python3
"""Four-state Icarus run of the RTL: no control output unknown after reset."""

import argparse
import json
import os
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/xsim")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", help="a patch to the RTL of design.json, applied to a copy")
    args = parser.parse_args()
    if args.patch and args.design != "design.json":
        parser.error("--patch applies to the RTL of design.json only")

    # The four-state bench stands beside the design's own testbench, so a
    # patched copy of the sources brings its copy along.
    design = json.load(open(args.design))
    sources = design["files"]
    bench = os.path.join(os.path.dirname(design["bench"]["files"][0]), "xsim_tb.sv")
    missing = [path for path in sources + [bench] + MODELS if not os.path.isfile(path)]
    if missing:
        print(f"XSIM FAIL missing input {missing[0]}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    if args.patch:
        copy = os.path.join(args.out, "rtl")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree("rtl", copy)
        subprocess.run(["patch", "-s", "-p1", "-d", args.out, "-i", os.path.abspath(args.patch)], check=True)
        sources = [os.path.join(args.out, path) for path in sources]

    binary = os.path.join(args.out, "xsim.vvp")
    build = ["iverilog", "-g2012", "-gno-specify", "-o", binary, "-s", "xsim_tb", *sources, bench, *MODELS]
    compile_log = os.path.join(args.out, "compile.log")
    with open(compile_log, "w") as output:
        if subprocess.run(build, stdout=output, stderr=subprocess.STDOUT).returncode:
            print(f"XSIM FAIL the RTL did not compile, see {compile_log}")
            return 1

    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    log = os.path.join(args.out, "xsim.log")
    open(log, "w").write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("XSIM")]
    print("\n".join(lines) or f"XSIM FAIL no verdict, see {log}")
    passed = run.returncode == 0 and lines and lines[-1].startswith("XSIM PASS") \
        and not any(line.startswith("XSIM FAIL") for line in lines)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
