#!/usr/bin/env python3
# Copy of sign-off's IR tables with one fault, and the FAIL line that the IR report must give

import json
import sys
from pathlib import Path

FILES = ["report.json", "power/instances.tsv", "ir/VDD.tcl", "ir/VDD.current.csv", "ir/VDD.voltage.csv",
         "ir/VSS.tcl", "ir/VSS.current.csv", "ir/VSS.voltage.csv"]
CASES = ["missing_table", "renamed_column", "cut_line", "no_drop_item", "over_limit"]


def rewrite(source, target, change):
    target.unlink()
    with source.open() as old, target.open("w") as new:
        for number, line in enumerate(old, 1):
            new.write(change(number, line))


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in CASES:
        sys.exit(f"usage: ir_broken.py SIGNOFF_DIR OUTPUT_DIR {'|'.join(CASES)}")
    source, target, case = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]

    # Unchanged tables stay links, since they are large
    for name in FILES:
        if not (source / name).is_file():
            sys.exit(f"no {source / name}")
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        (target / name).symlink_to((source / name).resolve())

    if case == "missing_table":
        (target / "ir/VSS.current.csv").unlink()
        expected = r"^FAIL ir report: no file .*/ir/VSS\.current\.csv$"
    elif case == "renamed_column":
        rewrite(source / "ir/VDD.voltage.csv", target / "ir/VDD.voltage.csv",
                lambda number, line: line.replace("Voltage", "Volts") if number == 1 else line)
        expected = r"^FAIL ir report: .*/ir/VDD\.voltage\.csv: columns .*'Volts'"
    elif case == "cut_line":
        rewrite(source / "ir/VSS.current.csv", target / "ir/VSS.current.csv",
                lambda number, line: line.rsplit(",", 1)[0] + "\n" if number == 1000 else line)
        expected = r"^FAIL ir report: .*/ir/VSS\.current\.csv:1000: cannot parse"
    elif case == "no_drop_item":
        report = json.loads((source / "report.json").read_text())
        items = report["checks"]["ir"]["items"]
        report["checks"]["ir"]["items"] = [item for item in items if item["name"] != "drop/VDD"]
        (target / "report.json").unlink()
        (target / "report.json").write_text(json.dumps(report))
        expected = r"^FAIL ir report: .*report\.json has no item drop/VDD$"
    else:
        # The worst VSS pin raised to 18 mV, which is 22.5 mV at 1.25 times the
        # power, with sign-off's item saying the same so that only the limit fails
        report = json.loads((source / "report.json").read_text())
        item = next(item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VSS")
        instance = item["text"].split(" mV at ")[1].split(" ")[0]
        item["text"] = f"2.5714 % (at most 2.4), 18 mV at {instance} {item['text'].split(instance)[1].strip()}"
        (target / "report.json").unlink()
        (target / "report.json").write_text(json.dumps(report))
        rewrite(source / "ir/VSS.voltage.csv", target / "ir/VSS.voltage.csv",
                lambda number, line: (line.rsplit(",", 1)[0] + ",0.018\n"
                                      if line.split(",")[0].replace("\\", "") == instance else line))
        expected = r"^FAIL ir report: VSS 22\.50 mV over 21\.0 mV"
    (target / "expected").write_text(expected + "\n")
    print(f"{case}: {target}")


if __name__ == "__main__":
    main()
