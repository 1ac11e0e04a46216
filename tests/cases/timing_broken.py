# Copy of a sign-off run's timing reports with one slack line changed, which the excerpt must refuse
# python3 tests/cases/timing_broken.py SIGNOFF_DIR COPY_DIR

import shutil
import sys
from pathlib import Path

source = Path(sys.argv[1]) / "timing"
copy = Path(sys.argv[2]) / "timing"
if copy.exists():
    shutil.rmtree(copy)
shutil.copytree(source, copy, ignore=shutil.ignore_patterns("*.log", "*.tsv", "*.tcl", "*.sdc", "*.cmd"))
report = copy / "shift" / "FF" / "hold.rpt"
text = report.read_text()
if "slack (MET)" not in text:
    sys.exit(f"{report}: nothing to break")
report.write_text(text.replace("slack (MET)", "slack (GOOD)", 1))
