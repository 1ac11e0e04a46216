#!/usr/bin/env python3
# Inputs of the decap report with one fault, and the FAIL line that the report must give

import json
import subprocess
import sys
from pathlib import Path

CASES = ["no_power", "no_typical_model", "cut_output"]


def cut(arguments):
    """The simulator with every capacitance line of its output dropped."""
    result = subprocess.run(["ngspice"] + arguments, capture_output=True, text=True)
    sys.stdout.write("".join(line + "\n" for line in result.stdout.splitlines() if not line.startswith("cap_high_f")))
    sys.stderr.write(result.stderr)
    return result.returncode


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "cut":
        return cut(sys.argv[2:])
    if len(sys.argv) != 5 or sys.argv[4] not in CASES:
        sys.exit(f"usage: decap_broken.py SIGNOFF_DIR MODELS_DIR OUTPUT_DIR {'|'.join(CASES)}")
    signoff, models, target, case = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4]
    for path in (signoff / "report.json", models / "7nm_TT.pm"):
        if not path.is_file():
            sys.exit(f"no {path}")

    # Links to the sign-off run and the kit's models, of which the case drops one
    (target / "signoff").mkdir(parents=True, exist_ok=True)
    (target / "models").mkdir(parents=True, exist_ok=True)
    for name in ("report.json", "power"):
        if (signoff / name).exists():
            (target / "signoff" / name).symlink_to((signoff / name).resolve())
    for model in models.glob("*.pm"):
        (target / "models" / model.name).symlink_to(model.resolve())
    simulator = "ngspice"

    if case == "no_power":
        report = json.loads((signoff / "report.json").read_text())
        report.get("checks", {}).pop("power", None)
        (target / "signoff" / "report.json").unlink()
        (target / "signoff" / "report.json").write_text(json.dumps(report))
        expected = r"^FAIL decap report: .*report\.json has no power check$"
    elif case == "no_typical_model":
        (target / "models" / "7nm_TT.pm").unlink()
        expected = r"^FAIL decap report: no file .*/7nm_TT\.pm$"
    else:
        simulator = f"python3 {Path(__file__).resolve()} cut"
        expected = r"^FAIL decap report: .*DECAPx1_ASAP7_75t_\w+_TT\.log: no cap_high_f in the simulator's output$"
    (target / "simulator").write_text(simulator + "\n")
    (target / "expected").write_text(expected + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
