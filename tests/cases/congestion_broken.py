#!/usr/bin/env python3
# Inputs of the congestion map with one fault each, and the FAIL line that the map must give

import os
import re
import subprocess
import sys
from pathlib import Path


def run(work, layout, report, name, lefs=()):
    command = ["python3", "scripts/congestion_map.py", "--def", str(layout), "--report", str(report),
               "--output", str(work / f"{name}.png")] + [word for lef in lefs for word in ("--lef", str(lef))]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_broken.py DEF REPORT WORK")
    layout, report, work = (Path(argument) for argument in sys.argv[1:])
    for path in (layout, report):
        if not path.is_file():
            sys.exit(f"no {path}")
    work.mkdir(parents=True, exist_ok=True)

    # The first bbox line cut after its first corner
    lines = report.read_text().splitlines(keepends=True)
    number = next((index for index, line in enumerate(lines) if line.lstrip().startswith("bbox = ")), None)
    if number is None:
        sys.exit(f"{report} has no bbox line to break")
    lines[number] = lines[number].split(" - ")[0] + " -\n"
    cut = work / "congestion_cut.rpt"
    cut.write_text("".join(lines))

    # The layout up to its components, without its die area
    without_die = work / "final_without_die.def"
    with layout.open() as source, without_die.open("w") as target:
        for line in source:
            if not line.startswith("DIEAREA "):
                target.write(line)
            if line.startswith("END COMPONENTS"):
                break

    # The LEF files of every macro master but the line buffer's
    masters = sorted(set(re.findall(r"^\s*- \S+ (\S+) .*\+ FIXED", layout.read_text(), re.M)) - {"TAPCELL_ASAP7_75t_R"})
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    partial = [folder / f"{master}.lef" for master in masters if master != "fakeram7_64x256"]
    if len(partial) != len(masters) - 1:
        sys.exit(f"no line-buffer macro among the fixed masters {masters} of {layout}")

    empty = work / "congestion_empty.rpt"
    empty.write_text("")
    missing = work / "congestion_missing.rpt"
    missing.unlink(missing_ok=True)

    refused = [
        ("unparsable bbox line", run(work, layout, cut, "cut"),
         rf"^FAIL congestion map: .*congestion_cut\.rpt:{number + 1}: cannot parse 'bbox = "),
        ("layout without DIEAREA", run(work, without_die, report, "without_die"),
         r"^FAIL congestion map: .*final_without_die\.def: no DIEAREA$"),
        ("missing report", run(work, layout, missing, "missing"),
         r"^FAIL congestion map: no file .*congestion_missing\.rpt$"),
        ("layout with a macro whose LEF is missing", run(work, layout, report, "partial", partial),
         r"^FAIL congestion map: .*: fixed instance u_line_buffer\.u_mem\d\.u_macro of fakeram7_64x256 is in no LEF$"),
    ]
    failures = 0
    for name, result, expected in refused:
        if result.returncode == 1 and re.search(expected, result.stdout, re.M):
            print(f"PASS congestion map refuses the {name}: {result.stdout.strip()}")
        else:
            print(f"FAIL congestion map accepts the {name}: exit {result.returncode}, {result.stdout[-300:]!r}")
            failures += 1

    # An empty report is a route without crowded edges
    result = run(work, layout, empty, "empty")
    if result.returncode == 0 and re.search(r"^congestion map: 0 gcell edges over capacity", result.stdout, re.M):
        print("PASS congestion map reads the empty report as none over capacity")
    else:
        print(f"FAIL congestion map refuses the empty report: exit {result.returncode}, {result.stdout[-300:]!r}")
        failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
