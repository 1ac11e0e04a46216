#!/usr/bin/env python3
# A netlist with one logic-only path planted between the AXI ports and clk, and the FAIL line it must give

import re
import sys
from pathlib import Path

CASES = ("input_to_core", "core_to_output", "input_to_output")
# The core's read data for an access, clocked by clk
CORE_REGISTER = "u_regs.ack_rdata[0]"
INPUT = "s_axi_wdata[0]"
ADDRESS = "s_axi_araddr[0]"
OUTPUT = "s_axi_rdata[0]"


def register(text):
    """The core register's statement and its instance name as the timer prints it."""
    match = re.compile(r"\\(" + re.escape(CORE_REGISTER) + r"(?:\$\S*)?) +\((.*?)\);", re.DOTALL).search(text)
    if not match:
        sys.exit(f"no instance {CORE_REGISTER} in the netlist")
    return match, match.group(1)


def output_driver(text):
    """The statement of the cell that drives the AXI output."""
    pin = re.search(r"\.\w+\(" + re.escape(OUTPUT) + r"\)", text)
    if not pin:
        sys.exit(f"no cell drives {OUTPUT}")
    start = text.rfind(";", 0, pin.start()) + 1
    end = text.index(");", pin.end()) + 2
    if not re.search(r"\.A\([^()]*\)", text[start:end]):
        sys.exit(f"the driver of {OUTPUT} has no input A")
    return start, end


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in CASES:
        sys.exit(f"usage: axi_paths_broken.py NETLIST OUTPUT_DIR {'|'.join(CASES)}")
    source, target, case = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    if not source.is_file():
        sys.exit(f"no {source}")
    text = source.read_text()

    if case == "input_to_core":
        match, name = register(text)
        statement, count = re.subn(r"\.D\([^()]*\)", f".D({INPUT})", match.group(0), count=1)
        if count != 1:
            sys.exit(f"{name} has no pin D")
        text = text[:match.start()] + statement + text[match.end():]
        expected = f"FAIL axi paths: AXI input {INPUT} -> clk register pin {name}/D"
    else:
        if case == "core_to_output":
            match, name = register(text)
            net = re.search(r"\.QN\(([^()]*)\)", match.group(0))
            if not net:
                sys.exit(f"{name} has no pin QN")
            source_net = net.group(1)
            expected = f"FAIL axi paths: clk register pin {name}/QN -> AXI output {OUTPUT}"
        else:
            source_net = ADDRESS
            expected = f"FAIL axi paths: AXI input {ADDRESS} -> AXI output {OUTPUT}"
        start, end = output_driver(text)
        statement = re.sub(r"\.A\([^()]*\)", f".A({source_net})", text[start:end], count=1)
        text = text[:start] + statement + text[end:]

    target.mkdir(parents=True, exist_ok=True)
    (target / source.name).write_text(text)
    (target / "expected").write_text(expected + "\n")
    print(f"{case}: {target / source.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
