#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# release_checksums.py    Checksums of each level's hand-off layout files
# ---------------------------------------------------------------------------
"""Write or compare the checksums of each level's final DEF, netlist and GDS.

    release_checksums.py write FILE LEVEL=BUILD ...   one line a file
    release_checksums.py check FILE LEVEL=BUILD ...   every line against the build

The GDS writer puts the time of writing into the library header and into
each structure header, so two builds of the same layout differ in those
dates alone. The GDS line therefore holds the SHA-256 of the stream with the
dates of BGNLIB and BGNSTR set to zero; every other byte counts.
"""

import hashlib
import struct
import sys
from pathlib import Path

FILES = {
    "def": "final/vtu.def",
    "netlist": "views/vtu.v",
    "gds": "final/vtu.gds",
}
BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400
DATES = 24


class Unreadable(Exception):
    pass


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    """SHA-256 of a GDS stream with its header dates zeroed."""
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    position = 0
    ended = False
    while position < len(data):
        if len(data) - position < 4:
            raise Unreadable(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise Unreadable(f"{path}: record of {length} bytes at byte {position} runs past the end")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise Unreadable(f"{path}: date record of {length} bytes at byte {position}")
            record = record[:4] + bytes(DATES)
        digest.update(record)
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise Unreadable(f"{path}: no end of library")
    # Padding after the end of the library must be zeros
    if any(data[position:]):
        raise Unreadable(f"{path}: data after the end of library")
    return digest.hexdigest()


def digests(level, build):
    for kind, name in FILES.items():
        path = Path(build) / name
        if not path.is_file():
            raise Unreadable(f"{level}: no {path}")
        value = gds_digest(path) if kind == "gds" else file_digest(path)
        yield kind, value


def levels(arguments):
    found = []
    for argument in arguments:
        level, separator, build = argument.partition("=")
        if not separator or not level or not build:
            sys.exit(f"give each level as LEVEL=BUILD, not '{argument}'")
        found.append((level, build))
    return found


def write(table, arguments):
    lines = ["# Checksums of each level's final DEF, netlist and GDS (dates zeroed).",
             "# Written by scripts/release_checksums.py write; compared by make check-checksums.",
             "# level        file     sha256"]
    for level, build in levels(arguments):
        for kind, value in digests(level, build):
            lines.append(f"{level:<14} {kind:<8} {value}")
    Path(table).write_text("\n".join(lines) + "\n")
    print(f"wrote {table}")
    return 0


def check(table, arguments):
    expected = {}
    for number, line in enumerate(Path(table).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in FILES or len(fields[2]) != 64:
            print(f"FAIL: {table} line {number}: cannot read '{line}'")
            return 1
        expected[(fields[0], fields[1])] = fields[2]
    failed = 0
    compared = 0
    for level, build in levels(arguments):
        try:
            found = dict(digests(level, build))
        except Unreadable as error:
            print(f"FAIL: {error}")
            failed += 1
            continue
        for kind, value in found.items():
            recorded = expected.get((level, kind))
            compared += 1
            if recorded is None:
                print(f"FAIL: {level} {kind}: no checksum in {table}")
                failed += 1
            elif recorded != value:
                print(f"FAIL: {level} {kind}: {value[:16]}, recorded {recorded[:16]}")
                failed += 1
            else:
                print(f"pass: {level} {kind} {value[:16]}")
    print(f"Checksums: {compared - failed} of {compared} equal" if not failed
          else f"Checksums: FAIL, {failed} differ or could not be read")
    return 1 if failed else 0


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("write", "check"):
        sys.exit(__doc__)
    action, table, arguments = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        return write(table, arguments) if action == "write" else check(table, arguments)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
