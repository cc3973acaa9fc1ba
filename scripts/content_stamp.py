#!/usr/bin/env python3
"""Record the content of a flow stage's inputs, for make to compare with the stage's stamp."""

import argparse
import hashlib
import os
import sys
import tempfile


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (FileNotFoundError, UnicodeDecodeError):
        return None


def changed_inputs(old, new):
    old_lines = set(old.splitlines())
    names = [line.split("  ", 1) for line in new.splitlines() if line not in old_lines]
    return ["settings" if first == "settings" else path for first, path in names]


def write_record(path, record):
    # Written beside the record and renamed, so that a stopped run leaves
    # either record whole.
    folder = os.path.dirname(path) or "."
    os.makedirs(folder, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".record.")
    with os.fdopen(handle, "w") as stream:
        stream.write(record)
    os.chmod(temporary, 0o644)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="record of the inputs as they stand")
    parser.add_argument("inputs", nargs="*", help="input files")
    parser.add_argument("--stamp", required=True,
                        help="the stage's stamp, a copy of the record it last ran with")
    parser.add_argument("--settings", default="", help="settings string, recorded as it stands")
    args = parser.parse_intermixed_args()

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"content_stamp: {args.record}: missing input {' '.join(missing)}")
    lines = ["settings  " + " ".join(args.settings.split())]
    lines += [f"{file_digest(path)}  {path}" for path in args.inputs]
    record = "\n".join(lines) + "\n"

    old_record = read_text(args.record)
    last_run = read_text(args.stamp)

    # Inputs as at the last run: the record must not be newer than the
    # stamp, even after a dry run saw a change that has since been undone.
    if record == last_run:
        if old_record != record:
            write_record(args.record, record)
        stamp_time = os.stat(args.stamp).st_mtime_ns
        if os.stat(args.record).st_mtime_ns > stamp_time:
            os.utime(args.record, ns=(stamp_time, stamp_time))
        return

    # Changed inputs: the record is made newer than the stamp.
    if not last_run:
        print(f"content_stamp: {args.record}: no stamp of an earlier run")
    else:
        changed = changed_inputs(last_run, record) or ["inputs removed"]
        print(f"content_stamp: {args.record}: changed {' '.join(changed)}")
    stamp_time = os.stat(args.stamp).st_mtime_ns if os.path.exists(args.stamp) else -1
    if old_record != record or os.stat(args.record).st_mtime_ns <= stamp_time:
        write_record(args.record, record)


if __name__ == "__main__":
    main()
