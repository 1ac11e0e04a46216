#!/usr/bin/env python3
# Copy of a layout netlist with the scan inputs of two neighbouring flops swapped

import re
import sys
from pathlib import Path

CHAIN = 7
POSITION = 350


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_broken.py NETLIST CHAINS OUTPUT")
    netlist, chains, output = (Path(argument) for argument in sys.argv[1:])

    # The two flops, by shift order
    flops = []
    inside = False
    for line in chains.read_text().splitlines():
        if line.startswith("chain "):
            inside = line.split()[1] == str(CHAIN)
        elif inside and line.startswith("  "):
            flops.append(line.strip().replace("\\", ""))
    if len(flops) <= POSITION + 1:
        sys.exit(f"chain {CHAIN} has only {len(flops)} flops")
    first, second = flops[POSITION], flops[POSITION + 1]

    # The second flop's scan input is the first one's output, so after the swap
    # the first flop loops on itself and the chain is one stage short.
    lines = netlist.read_text().splitlines(keepends=True)
    scan_inputs = {}
    current = None
    for number, line in enumerate(lines):
        header = re.match(r"^\s*\w+\s+\\?(\S+)\s*\(", line)
        if header and header.group(1) in (first, second):
            current = header.group(1)
        if current and ".SI(" in line:
            scan_inputs[current] = number
            current = None
    if len(scan_inputs) != 2:
        sys.exit(f"scan inputs of {first} and {second} not found")
    pattern = re.compile(r"\.SI\(([^)]*)\)")
    first_net = pattern.search(lines[scan_inputs[first]]).group(1)
    second_net = pattern.search(lines[scan_inputs[second]]).group(1)
    lines[scan_inputs[first]] = pattern.sub(f".SI({second_net})", lines[scan_inputs[first]])
    lines[scan_inputs[second]] = pattern.sub(f".SI({first_net})", lines[scan_inputs[second]])
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(lines))
    print(f"chain {CHAIN}: swapped the scan inputs of {first} and {second}")


if __name__ == "__main__":
    main()
