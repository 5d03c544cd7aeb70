#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# a1_design.py    Design description of the patched A1 sources
# ---------------------------------------------------------------------------

import json
import sys
from pathlib import Path

A1_RUN = "+test=a1 +seed=3"
MAX_RUNS = 12


def moved(path, src):
    return f"{src}/{path}"


def main():
    src = sys.argv[1].rstrip("/")
    design_path = Path(src) / "design.json"
    design = json.loads(design_path.read_text())

    # File paths count from the project's root
    design["files"] = [moved(f, src) for f in design["files"]]
    design["inc"] = [moved(f, src) for f in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(f, src) for f in bench[key]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key], src)
    design["flow"]["sdc"] = [moved(f, src) for f in design["flow"]["sdc"]]

    # The A1 run takes the place of the last random run, which it repeats
    # after its directed part
    runs = bench["plusargs"]
    randoms = [k for k, run in enumerate(runs) if run.split()[0] == "+test=random"]
    if randoms:
        runs[randoms[-1]] = A1_RUN
    elif len(runs) < MAX_RUNS:
        runs.append(A1_RUN)
    else:
        sys.exit(f"{design_path}: {len(runs)} runs and no random run to replace")
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    # The synthesis lists, A0's and the low-power version's, name files
    # from the root too
    for files_list in (Path(src) / "rtl" / "files.f", Path(src) / "rtl" / "lp" / "files.f"):
        lines = []
        for line in files_list.read_text().splitlines():
            entry = line.strip()
            if entry and not entry.startswith(("//", "#", "+")):
                line = moved(entry, src)
            lines.append(line)
        files_list.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
