#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_bad.py    Hand-off views with three planted faults
# ---------------------------------------------------------------------------

import os
import re
import sys

MOVED_PIN = "desc_base_va[0]"
SHIFTED_PIN = "seg_ready"
SHIFT = 50.0
REWIRED_CELL = "AND2x2_ASAP7_75t_R"


def move_pin_east(text):
    width = float(re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M).group(1))
    start = text.index(f"  PIN {MOVED_PIN}\n")
    end = text.index(f"  END {MOVED_PIN}\n", start)

    def mirror(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {width - x1:.3f} {y0:g} {width - x0:.3f} {y1:g} ;"

    block, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", mirror, text[start:end])
    if not count:
        raise SystemExit(f"views_bad.py: pin {MOVED_PIN} has no rectangle")
    return text[:start] + block + text[end:]


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position
    raise SystemExit("views_bad.py: Liberty group does not close")


def shift_setup(text):
    start = text.index(f'pin("{SHIFTED_PIN}")')
    end = group_end(text, start)
    pin = text[start:end]
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", pin):
        body_end = group_end(pin, timing.start())
        body = pin[timing.start():body_end]
        if "timing_type : setup_rising;" not in body:
            continue

        def later(match):
            shifted = ",".join(f"{float(value) + SHIFT:g}" for value in match.group(1).split(","))
            return f'"{shifted}"'

        body = re.sub(r'"([-0-9.,]+)"', later, body)
        pin = pin[:timing.start()] + body + pin[body_end:]
        return text[:start] + pin + text[end:]
    raise SystemExit(f"views_bad.py: {SHIFTED_PIN} has no setup arc")


def rewire(text):
    pattern = re.compile(rf"^ {REWIRED_CELL} (_\d+_) \(\.A\(([^)]+)\),\n\s+\.B\(([^)]+)\),", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"views_bad.py: no {REWIRED_CELL} to rewire")
    name, first, second = match.groups()
    changed = match.group(0).replace(f".B({second})", f".B({first})")
    print(f"views_bad.py: {name} pin B moved from {second} to {first}")
    return text[:match.start()] + changed + text[match.end():]


def main():
    good, bad = sys.argv[1], sys.argv[2]
    os.makedirs(bad)
    faults = {"vtu.lef": move_pin_east, "vtu_slow.lib": shift_setup, "vtu.v": rewire}
    for name in sorted(os.listdir(good)):
        source = os.path.abspath(os.path.join(good, name))
        if name not in faults:
            os.symlink(source, os.path.join(bad, name))
            continue
        with open(source) as handle:
            text = handle.read()
        changed = faults[name](text)
        if changed == text:
            raise SystemExit(f"views_bad.py: {name} unchanged")
        with open(os.path.join(bad, name), "w") as handle:
            handle.write(changed)
    missing = set(faults) - set(os.listdir(bad))
    if missing:
        raise SystemExit(f"views_bad.py: {', '.join(sorted(missing))} missing in {good}")


if __name__ == "__main__":
    main()
