#!/usr/bin/env python3
"""One line a check, with its notes and the items that did not pass, from a sign-off run's report.json.

Usage: scripts/signoff_summary.py build/signoff/NAME/report.json

For the run records, where sign-off runs side by side print their lines
interleaved in one log.
"""
import json
import sys


def main(path):
    report = json.load(open(path))
    print(f"signoff {report['version']}: {report['name']} ({'release' if report.get('release') else 'not release'})")
    for name, check in report["checks"].items():
        items = check.get("items") or []
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = check.get("status", "?").upper().replace("NA", "N/A")
        seconds = check.get("seconds")
        timing = f", {seconds:.0f} s" if isinstance(seconds, (int, float)) else ""
        print(f"{status:5} {name:12} {passed} of {len(items)} items passed{timing}")
        for item in items:
            if item.get("status") != "pass":
                print(f"        {item.get('status')} {item.get('name')}: {item.get('text')}")
        for note in check.get("notes") or []:
            print(f"        note: {note}")
    figures = report.get("figures") or {}
    for key in ("setup_slack_ns", "hold_slack_ns", "power_mw", "cells_added", "cells_removed",
                "cells_resized", "cells_moved", "nets_rerouted", "drc_violations"):
        if key in figures:
            print(f"figure {key} {figures[key]:.6g}")
    print(f"verdict {report['verdict']}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[2])
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
