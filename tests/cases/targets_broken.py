#!/usr/bin/env python3
# Copy of a finished layout with every RVT logic cell moved to SLVT

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: targets_broken.py LAYOUT_DIR OUTPUT_DIR")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)

    # The timing views stay as they are, so links serve
    for name in ("final.sdc", "final.spef", "outline.txt"):
        link = target / name
        if link.exists() or link.is_symlink():
            link.unlink()
        link.symlink_to((source / name).resolve())

    component = re.compile(r"^(\s*- \S+ )(\w+)_ASAP7_75t_R( .*)$")
    moved = 0
    in_components = False
    with (source / "final.def").open() as layout, (target / "final.def").open("w") as copy:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            match = component.match(line) if in_components else None
            if match and not re.match(r"(FILLER|DECAP|TAPCELL)", match.group(2)):
                line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}\n"
                moved += 1
            copy.write(line)
    if moved == 0:
        sys.exit("no RVT cells found")
    print(f"moved {moved} cells from RVT to SLVT")


if __name__ == "__main__":
    main()
