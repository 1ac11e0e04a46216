# Hand-off GDS read back: klayout -zz -rd gds_path=GDS -rd abstract_path=LEF -rd bands_path=BANDS -r scripts/check_handoff_gds.py

import os
import re
import sys
from pathlib import Path

import pya

# The top level, as make passes it
top_name = os.environ.get("DESIGN_TOP", "kloten_ecc")
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def check():
    abstract = open(abstract_path).read()
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", abstract)
    if not size:
        raise RuntimeError(f"no SIZE in {abstract_path}")
    width, height = float(size.group(1)), float(size.group(2))
    bands = [line.split() for line in open(bands_path) if line.strip()]
    if not bands:
        raise RuntimeError(f"no bands in {bands_path}")

    layout = pya.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise RuntimeError(f"top cells {tops}, not {top_name} alone")
    top = layout.top_cell()

    # Outline
    die = pya.DBox(0, 0, width, height)
    outline = top.dbbox()
    if outline != die:
        fail(f"GDS outline {outline} is not the abstract's {die}")
    else:
        print(f"PASS GDS outline: {width} x {height} um, as the abstract")

    # Cell drawings
    # The memories have no drawing in the kit and stay empty. They are the
    # masters of class BLOCK in the kit's LEF files, whatever their names.
    lef_folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"

    def is_macro(name):
        lef = lef_folder / f"{name}.lef"
        return lef.is_file() and re.search(r"^\s*CLASS\s+BLOCK\b", lef.read_text(), re.M) is not None

    empty = sorted(layout.cell(index).name for index in top.each_child_cell()
                   if layout.cell(index).bbox().empty() and not is_macro(layout.cell(index).name))
    if empty:
        fail(f"GDS: {len(empty)} cells have no drawing, such as {', '.join(empty[:5])}")
    else:
        print(f"PASS GDS cells: {sum(1 for _ in top.each_child_cell())} placed masters drawn, memories left empty")

    # Reserved M7 bands, wires and pins alike
    metal = pya.Region()
    for datatype in (0, 251):
        index = layout.find_layer(70, datatype)
        if index is not None:
            metal.insert(pya.RecursiveShapeIterator(layout, top, index))
    if metal.is_empty():
        raise RuntimeError("no M7 (70/0) shapes in the GDS")
    for number, x0, x1 in bands:
        band = pya.Region(pya.DBox(float(x0), 0, float(x1), height).to_itype(layout.dbu))
        inside = metal & band
        label = f"M7 band {number}: x {float(x0):.3f} to {float(x1):.3f} um"
        if inside.is_empty():
            print(f"PASS GDS {label} open")
        else:
            box = inside.bbox().to_dtype(layout.dbu)
            fail(f"GDS {label}, M7 shapes in it: {inside.count()}, within {box}")


try:
    check()
except Exception as error:
    fail(f"GDS check could not run: {error}")

if failures:
    print(f"FAIL handoff GDS: {len(failures)} faults")
    sys.exit(1)
print("PASS handoff GDS")
