#!/usr/bin/env python3
"""Give a GDS stream's library and structure records one fixed date.

The flow's GDS writer stamps the library (BGNLIB) and every structure
(BGNSTR) with the time of the run, so two builds of the same layout differ in
those records alone. This rewrites the twelve date fields of each such record,
in place, to 1970-01-01 00:00:00 for both the modification and the access
time, and leaves every other byte as it was.

Usage: scripts/gds_dates.py FILE.gds [FILE.gds ...]

It fails, and leaves the file as it was, on a stream that does not parse as
whole records, that has no BGNLIB, or whose date records are not 28 bytes.
"""
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
FIXED = struct.pack(">12h", 1970, 1, 1, 0, 0, 0, 1970, 1, 1, 0, 0, 0)


class GdsError(Exception):
    pass


def fix_dates(data):
    """Return the stream with fixed dates and the number of records changed."""
    out = bytearray(data)
    position = 0
    changed = 0
    libraries = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise GdsError(f"a record header is cut at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise GdsError(f"a record of {length} bytes at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise GdsError(f"a date record of {length} bytes at byte {position}")
            out[position + 4:position + 28] = FIXED
            changed += 1
            libraries += kind == BGNLIB
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if libraries != 1:
        raise GdsError(f"{libraries} BGNLIB records")
    if not ended:
        raise GdsError("no ENDLIB record")
    # Anything after ENDLIB is padding, which must be zeros.
    if any(data[position:]):
        raise GdsError(f"{len(data) - position} bytes after ENDLIB, not all zero")
    return bytes(out), changed


def main(paths):
    if not paths:
        print(__doc__.strip().splitlines()[2])
        return 2
    status = 0
    for path in paths:
        try:
            with open(path, "rb") as stream:
                data = stream.read()
            fixed, changed = fix_dates(data)
        except (OSError, GdsError) as error:
            print(f"FAIL  {path}: {error}")
            status = 1
            continue
        if fixed != data:
            with open(path, "wb") as stream:
                stream.write(fixed)
        print(f"{path}: {changed} library and structure dates fixed")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
