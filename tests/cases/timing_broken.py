#!/usr/bin/env python3
# Copy of a sign-off run's timing reports with one fault, and the FAIL line that the excerpt must give
# python3 tests/cases/timing_broken.py SIGNOFF_DIR COPY_DIR CASE

import re
import shutil
import sys
from pathlib import Path

CASES = ["slack", "cut_stage", "no_required", "no_capture_edge"]


def first_path(lines):
    """Line numbers of the first path, from its Startpoint to its slack."""
    start = next(n for n, line in enumerate(lines) if line.startswith("Startpoint:"))
    end = next(n for n in range(start, len(lines)) if "slack (" in lines[n])
    return start, end


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in CASES:
        sys.exit(f"usage: timing_broken.py SIGNOFF_DIR COPY_DIR {'|'.join(CASES)}")
    source = Path(sys.argv[1]) / "timing"
    target = Path(sys.argv[2])
    case = sys.argv[3]
    copy = target / "timing"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy, ignore=shutil.ignore_patterns("*.log", "*.tsv", "*.tcl", "*.sdc", "*.cmd"))

    if case == "slack":
        report = copy / "shift" / "FF" / "hold.rpt"
        text = report.read_text()
        if "slack (MET)" not in text:
            sys.exit(f"{report}: nothing to break")
        report.write_text(text.replace("slack (MET)", "slack (GOOD)", 1))
        expected = r"^FAIL timing excerpt: .*/shift/FF/hold\.rpt:[0-9]+: unparsed slack line: .*slack \(GOOD\)$"

    elif case == "cut_stage":
        # The time column of the first stage that drives a net
        report = copy / "mbist" / "SS" / "setup.rpt"
        lines = report.read_text().splitlines()
        stage = re.compile(r"^(\s+\d+\s+\S+\s+\S+\s+\S+)\s+\S+(\s+[v^]\s+\S+\s+\(\S+\))$")
        number = next(n for n, line in enumerate(lines) if stage.match(line))
        lines[number] = stage.sub(r"\1\2", lines[number])
        report.write_text("\n".join(lines) + "\n")
        expected = rf"^FAIL timing excerpt: .*/mbist/SS/setup\.rpt:{number + 1}: unparsed line: "

    elif case == "no_required":
        report = copy / "func" / "SS" / "setup.rpt"
        lines = report.read_text().splitlines()
        start, end = first_path(lines)
        kept = [line for n, line in enumerate(lines) if not (start <= n <= end and "data required time" in line)]
        if len(kept) != len(lines) - 2:
            sys.exit(f"{report}: the first path has not two required-time lines")
        report.write_text("\n".join(kept) + "\n")
        expected = r"^FAIL timing excerpt: .*/func/SS/setup\.rpt:[0-9]+: no data required time before this line$"

    else:
        # The capture clock's edge of the first hold path, whose edge is at 0 so the times still add up
        report = copy / "func" / "FF" / "hold.rpt"
        lines = report.read_text().splitlines()
        start, end = first_path(lines)
        edges = [n for n in range(start, end) if re.match(r"^\s+0\.0000\s+0\.0000\s+clock \S+ \(rise edge\)$", lines[n])]
        if len(edges) != 2:
            sys.exit(f"{report}: the first path has not two clock edges at 0")
        del lines[edges[1]]
        report.write_text("\n".join(lines) + "\n")
        expected = r"^FAIL timing excerpt: .*/func/FF/hold\.rpt:[0-9]+: the required time starts with neither a clock edge nor a bound$"

    (target / "expected").write_text(expected + "\n")


if __name__ == "__main__":
    main()
