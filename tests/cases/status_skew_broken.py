#!/usr/bin/env python3
# Copy of a layout netlist whose MBIST capture reads done without the one-cycle-late copy

import re
import sys
from pathlib import Path

LATE = r"\u_tap.done_late$_DFF_P_"
DONE = r"\u_tap.u_status_sync.q[1]$_DFF_P_"


def output_net(text, instance):
    match = re.search(re.escape(instance) + r"\s*\((?:[^;]*?)\.QN\((\w+)\)", text)
    if not match:
        sys.exit(f"no register {instance} with a QN pin")
    return match.group(1)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: status_skew_broken.py NETLIST OUTPUT")
    netlist, output = (Path(argument) for argument in sys.argv[1:])
    text = netlist.read_text()

    # The capture logic reads the late copy's QN. Tying those pins to the
    # synchronized done's QN instead turns done AND done_late into done alone,
    # which is release 1.1's capture.
    late = output_net(text, LATE)
    done = output_net(text, DONE)
    pins = re.compile(r"\.(\w+)\(" + late + r"\)")
    readers = [match for match in pins.finditer(text) if match.group(1) != "QN"]
    if not readers:
        sys.exit(f"nothing reads {late}, the output of {LATE}")
    text = pins.sub(lambda match: match.group(0) if match.group(1) == "QN" else f".{match.group(1)}({done})", text)

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(f"{len(readers)} pins moved from {late} to {done}")


if __name__ == "__main__":
    main()
