#!/usr/bin/env python3
"""Bad copies of the fts_top views for make check-views-bad."""

import os
import re
import shutil
import sys

SCALED_PIN = "dac0_i[0]"
REMOVED_PIN = "chirp"
MOVED_PIN = "ph0[0]"
MOVE = 10.0


def block_end(lines, start):
    depth = 0
    for number in range(start, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            return number
    sys.exit(f"unbalanced braces from line {start + 1}")


def find_pin(lines, name):
    for number, line in enumerate(lines):
        if line.strip() == f'pin("{name}") {{':
            return number
    sys.exit(f"no pin {name} in the Liberty")


def scale_values(line):
    numbers = re.search(r'values\("([^"]*)"\)', line).group(1)
    scaled = ",".join(f"{float(value) * 1.1:.5f}" for value in numbers.split(","))
    return line.replace(numbers, scaled)


def main():
    library_folder, lef, out = sys.argv[1:4]
    for corner in ("typ", "fast"):
        shutil.copy(f"{library_folder}/fts_top_{corner}.lib", f"{out}/fts_top_{corner}.lib")

    # Slow view: the clock to output of one pin 10% late, and one input gone
    with open(f"{library_folder}/fts_top_slow.lib") as handle:
        lines = handle.read().split("\n")
    start = find_pin(lines, SCALED_PIN)
    table = None
    scaled = 0
    for number in range(start, block_end(lines, start) + 1):
        words = lines[number].split("(")
        if words[0].strip() in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            table = words[0].strip()
        if "values(" in lines[number] and table in ("cell_rise", "cell_fall"):
            lines[number] = scale_values(lines[number])
            scaled += 1
    if scaled != 2:
        sys.exit(f"{SCALED_PIN}: scaled {scaled} tables, expected cell_rise and cell_fall")
    start = find_pin(lines, REMOVED_PIN)
    del lines[start:block_end(lines, start) + 1]
    with open(f"{out}/fts_top_slow.lib", "w") as handle:
        handle.write("\n".join(lines))

    # Abstract: one pin moved along its edge
    with open(lef) as handle:
        lines = handle.read().split("\n")
    start = lines.index(f"  PIN {MOVED_PIN}")
    end = lines.index(f"  END {MOVED_PIN}")
    moved = 0
    for number in range(start, end):
        words = lines[number].split()
        if words and words[0] == "RECT":
            x0, y0, x1, y1 = map(float, words[1:5])
            lines[number] = f"        RECT  {x0:g} {y0 + MOVE:g} {x1:g} {y1 + MOVE:g} ;"
            moved += 1
    if not moved:
        sys.exit(f"{MOVED_PIN}: no RECT in the LEF")
    with open(f"{out}/fts_top.lef", "w") as handle:
        handle.write("\n".join(lines))

    # Messages that the check must give
    with open(f"{out}/expected.txt", "w") as handle:
        handle.write(f"slow: port {REMOVED_PIN} missing from the Liberty\n")
        handle.write(f"slow: clock to output {SCALED_PIN} rise against clk: Liberty\n")
        handle.write(f"slow: clock to output {SCALED_PIN} fall against clk: Liberty\n")
        handle.write(f"LEF: pin {MOVED_PIN} differs\n")
        handle.write("VIEWS CHECK FAIL\n")

    # Shift mode: the functional slow view handed over as the shift view.
    # With test_mode high the raw resets reach the flops, so the reset
    # inputs' setup differs between the modes.
    os.makedirs(f"{out}/shift", exist_ok=True)
    shutil.copy(f"{library_folder}/fts_top_slow.lib", f"{out}/shift/fts_top_shift_slow.lib")
    with open(f"{out}/shift/expected.txt", "w") as handle:
        handle.write(f"slow: library fts_top_slow in {out}/shift/fts_top_shift_slow.lib, expected fts_top_shift_slow\n")
        handle.write("slow: input setup rst_n rise against clk: Liberty\n")
        handle.write("slow: input setup ring_rst_n rise against ring_clk: Liberty\n")
        handle.write("VIEWS CHECK FAIL\n")


if __name__ == "__main__":
    main()
