#!/usr/bin/env python3
# Hand-off SPEF for each corner, from sign-off's extraction where it is current

import argparse
import glob
import hashlib
import shutil
import sys
from pathlib import Path

CORNERS = {"slow": ["SS", "WC", "slow"], "typical": ["TT", "TC", "typical"], "fast": ["FF", "BC", "fast"]}


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", default="build/layout")
    parser.add_argument("--signoff", default="build/signoff*/kloten_ecc/parasitics build/signoff*/parasitics")
    parser.add_argument("--out", default="build/handoff")
    arguments = parser.parse_args()
    layout, out = Path(arguments.layout), Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Sign-off keeps the DEF that it extracted in layout/ beside parasitics/.
    # A run whose DEF differs from the layout's is of another layout. The
    # newest current run wins.
    flow_spef = layout / "final.spef"
    layout_def = layout / "final.def"
    layout_sum = checksum(layout_def)
    runs = []
    folders = sorted({folder for pattern in arguments.signoff.split() for folder in glob.glob(pattern)})
    for folder in map(Path, folders):
        files = list(folder.glob("*.spef"))
        if files:
            extracted = folder.parent / "layout" / "final.def"
            same = extracted.is_file() and extracted.stat().st_size == layout_def.stat().st_size and checksum(extracted) == layout_sum
            runs.append((max(file.stat().st_mtime for file in files), folder, same))
    current = sorted(run[:2] for run in runs if run[2])

    notes = []
    for corner, names in CORNERS.items():
        target = out / f"kloten_ecc_{corner}.spef"
        found = None
        if current:
            folder = current[-1][1]
            found = next((folder / f"{name}.spef" for name in names if (folder / f"{name}.spef").is_file()), None)
        if found:
            shutil.copyfile(found, target)
            notes.append(f"{corner} {target.name}: sign-off's extraction {found}")
            continue
        if not current and runs:
            reason = f"no sign-off extraction ({', '.join(str(run[1]) for run in sorted(runs))}) was made from {layout_def}"
        elif not current:
            reason = f"no sign-off run has written a SPEF in {' or '.join(arguments.signoff.split())}"
        else:
            reason = f"sign-off's run in {current[-1][1]} extracted no {corner} corner"
        shutil.copyfile(flow_spef, target)
        notes.append(f"{corner} {target.name}: the flow's extraction {flow_spef}, since {reason}")

    (out / "parasitics.txt").write_text("\n".join(notes) + "\n")
    print("\n".join(notes))


if __name__ == "__main__":
    sys.exit(main())
