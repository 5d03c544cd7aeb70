#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rtl_copies.py    Low-power RTL copies against A0's files
# ---------------------------------------------------------------------------
"""Check, write or apply the listed changes of a version's RTL copies.

Each copy in the version's folder (rtl/lp/ for the low-power version, the
default, or rtl/rf/ for the register-file version) must equal A0's file of
the same name in rtl/ with the changes of the folder's changes.patch
applied, and nothing else.

    rtl_copies.py check [--root DIR]   every copy against A0's file and the patch
    rtl_copies.py write                the patch from the copies as they stand
    rtl_copies.py apply --root DIR     DIR/rtl/lp/NAME from DIR/rtl/NAME and the patch

--copies rtl/rf names the register-file version's folder in place of rtl/lp.
"""

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

COPIES = Path("rtl/lp")
PATCH = COPIES / "changes.patch"
VERSIONS = {
    "lp": ("the low-power version", "make lp-copies"),
    "rf": ("the register-file version", "make rf-copies"),
}


def header():
    version, target = VERSIONS[COPIES.name]
    option = "" if COPIES.name == "lp" else f" --copies {COPIES}"
    return (f"Changes of {version}'s RTL copies against A0's files.\n"
            f"Written by scripts/rtl_copies.py{option} write; checked by {target}.\n"
            "\n")


def sections(text):
    """The patch split by file: {name: section text}."""
    found = {}
    name = None
    lines = []
    for line in text.splitlines(keepends=True):
        if line.startswith("--- a/rtl/"):
            if name:
                found[name] = "".join(lines)
            name = line[len("--- a/rtl/"):].split()[0]
            lines = [line]
        elif name:
            lines.append(line)
    if name:
        found[name] = "".join(lines)
    for name, section in found.items():
        second = section.splitlines()[1] if len(section.splitlines()) > 1 else ""
        if second.split()[:2] != ["+++", f"b/{COPIES}/{name}"]:
            sys.exit(f"{PATCH}: the section of rtl/{name} does not name {COPIES}/{name}")
    return found


def patched(original, section):
    """A0's file with one section of the patch applied, or None."""
    with tempfile.TemporaryDirectory() as work:
        hunks = Path(work, "section.patch")
        result = Path(work, "result")
        hunks.write_text(section)
        run = subprocess.run(
            ["patch", "--silent", "--fuzz=0", "--no-backup-if-mismatch", "-o", str(result),
             str(original), str(hunks)],
            capture_output=True, text=True)
        if run.returncode != 0:
            print(run.stdout + run.stderr, end="")
            return None
        return result.read_text()


def check(root):
    patch = root / PATCH
    if not patch.is_file():
        sys.exit(f"FAIL: no {PATCH}")
    found = sections(patch.read_text())
    copies = sorted(path.name for path in (root / COPIES).glob("*.sv"))
    failed = 0
    for name in sorted(set(found) | set(copies)):
        if name not in copies:
            print(f"FAIL: {COPIES}/{name}: listed in the patch, but no such copy")
            failed += 1
            continue
        if name not in found:
            print(f"FAIL: {COPIES}/{name}: a copy with no listed changes")
            failed += 1
            continue
        expected = patched(root / "rtl" / name, found[name])
        if expected is None:
            print(f"FAIL: {COPIES}/{name}: the listed changes do not apply to rtl/{name}")
            failed += 1
            continue
        actual = (root / COPIES / name).read_text()
        if actual != expected:
            line = next(k for k, (a, b) in enumerate(zip(actual.splitlines() + [""], expected.splitlines() + [""]), 1)
                        if a != b)
            print(f"FAIL: {COPIES}/{name}: differs from rtl/{name} with its listed changes, first at line {line}")
            failed += 1
            continue
        changed = sum(1 for line in found[name].splitlines()[2:] if line[:1] in "+-")
        print(f"pass: {COPIES}/{name} = rtl/{name} with {changed} changed lines")
    print(f"RTL copies: {len(copies) - failed} of {len(copies)} as listed" if not failed
          else f"RTL copies: FAIL, {failed} of {len(copies)}")
    return 1 if failed else 0


def write():
    text = header()
    for copy in sorted(COPIES.glob("*.sv")):
        run = subprocess.run(
            ["diff", "-u", "--label", f"a/rtl/{copy.name}", "--label", f"b/{COPIES}/{copy.name}",
             f"rtl/{copy.name}", str(copy)],
            capture_output=True, text=True)
        if run.returncode > 1:
            sys.exit(run.stderr)
        text += run.stdout
    PATCH.write_text(text)
    print(f"wrote {PATCH}")
    return 0


def apply(root):
    for name, section in sections(PATCH.read_text()).items():
        result = patched(root / "rtl" / name, section)
        if result is None:
            sys.exit(f"{root}/rtl/{name}: the listed changes do not apply")
        (root / COPIES / name).write_text(result)
        print(f"wrote {root}/{COPIES}/{name}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["check", "write", "apply"])
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--copies", type=Path, default=Path("rtl/lp"), choices=[Path("rtl/lp"), Path("rtl/rf")],
                        help="the version's folder of copies")
    args = parser.parse_args()
    global COPIES, PATCH
    COPIES = args.copies
    PATCH = COPIES / "changes.patch"
    if args.action == "check":
        return check(args.root)
    if args.action == "write":
        return write()
    return apply(args.root)


if __name__ == "__main__":
    sys.exit(main())
