#!/usr/bin/env python3
"""Check the Liberty views and the abstract of fts_top against the routed layout."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

CORNER_SPEF = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
GROUPS = [
    ("setup", "input setup"),
    ("hold", "input hold"),
    ("clock_to_output", "clock to output"),
    ("insertion_min", "insertion delay, earliest"),
    ("insertion_max", "insertion delay, latest"),
]
RELATIVE = 0.01
ABSOLUTE = 0.005
PIN_TOLERANCE = 0.001
SUPPLIES = {"VDD", "VSS"}


class ViewError(Exception):
    pass


# Lines of the verdict, printed and kept for the run record
LINES = []


def say(text):
    print(text)
    LINES.append(text)


# Liberty reader

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(tokens, position):
    """Statements up to the closing brace: (name, arguments, body or None)."""
    statements = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return statements, position + 1
        name = token
        position += 1
        if position >= len(tokens):
            raise ViewError(f"Liberty ends after {name}")
        if tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] != ";":
                value.append(tokens[position])
                position += 1
            statements.append((name, value, None))
            position += 1
        elif tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                body, position = parse_group(tokens, position + 1)
                statements.append((name, arguments, body))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                statements.append((name, arguments, None))
        else:
            raise ViewError(f"Liberty statement {name} is followed by {tokens[position]}")
    raise ViewError("Liberty ends inside a group")


def numbers(strings):
    values = []
    for string in strings:
        for item in string.replace('"', "").split(","):
            if item.strip():
                values.append(float(item))
    return values


def attribute(body, name):
    for key, value, inner in body:
        if key == name and inner is None:
            return " ".join(value).strip('"')
    return None


def table(body, name, templates):
    """Scalar or one-dimensional table: (index or None, values)."""
    for key, arguments, inner in body:
        if key != name or inner is None:
            continue
        index = None
        values = None
        for inner_key, inner_arguments, _ in inner:
            if inner_key == "index_1":
                index = numbers(inner_arguments)
            elif inner_key == "values":
                if len(inner_arguments) != 1:
                    raise ViewError(f"{name} table with {len(inner_arguments)} rows")
                values = numbers(inner_arguments)
            elif inner_key.startswith("index_"):
                raise ViewError(f"{name} table with {inner_key}")
        template = arguments[0] if arguments else ""
        if index is None and template != "scalar":
            index = templates.get(template)
        if values is None:
            raise ViewError(f"{name} table without values")
        if index is None and len(values) != 1:
            raise ViewError(f"{name} table of {len(values)} values without index")
        if index is not None and len(index) != len(values):
            raise ViewError(f"{name} table with {len(index)} indices and {len(values)} values")
        return index, values
    return None


def lookup(index, values, load):
    if index is None:
        return values[0]
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < load:
        upper += 1
    lower = upper - 1
    share = (load - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def read_liberty(path, load):
    """Library name, ports {name: direction} and figures {(kind, port, clock, edge): ns}."""
    if not os.path.exists(path):
        raise ViewError(f"missing Liberty {path}")
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    if tokens[:2] != ["library", "("] or tokens[3:5] != [")", "{"]:
        raise ViewError(f"{path}: unparsed library header")
    library = tokens[2].strip('"')
    try:
        statements, end = parse_group(tokens, 5)
    except IndexError:
        raise ViewError(f"{path}: Liberty ends inside a statement")
    if end != len(tokens):
        raise ViewError(f"{path}: text after the library group")
    templates = {}
    cells = []
    for key, arguments, body in statements:
        if key == "lu_table_template" and body is not None:
            templates[arguments[0]] = numbers(next((a for k, a, _ in body if k == "index_1"), []))
        elif key == "cell" and body is not None:
            cells.append((arguments[0], body))
    if len(cells) != 1 or cells[0][0] != "fts_top":
        raise ViewError(f"{path}: cells {[name for name, _ in cells]}, expected fts_top alone")

    pins = []
    for key, arguments, body in cells[0][1]:
        if key == "pin" and body is not None:
            pins.append((arguments[0], body))
        elif key == "bus" and body is not None:
            pins.extend((a[0], b) for k, a, b in body if k == "pin" and b is not None)

    ports = {}
    figures = {}
    for name, body in pins:
        ports[name] = attribute(body, "direction")
        capacitance = float(attribute(body, "capacitance") or 0.0)
        for key, _, timing in body:
            if key != "timing" or timing is None:
                continue
            kind = attribute(timing, "timing_type")
            clock = attribute(timing, "related_pin")
            if kind in ("setup_rising", "hold_rising"):
                group = kind.split("_")[0]
                names = {"rise": "rise_constraint", "fall": "fall_constraint"}
                at = None
            elif kind == "rising_edge":
                group = "clock_to_output"
                names = {"rise": "cell_rise", "fall": "cell_fall"}
                at = capacitance + load
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                group = "insertion_" + kind[:3]
                clock = name
                names = {"rise": "cell_rise", "fall": "cell_fall"}
                at = None
            else:
                raise ViewError(f"{path}: pin {name} has a {kind} arc, which the check does not compare")
            if clock is None:
                raise ViewError(f"{path}: pin {name} {kind} arc without related pin")
            for edge, table_name in names.items():
                found = table(timing, table_name, templates)
                if found is None:
                    continue
                index, values = found
                if at is None and index is not None:
                    raise ViewError(f"{path}: pin {name} {kind} {table_name} is not scalar")
                figures[(group, name, clock, edge)] = lookup(index, values, at)
    return library, ports, figures


# LEF reader

def read_lef(path):
    """Pins {name: sorted [(layer, x0, y0, x1, y1)]} of the one macro."""
    if not os.path.exists(path):
        raise ViewError(f"missing LEF {path}")
    pins = {}
    macros = 0
    current = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macros += 1
            elif words[0] == "PIN" and len(words) > 1:
                current = words[1]
                pins[current] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current and words[0] == "LAYER":
                layer = words[1]
            elif current and words[0] == "RECT":
                try:
                    box = [float(word) for word in words[1:5]]
                except ValueError:
                    raise ViewError(f"{path}:{number}: unparsed RECT")
                if len(box) != 4:
                    raise ViewError(f"{path}:{number}: unparsed RECT")
                pins[current].append((layer, *box))
            elif current and words[0] in ("POLYGON", "VIA"):
                raise ViewError(f"{path}:{number}: {words[0]} in pin {current}, which the check does not compare")
    if macros != 1:
        raise ViewError(f"{path} holds {macros} macros")
    return {name: sorted(boxes) for name, boxes in pins.items()}


# Layout figures from scripts/check_views.tcl

def read_figures(path):
    if not os.path.exists(path):
        raise ViewError(f"missing layout figures {path}")
    ports = {}
    figures = {}
    pins = {}
    load = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if words[0] == "port":
                    ports[words[1]] = words[2]
                elif words[0] == "pin":
                    pins.setdefault(words[1], []).append((words[2], *map(float, words[3:7])))
                elif words[0] == "load":
                    load = float(words[1])
                elif words[0] in dict(GROUPS):
                    figures[(words[0], words[1], words[2], words[3])] = float(words[4])
                elif words[0] != "corner":
                    raise ValueError
            except (ValueError, IndexError):
                raise ViewError(f"{path}:{number}: unparsed line: {line.strip()}")
    if load is None or not ports:
        raise ViewError(f"{path} is incomplete")
    return ports, figures, {name: sorted(boxes) for name, boxes in pins.items()}, load


def run_layout(corner, arguments):
    """One OpenROAD session of the routed top at the corner."""
    figures = os.path.join(arguments.out, f"{corner}.figures")
    log = os.path.join(arguments.out, f"{corner}.log")
    if os.path.exists(figures):
        os.remove(figures)
    environment = dict(os.environ)
    environment.pop("FTS_FLOW", None)
    environment.update(
        CHECK_CORNER=corner,
        CHECK_DB=arguments.db,
        CHECK_SDC=arguments.sdc,
        CHECK_SPEF=os.path.join(arguments.parasitics, CORNER_SPEF[corner] + ".spef"),
        CHECK_TILE=arguments.tile,
        CHECK_OUT=figures,
    )
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", arguments.script],
            stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=arguments.timeout,
        ).returncode
    if status != 0:
        with open(log) as output:
            tail = [line.strip() for line in output if "Error" in line or "error" in line][-1:]
        raise ViewError(f"layout session failed ({status}) {' '.join(tail)}, see {log}")
    return figures, time.time() - start


def limit(reference):
    return max(RELATIVE * abs(reference), ABSOLUTE)


def compare_corner(corner, liberty_path, figures_path, failures, summary):
    layout_ports, layout, _, load = read_figures(figures_path)
    library, liberty_ports, liberty = read_liberty(liberty_path, load)
    ok = True

    # Every view has a library name of its own, the file's name, so that an
    # integrator can load the modes and corners side by side.
    expected = os.path.splitext(os.path.basename(liberty_path))[0]
    if library != expected:
        failures.append(f"{corner}: library {library} in {liberty_path}, expected {expected}")
        ok = False
    say(f"{corner:5} library             {library:27}  {'PASS' if library == expected else 'FAIL'}")

    missing_liberty = sorted(set(layout_ports) - set(liberty_ports))
    missing_layout = sorted(set(liberty_ports) - set(layout_ports))
    # write_timing_model gives the supplies as plain inputs, without pg_pin.
    wrong_direction = sorted(
        name for name in set(layout_ports) & set(liberty_ports) - SUPPLIES
        if layout_ports[name] != liberty_ports[name]
    )
    for name in missing_liberty:
        failures.append(f"{corner}: port {name} missing from the Liberty")
    for name in missing_layout:
        failures.append(f"{corner}: port {name} missing from the layout")
    for name in wrong_direction:
        failures.append(f"{corner}: port {name} is {liberty_ports[name]} in the Liberty, {layout_ports[name]} in the layout")
    port_ok = not (missing_liberty or missing_layout or wrong_direction)
    ok &= port_ok
    say(f"{corner:5} ports               {len(set(layout_ports) & set(liberty_ports)):4} compared, "
          f"{len(missing_liberty)} missing from the Liberty, {len(missing_layout)} from the layout, "
          f"{len(wrong_direction)} of another direction (supplies not)  {'PASS' if port_ok else 'FAIL'}")

    worst_overall = (0.0, "")
    compared = 0
    for group, label in GROUPS:
        keys_layout = {key for key in layout if key[0] == group}
        keys_liberty = {key for key in liberty if key[0] == group}
        group_ok = True
        worst = (0.0, "")
        for key in sorted(keys_layout - keys_liberty):
            failures.append(f"{corner}: {label} {key[1]} {key[3]} against {key[2]} missing from the Liberty (layout {layout[key]:.4f} ns)")
            group_ok = False
        for key in sorted(keys_liberty - keys_layout):
            failures.append(f"{corner}: {label} {key[1]} {key[3]} against {key[2]} missing from the layout (Liberty {liberty[key]:.4f} ns)")
            group_ok = False
        both = sorted(keys_layout & keys_liberty)
        for key in both:
            difference = liberty[key] - layout[key]
            where = f"{key[1]} {key[3]}"
            if abs(difference) > abs(worst[0]):
                worst = (difference, where)
            if abs(difference) > limit(layout[key]):
                failures.append(f"{corner}: {label} {where} against {key[2]}: Liberty {liberty[key]:.4f} ns, "
                                f"layout {layout[key]:.4f} ns, off by {difference * 1000:+.1f} ps")
                group_ok = False
        if abs(worst[0]) > abs(worst_overall[0]):
            worst_overall = (worst[0], f"{label} {worst[1]}")
        compared += len(both)
        ok &= group_ok
        say(f"{corner:5} {label:27} {len(both):4} compared, worst {worst[0] * 1000:+7.2f} ps "
              f"{worst[1]:24}  {'PASS' if group_ok else 'FAIL'}")
    summary[corner] = dict(ports=len(set(layout_ports) & set(liberty_ports)), figures=compared,
                           worst=worst_overall, verdict="PASS" if ok else "FAIL")
    return ok


def compare_pins(lef_path, figures_path, failures, summary):
    _, _, layout_pins, _ = read_figures(figures_path)
    lef_pins = read_lef(lef_path)
    ok = True
    moved = 0
    for name in sorted(set(layout_pins) | set(lef_pins)):
        if name not in lef_pins:
            failures.append(f"LEF: pin {name} missing from the LEF")
            ok = False
            continue
        if name not in layout_pins:
            failures.append(f"LEF: pin {name} missing from the layout")
            ok = False
            continue
        ours, theirs = lef_pins[name], layout_pins[name]
        same = len(ours) == len(theirs) and all(
            a[0] == b[0] and all(abs(p - q) <= PIN_TOLERANCE for p, q in zip(a[1:], b[1:]))
            for a, b in zip(ours, theirs)
        )
        if not same:
            moved += 1
            ok = False
            failures.append(f"LEF: pin {name} differs: LEF {shapes(ours)}, layout {shapes(theirs)}")
    compared = len(set(layout_pins) & set(lef_pins))
    say(f"LEF   pins                {compared:4} compared, {moved} differ in layer or position  "
          f"{'PASS' if ok else 'FAIL'}")
    summary["lef"] = dict(pins=compared, verdict="PASS" if ok else "FAIL")
    return ok


def shapes(boxes):
    text = " ".join(f"{b[0]} ({b[1]:g} {b[2]:g} {b[3]:g} {b[4]:g})" for b in boxes[:2])
    return text + (f" and {len(boxes) - 2} more" if len(boxes) > 2 else "")


def write_record(path, arguments, summary, verdict, timings):
    lines = [
        "Generated by make check-views (scripts/check_views.py), do not edit.",
        "",
        f"Liberty views of fts_top in {arguments.mode} mode ({arguments.sdc}) against the routed top",
        f"({arguments.db}) and sign-off's extraction, at the specification's 20 fF output load.",
        "A figure fails where it is off by more than 1% or 5 ps, whichever is larger.",
        f"Abstract: {arguments.lef}.",
        "",
        "| Corner | Ports compared | Figures compared | Worst difference | Where | Result | Session |",
        "|---|---|---|---|---|---|---|",
    ]
    for corner in arguments.corners:
        if corner not in summary:
            lines.append(f"| {corner} | | | | | FAIL | |")
            continue
        entry = summary[corner]
        lines.append(f"| {corner} | {entry['ports']} | {entry['figures']} | {entry['worst'][0] * 1000:+.2f} ps | "
                     f"{entry['worst'][1]} | {entry['verdict']} | {timings.get(corner, 0):.0f} s |")
    if "lef" in summary:
        lines += ["", f"LEF pins compared: {summary['lef']['pins']}, {summary['lef']['verdict']}."]
    lines += ["", "The check's own lines:", ""] + ["    " + line for line in LINES]
    lines += ["", f"VIEWS CHECK {verdict}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", default="func", help="name of the mode, for the record")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(__file__), "check_views.tcl"))
    parser.add_argument("--timeout", type=float, default=1200)
    arguments = parser.parse_args()

    libraries = dict(item.split("=", 1) for item in arguments.liberty)
    os.makedirs(arguments.out, exist_ok=True)
    failures = []
    summary = {}
    timings = {}
    ok = True

    figures = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        jobs = {corner: pool.submit(run_layout, corner, arguments) for corner in arguments.corners}
        for corner, job in jobs.items():
            try:
                figures[corner], timings[corner] = job.result()
            except (ViewError, subprocess.TimeoutExpired, OSError) as error:
                failures.append(f"{corner}: {error}")
                ok = False

    for corner in arguments.corners:
        if corner not in figures:
            say(f"{corner:5} layout session     FAIL")
            continue
        try:
            if corner not in libraries:
                raise ViewError(f"no Liberty given for {corner}")
            ok &= compare_corner(corner, libraries[corner], figures[corner], failures, summary)
        except (ViewError, ValueError, IndexError, KeyError) as error:
            failures.append(f"{corner}: {error}")
            say(f"{corner:5} Liberty             FAIL")
            summary.pop(corner, None)
            ok = False

    try:
        if not figures:
            raise ViewError("no layout session to read pins from")
        ok &= compare_pins(arguments.lef, next(iter(figures.values())), failures, summary)
    except (ViewError, ValueError, IndexError) as error:
        failures.append(f"LEF: {error}")
        say("LEF   pins                FAIL")
        ok = False

    for failure in failures[:40]:
        say("  " + failure)
    if len(failures) > 40:
        say(f"  and {len(failures) - 40} more")
    verdict = "PASS" if ok and not failures else "FAIL"
    if arguments.record:
        write_record(arguments.record, arguments, summary, verdict, timings)
    print(f"VIEWS CHECK {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
