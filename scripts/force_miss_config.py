#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# force_miss_config.py    Design and sign-off files of a measurement copy
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

MAX_RUNS = 12


class Refused(Exception):
    pass


def moved(value, old, new):
    if isinstance(value, str):
        return new + value[len(old):] if value.startswith(old) else value
    if isinstance(value, list):
        return [moved(item, old, new) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, old, new) for key, item in value.items()}
    return value


def design(path, source, copy, run, replaced):
    data = json.loads(path.read_text())
    data = moved(data, source.as_posix() + "/", copy.as_posix() + "/")
    runs = data.get("bench", {}).get("plusargs")
    if not isinstance(runs, list):
        raise Refused(f"{path}: no bench.plusargs")
    if run in runs:
        raise Refused(f"{path}: run '{run}' is already listed")
    if replaced not in runs:
        raise Refused(f"{path}: no run '{replaced}' to replace; the runs are {', '.join(runs)}")
    runs[runs.index(replaced)] = run
    if len(runs) > MAX_RUNS:
        raise Refused(f"{path}: {len(runs)} runs, at most {MAX_RUNS}")
    return json.dumps(data, indent=2) + "\n"


def replace_line(text, key, value, path):
    pattern = re.compile(rf'^({key}[ \t]*=[ \t]*)"[^"]*"[ \t]*$', re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        raise Refused(f"{path}: {len(found)} lines set '{key}', expected exactly one")
    return pattern.sub(lambda match: f'{match.group(1)}"{value}"', text)


def configuration(path, design_path, workload):
    text = path.read_text()
    text = replace_line(text, "design", design_path.as_posix(), path)
    text = replace_line(text, "workload", workload, path)
    return text


def main():
    parser = argparse.ArgumentParser(description="Design and sign-off files of a measurement copy")
    parser.add_argument("--source", type=Path, required=True, help="sources of the level, with design.json")
    parser.add_argument("--copy", type=Path, required=True, help="the patched copy of those sources")
    parser.add_argument("--config", type=Path, required=True, help="the level's sign-off configuration")
    parser.add_argument("--run", required=True, help="plusargs of the added run")
    parser.add_argument("--replace", required=True, help="plusargs of the run that it replaces")
    parser.add_argument("--out-config", type=Path, required=True)
    arguments = parser.parse_args()

    design_path = arguments.copy / "design.json"
    workload = ",".join(arguments.run.lstrip("+").split(" +"))
    try:
        design_text = design(arguments.source / "design.json", arguments.source, arguments.copy,
                             arguments.run, arguments.replace)
        config_text = configuration(arguments.config, design_path, workload)
    except (Refused, OSError, ValueError) as error:
        print(f"force-miss-config: FAIL: {error}")
        return 1

    design_path.write_text(design_text)
    arguments.out_config.parent.mkdir(parents=True, exist_ok=True)
    arguments.out_config.write_text(config_text)
    print(f"force-miss-config: {design_path} and {arguments.out_config}, workload {workload}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
