#!/usr/bin/env python3
"""Points a patched copy's design.json at the copy's own RTL and testbench.

Sign-off reads the paths of design.json from the project's root, so the
copy's files are named through its folder. Data, model, specification and
flow settings stay those of the root."""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", type=Path, help="folder of the patched copy, relative to the root")
    arguments = parser.parse_args()
    path = arguments.copy / "design.json"
    design = json.loads(path.read_text())

    def moved(name):
        if name.startswith(("rtl/", "tb/")):
            if not (arguments.copy / name).exists():
                sys.exit(f"FAIL eco design: {name} is not in {arguments.copy}")
            return str(arguments.copy / name)
        return name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    if not any(name.startswith(str(arguments.copy)) for name in design["files"]):
        sys.exit("FAIL eco design: no RTL file moved")
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {arguments.copy}")


if __name__ == "__main__":
    main()
