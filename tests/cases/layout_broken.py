#!/usr/bin/env python3
# A final DEF with one fault, and the FAIL line that the base digest or the wiring comparison must give

import re
import sys
from pathlib import Path

CASES = {
    "moved_cell": "base_digest",
    "swapped_master": "base_digest",
    "cut_components": "base_digest",
    "moved_wire": "wiring_diff",
    "bad_point": "wiring_diff",
}
HELD_LAYER = "M6"


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.MULTILINE)
    end = re.compile(rf"^END {name}$", re.MULTILINE).search(text, start.end())
    return start.end(), end.start()


def first_cell(text):
    """First standard cell in the RVT library, with its line."""
    begin, end = section(text, "COMPONENTS")
    pattern = re.compile(r"^    - (\S+) ((?!DECAP|FILLER|TAPCELL)\S+_ASAP7_75t_)R (.*)\+ PLACED \( (\d+) (\d+) \) (\S+) ;$", re.MULTILINE)
    return pattern.search(text, begin, end)


def net_of(text, position):
    start = text.rfind("\n    - ", 0, position)
    return text[start + 7:text.index(" ", start + 7)]


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in CASES:
        sys.exit(f"usage: layout_broken.py FINAL_DEF OUTPUT_DIR {'|'.join(CASES)}")
    source, target, case = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    if not source.is_file():
        sys.exit(f"no {source}")
    text = source.read_text()
    target.mkdir(parents=True, exist_ok=True)
    options = ""

    if case in ("moved_cell", "swapped_master"):
        cell = first_cell(text)
        name, stem, middle, x, y, orient = cell.groups()
        if case == "moved_cell":
            site = int(re.search(r"^ROW \S+ \S+ \d+ \d+ \S+ DO \d+ BY 1 STEP (\d+) 0 ;$", text, re.MULTILINE).group(1))
            line = f"    - {name} {stem}R {middle}+ PLACED ( {int(x) + site} {y} ) {orient} ;"
            expected = rf"^FAIL base digest: component {re.escape(name)} place: .* in the reference, .*PLACED {int(x) + site} {y} {orient} here$"
            options = f"--reference {source}"
        else:
            line = f"    - {name} {stem}L {middle}+ PLACED ( {x} {y} ) {orient} ;"
            expected = rf"^FAIL base digest: master {re.escape(stem)}R: [0-9]+ recorded, [0-9]+ found$"
        text = text[:cell.start()] + line + text[cell.end():]
    elif case == "cut_components":
        text = text.replace("\nEND COMPONENTS\n", "\n", 1)
        expected = r"^FAIL base digest: .*COMPONENTS section has no end$"
    elif case == "moved_wire":
        begin, end = section(text, "NETS")
        wire = re.compile(rf"^      NEW {HELD_LAYER} \( (\d+) (\d+) \) \( (\S+) (\S+) \)$", re.MULTILINE).search(text, begin, end)
        x0, y0, x1, y1 = wire.groups()
        # A track's pitch across the wire, whichever way it runs
        if y1 == "*":
            line = f"      NEW {HELD_LAYER} ( {x0} {int(y0) + 64} ) ( {x1} * )"
        else:
            line = f"      NEW {HELD_LAYER} ( {int(x0) + 64} {y0} ) ( * {y1} )"
        net = net_of(text, wire.start())
        text = text[:wire.start()] + line + text[wire.end():]
        (target / "allowed_nets").write_text(net + "\n")
        options = f"--allow-nets {target / 'allowed_nets'} --held-layers {HELD_LAYER}"
        expected = rf"^FAIL wiring: held layer {HELD_LAYER} differs: 1 shape\(s\) only in A, 1 only in B \(nets: {re.escape(net)}\)$"
    else:
        begin, end = section(text, "NETS")
        wire = re.compile(r"^      NEW M3 \( (\d+) (\d+) \) \( \* (\d+) \)$", re.MULTILINE).search(text, begin, end)
        net = net_of(text, wire.start())
        text = text[:wire.start()] + f"      NEW M3 ( {wire.group(1)} {wire.group(2)} ) ( * )" + text[wire.end():]
        expected = rf"^FAIL wiring: .*: net {re.escape(net)}: bad point near .*$"

    (target / "final.def").write_text(text)
    (target / "check").write_text(CASES[case] + "\n")
    (target / "options").write_text(options + "\n")
    (target / "expected").write_text(expected + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
