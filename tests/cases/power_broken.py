#!/usr/bin/env python3
# Copy of sign-off's power table with one fault, and the line that the size report must fail with

import re
import sys
from pathlib import Path

CASES = ["cut_line", "missing_instance", "unknown_instance", "wrong_total"]


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in CASES:
        sys.exit(f"usage: power_broken.py INSTANCES_TSV OUTPUT_DIR {'|'.join(CASES)}")
    source, target, case = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    if not source.is_file():
        sys.exit(f"no {source}")
    lines = source.read_text().splitlines(keepends=True)
    if len(lines) < 1000:
        sys.exit(f"{source}: too short to break")

    # The first SRAM and the first flip-flop of the table
    sram = next(number for number, line in enumerate(lines) if line.split("\t")[1].startswith("fakeram"))
    register = next(number for number, line in enumerate(lines)
                    if "." in line.split("\t")[0] and line.split("\t")[1].startswith("SDFH"))
    table = r".*/instances\.tsv"

    if case == "cut_line":
        lines[999] = lines[999].rsplit("\t", 1)[0] + "\n"
        expected = rf"^size_report: {table}:1000: cannot parse '"
    elif case == "missing_instance":
        name = lines.pop(sram).split("\t")[0]
        expected = rf"^size_report: {table}: instance {re.escape(name)} of the placed netlist is missing \(1 in all\)$"
    elif case == "unknown_instance":
        name, rest = lines[register].split("\t", 1)
        lines[register] = f"{name}_renamed\t{rest}"
        expected = rf"^size_report: {table}: instance {re.escape(name)}_renamed is not in the placed netlist \(1 in all\)$"
    else:
        fields = lines[sram].rstrip("\n").split("\t")
        fields[5] = repr(2 * float(fields[5]))
        lines[sram] = "\t".join(fields) + "\n"
        expected = rf"^size_report: {table}:{sram + 1}: total_w is not the sum of the other three columns$"

    target.mkdir(parents=True, exist_ok=True)
    (target / "instances.tsv").write_text("".join(lines))
    (target / "expected").write_text(expected + "\n")
    print(f"{case}: {target}")


if __name__ == "__main__":
    main()
