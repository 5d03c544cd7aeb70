#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_layers.py    Base layers of two GDS files by XOR
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
FIRST_UPPER = "V1"


class SetupError(Exception):
    pass


# ---------------------------------------------------------------------------
# Kit layers
# ---------------------------------------------------------------------------

def read_stack(tech_lef):
    """Routing and cut layers of the technology LEF, from the bottom."""
    with open(tech_lef) as handle:
        text = handle.read()
    stack = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", match.group(2))
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            stack.append(match.group(1))
    return stack


def read_layer_map(technology):
    """GDS layer and datatype of each LEF/DEF layer name, from the layer
    map that the flow's stream-out takes from the KLayout technology."""
    with open(technology) as handle:
        text = handle.read()
    mapping = {}
    for body in re.findall(r"<layer-map>\s*layer_map\((.*?)\)\s*</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", body):
            mapping[name] = (int(layer), int(datatype))
    return mapping


def read_layer_names(properties):
    names = {}
    if not properties or not os.path.exists(properties):
        return names
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


def upper_layers(stack, mapping):
    """GDS layer numbers of V1 and every layer above it in the stack."""
    if FIRST_UPPER not in stack:
        raise SetupError(f"the technology LEF has no layer {FIRST_UPPER}")
    if FIRST_UPPER not in mapping:
        raise SetupError(f"the layer map has no layer {FIRST_UPPER}")
    upper = set()
    for name in stack[stack.index(FIRST_UPPER):]:
        for mapped, (layer, _) in mapping.items():
            if mapped == name or mapped.startswith(name + "."):
                upper.add(layer)
    if "M1" not in mapping or mapping["M1"][0] in upper:
        raise SetupError("the layer map does not put M1 below V1")
    return upper


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def load(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SetupError(f"{path}: {error}")
    if not layout.has_cell(top):
        raise SetupError(f"{path}: no cell {top}")
    return layout, layout.cell(top)


def main():
    parser = argparse.ArgumentParser(description="XOR two layouts layer by layer. Layers "
                                     "below V1 must match; V1 and above may differ.")
    parser.add_argument("first", help="GDS of the earlier stepping")
    parser.add_argument("second", help="GDS of the later stepping")
    parser.add_argument("--top", default="vtu")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--layer-map", default=os.path.join(PLATFORM, "KLayout", "asap7.lyt"),
                        help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--layer-names", default=os.path.join(PLATFORM, "KLayout", "asap7.lyp"),
                        help="KLayout layer properties, for names in the report")
    parser.add_argument("--report", help="file for a copy of the report")
    args = parser.parse_args()

    start = time.monotonic()
    lines = []

    def report(line=""):
        print(line, flush=True)
        lines.append(line)

    def finish(verdict):
        report(f"LAYERS {verdict}")
        if args.report:
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return 0 if verdict == "PASS" else 1

    try:
        mapping = read_layer_map(args.layer_map)
        upper = upper_layers(read_stack(args.tech_lef), mapping)
        first, first_top = load(args.first, args.top)
        second, second_top = load(args.second, args.top)
    except (OSError, SetupError) as error:
        report(f"Setup: {error}")
        return finish("FAIL")
    if first.dbu != second.dbu:
        report(f"Setup: database units differ ({first.dbu} and {second.dbu} um)")
        return finish("FAIL")

    names = read_layer_names(args.layer_names)
    for name, key in mapping.items():
        names.setdefault(key, name)

    # Deep regions keep the cell hierarchy, so the library cells are not
    # flattened at each of their placements.
    store = db.DeepShapeStore()
    store.threads = args.threads

    keys = sorted({(info.layer, info.datatype) for layout in (first, second)
                   for info in layout.layer_infos()})
    if not keys:
        report("Setup: neither layout has a layer")
        return finish("FAIL")
    report(f"Layers of {args.first} against {args.second}, top cell {args.top}")
    report(f"{'layer':<8}  {'name':<16}  {'stack':<9}  {'shapes':>10}  {'differences':>11}")
    differing = {"below V1": [], "V1 and up": []}
    for key in keys:
        regions = []
        for layout, top in ((first, first_top), (second, second_top)):
            index = layout.find_layer(*key)
            regions.append(db.Region() if index is None
                           else db.Region(top.begin_shapes_rec(index), store))
        shapes = regions[0].count()
        differences = (regions[0] ^ regions[1]).count()
        stack = "V1 and up" if key[0] in upper else "below V1"
        label = f"{key[0]}/{key[1]}"
        if differences:
            differing[stack].append(f"{label} {names.get(key, '')}".strip())
        report(f"{label:<8}  {names.get(key, '-'):<16}  {stack:<9}  {shapes:>10}  {differences:>11}")

    report(f"Compared {len(keys)} layers in {time.monotonic() - start:.0f} s "
           f"with {args.threads} threads")
    for stack in ("V1 and up", "below V1"):
        total = sum(1 for key in keys if (key[0] in upper) == (stack == "V1 and up"))
        listed = f" ({', '.join(differing[stack])})" if differing[stack] else ""
        report(f"Differing layers {stack}: {len(differing[stack])} of {total}{listed}")
    return finish("FAIL" if differing["below V1"] else "PASS")


if __name__ == "__main__":
    sys.exit(main())
