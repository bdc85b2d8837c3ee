#!/usr/bin/env python3
"""Points the design descriptions of a source copy at the copy: python3 scripts/eco_designs.py FOLDER NAME ..."""

import json
import sys
from pathlib import Path

PATH_LISTS = ("files", "inc")
BENCH_PATH_LISTS = ("files", "inc", "data")


def moved(folder, path):
    return str(Path(folder) / path)


def rewrite(folder, name):
    description_path = Path(folder) / "designs" / (name + ".json")
    description = json.loads(description_path.read_text())

    for key in PATH_LISTS:
        description[key] = [moved(folder, path) for path in description.get(key) or []]
    for key in ("spec", "model"):
        if description.get(key):
            description[key] = moved(folder, description[key])

    bench = description["bench"]
    for key in BENCH_PATH_LISTS:
        bench[key] = [moved(folder, path) for path in bench.get(key) or []]

    # the bench opens its cases by a path from the project's root
    defines = bench.get("defines") or {}
    defines["RSI_CASES"] = '"%s/"' % moved(folder, "tests/cases")
    bench["defines"] = defines

    flow = description.get("flow") or {}
    if flow.get("config"):
        flow["config"] = moved(folder, flow["config"])
    flow["sdc"] = [moved(folder, path) for path in flow.get("sdc") or []]

    description_path.write_text(json.dumps(description, indent=2) + "\n")


def main(arguments):
    if len(arguments) < 2:
        sys.exit("usage: eco_designs.py FOLDER NAME ...")
    folder = arguments[0].rstrip("/")
    for name in arguments[1:]:
        rewrite(folder, name)


if __name__ == "__main__":
    main(sys.argv[1:])
