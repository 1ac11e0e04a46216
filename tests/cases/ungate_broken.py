#!/usr/bin/env python3
"""Copy of a synthesized netlist whose first added clock gate also drives a logic gate's input."""
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

gate = re.search(r"ICG\w+ \\?clockgate\$_\d+\s*\((.*?)\);", text, re.S)
clock = re.search(r"\.GCLK\(([^()]*)\)", gate.group(1)).group(1).strip()
logic = re.search(r"(AND2x\w+ \S+\s*\([^;]*?\.A\()([^()]*)(\))", text, re.S)
text = text[:logic.start(2)] + clock + text[logic.end(2):]
with open(target, "w") as handle:
    handle.write(text)
print(f"ungate case: {clock} also drives an AND2 input")
