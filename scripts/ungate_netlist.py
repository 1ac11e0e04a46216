#!/usr/bin/env python3
"""Copy of a netlist with the clock gates that synthesis added turned back into register enables."""
import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = re.compile(r"^(DFF|SDF)[HL]")


def fail(message):
    print(f"FAIL ungate: {message}")
    sys.exit(1)


def pins_of(body):
    return {pin: net.strip() for pin, net in PIN.findall(body)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default=os.environ.get("DESIGN_TOP", "kloten_ecc"), help="the top module")
    parser.add_argument("--gates", default=r"clockgate\$_\d+",
                        help="instance names of the gates to undo, as a regular expression")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    names = re.compile(rf"^\\?(?:{args.gates})\s*$")

    # Gates: the clock they take and the enable they hold
    gates = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(2), match.group(3).strip(), match.group(4)
        if cell.startswith("ICG") and names.match(name):
            pins = pins_of(body)
            if not pins.get("CLK") or not pins.get("ENA") or not pins.get("GCLK"):
                fail(f"gate {name} lacks a clock, enable or output net")
            gates[pins["GCLK"]] = (name, pins["CLK"], pins["ENA"])
    if not gates:
        fail(f"no clock gate matches {args.gates} in {args.netlist}")

    # Every load of a gated clock must be a flop's clock pin
    flops = 0
    wires = []
    assigns = []
    pieces = []
    last = 0
    for match in INSTANCE.finditer(text):
        indent, cell, name, body = match.group(1), match.group(2), match.group(3), match.group(4)
        pins = pins_of(body)
        if cell.startswith("ICG") and names.match(name.strip()):
            pieces.append(text[last:match.start()])
            last = match.end()
            continue
        gated = [(pin, net) for pin, net in pins.items() if net in gates]
        if not gated:
            continue
        if not FLOP.match(cell) or [pin for pin, _ in gated] != ["CLK"]:
            fail(f"{name.strip()} ({cell}) reads a gated clock on {', '.join(pin for pin, _ in gated)}")
        gate, clock, enable = gates[pins["CLK"]]
        if not pins.get("D") or not pins.get("QN"):
            fail(f"flop {name.strip()} behind {gate} has no D or QN net")
        flops += 1
        held = f"ungated_d_{flops}"
        wires.append(f"  wire {held};\n")
        # The flop stores D and drives its inverse on QN, so holding takes ~QN
        assigns.append(f"  assign {held} = {enable} ? {pins['D']} : ~{pins['QN']};\n")
        body = body.replace(f".CLK({pins['CLK']})", f".CLK({clock})", 1)
        body = re.sub(rf"\.D\({re.escape(pins['D'])}\)", f".D({held})", body, count=1)
        pieces.append(text[last:match.start()])
        pieces.append(f"{indent}{cell} {name}{'' if name.endswith(' ') else ' '}({body});\n")
        last = match.end()
    pieces.append(text[last:])
    result = "".join(pieces)

    top = re.search(rf"^module\s+{re.escape(args.top)}\b", result, re.M)
    end = result.find("endmodule", top.end()) if top else -1
    if end < 0:
        fail(f"no module {args.top} in {args.netlist}")
    # The wires go ahead of the first instance, since a net used before its
    # declaration counts as declared twice
    result = result[:end] + "".join(assigns) + result[end:]
    first = INSTANCE.search(result, top.end())
    result = result[:first.start()] + "".join(wires) + result[first.start():]
    with open(args.output, "w") as target:
        target.write(result)
    print(f"ungate: {len(gates)} clock gates undone, {flops} flops take their enables as D-side holds")


if __name__ == "__main__":
    main()
