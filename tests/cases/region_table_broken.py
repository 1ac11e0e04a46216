#!/usr/bin/env python3
# Inputs of the region table with one fault each, and the FAIL line that the table must give

import re
import subprocess
import sys
from pathlib import Path


def run(work, regions, floorplan, netlist, options):
    command = ["python3", "scripts/region_table.py", "--regions", str(regions), "--floorplan", str(floorplan),
               "--netlist", str(netlist), "--output", str(work / "region_table.rst")] + options
    return subprocess.run(command, capture_output=True, text=True)


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: region_table_broken.py REGIONS FLOORPLAN_DEF NETLIST WORK [OPTIONS]")
    regions, floorplan, netlist, work = (Path(argument) for argument in sys.argv[1:5])
    options = sys.argv[5:]
    for path in (regions, floorplan, netlist):
        if not path.is_file():
            sys.exit(f"no {path}")
    work.mkdir(parents=True, exist_ok=True)
    text = regions.read_text()

    # A rectangle with a fifth coordinate
    unparsed = work / "regions_unparsed.txt"
    unparsed.write_text(re.sub(r"^(south_band .*)$", r"\1 1.000", text, count=1, flags=re.M))

    # Lane channel 1 moved into the die's margin, where no row stands
    no_rows = work / "regions_no_rows.txt"
    lines = [line for line in text.splitlines() if not line.startswith("lane_channel_1 ")]
    lines.append("lane_channel_1 0.100 0.100 0.900 0.900")
    no_rows.write_text("\n".join(lines) + "\n")

    # One inverter of the netlist given a master that no LEF holds
    unsized = work / "final_unsized.v"
    unsized.write_text(netlist.read_text().replace("INVx1_ASAP7_75t_R ", "INVx1_ASAP7_75t_Q ", 1))

    cases = [
        ("unparsed line", run(work, unparsed, floorplan, netlist, options), r"^FAIL region_table: .*cannot parse '"),
        ("region without rows", run(work, no_rows, floorplan, netlist, options),
         r"^FAIL region_table: region lane_channel_1 holds no rows$"),
        ("master without size", run(work, regions, floorplan, unsized, options),
         r"^FAIL region_table: cannot size master INVx1_ASAP7_75t_Q "),
    ]
    failures = 0
    for name, result, expected in cases:
        if result.returncode != 0 and re.search(expected, result.stdout, re.M):
            print(f"PASS region table refuses the {name}")
        else:
            print(f"FAIL region table accepts the {name}: exit {result.returncode}, {result.stdout[-300:]!r}")
            failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
