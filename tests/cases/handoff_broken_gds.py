# GDS of the outline alone with an M7 wire in a reserved band: klayout -zz -rd abstract_path=LEF -rd gds_path=GDS -r tests/cases/handoff_broken_gds.py

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_broken import band_track_x  # noqa: E402

size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", open(abstract_path).read())
width, height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
layout.dbu = 0.00025
top = layout.create_cell("kloten_ecc")
top.shapes(layout.layer(235, 0)).insert(pya.DBox(0, 0, width, height))
x = band_track_x()
top.shapes(layout.layer(70, 0)).insert(pya.DBox(x - 0.016, 20, x + 0.016, 60))
layout.write(gds_path)
