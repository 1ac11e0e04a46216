#!/usr/bin/env python3
"""Where the fall of each asynchronous reset pin goes, on a gate netlist.

A reset pin falls at any moment, unrelated to any clock. Its fall reaches a
net at once through gates and through the asynchronous clear or set of a flop
(the reset synchronizers' stages and the TAP's flops). From such a net it may
reach only:

* the asynchronous clear or set of a flop;
* the data input of a flop on the reset's own clock, which the reset clears
  or which belongs to the domain that the reset holds;
* the data input of a flop that the same reset clears asynchronously;
* the enable of a clock gate on the reset's own clock, which lets the reset
  clear the flops behind it;
* the data input of a first stage named on the command line, a flop that
  alone takes the edge and whose output alone makes the decision;
* an output port.

A memory input, a flop on another clock and the enable of another clock's gate
are failures. So is a line of the netlist that cannot be read, a cell with no
Liberty entry, a reset pin that is not in the netlist, and a first stage that
names no flop. The check does not follow a reset that a flop on its own clock
takes synchronously, so it does not see two such flops that take one fall at
different edges.

Usage: check_reset_paths.py NETLIST --liberty LIB [LIB ...]
           --reset PIN=CLOCK [...] --first-stage PATTERN [...]
"""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict, deque


def fail(message):
    print(f"FAIL reset paths: {message}")
    sys.exit(1)


def read_liberty(paths):
    """Pin directions of each cell, and which cells hold state."""
    directions = {}
    kinds = {}
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    pin_re = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    dir_re = re.compile(r'^\s*direction\s*:\s*"?(input|output|inout)"?')
    state_re = re.compile(r'^\s*(ff|latch|clock_gating_integrated_cell|memory)\b')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    kinds.setdefault(cell, "logic")
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = dir_re.match(line)
                if match and pin is not None:
                    directions[cell].setdefault(pin, match.group(1))
                    continue
                match = state_re.match(line)
                if match:
                    word = match.group(1)
                    if word == "clock_gating_integrated_cell":
                        kinds[cell] = "gate"
                    elif word == "memory":
                        kinds[cell] = "memory"
                    elif kinds[cell] == "logic":
                        kinds[cell] = "flop" if word == "ff" else "latch"
    return directions, kinds


def split_top(text):
    """Splits at commas outside braces."""
    parts, depth, start = [], 0, 0
    for i, ch in enumerate(text):
        if ch == "{":
            depth += 1
        elif ch == "}":
            depth -= 1
        elif ch == "," and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return [p.strip() for p in parts if p.strip()]


NET_RE = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\[\s*\d+\s*\])?$")
CONST_RE = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ_]+$|^\d+$")


def nets_of(expr, buses):
    """The bit nets of an expression: a net, a bit, a whole bus, a constant or
    a concatenation of these. Returns None for anything else."""
    expr = expr.strip()
    if expr.startswith("{") and expr.endswith("}"):
        out = []
        for part in split_top(expr[1:-1]):
            sub = nets_of(part, buses)
            if sub is None:
                return None
            out.extend(sub)
        return out
    if CONST_RE.match(expr):
        return []
    match = NET_RE.match(expr)
    if not match:
        return None
    name = match.group(1).strip()
    if match.group(2):
        return [name + "[" + match.group(2).strip()[1:-1].strip() + "]"]
    if name in buses:
        high, low = buses[name]
        step = 1 if high >= low else -1
        return [f"{name}[{i}]" for i in range(high, low - step, -step)]
    return [name]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body_start = text.find(");")
    if not text.lstrip().startswith("module") or body_start < 0:
        fail(f"{path} does not start with a module")
    end = text.rfind("endmodule")
    if end < 0:
        fail(f"{path} has no endmodule")
    statements = text[body_start + 2:end].split(";")
    ports = {}
    buses = {}
    instances = []
    assigns = []
    decl_re = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)
    inst_re = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)
    pin_re = re.compile(r"^\.([A-Za-z0-9_]+)\s*\((.*)\)$", re.S)
    for raw in statements:
        statement = " ".join(raw.split())
        if not statement:
            continue
        match = decl_re.match(statement)
        if match:
            names = [n.strip() for n in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    buses[name] = (int(match.group(3)), int(match.group(4)))
                if match.group(1) != "wire":
                    ports[name] = match.group(1)
            continue
        if statement.startswith("assign "):
            left, _, right = statement[len("assign "):].partition("=")
            lhs, rhs = nets_of(left, buses), nets_of(right, buses)
            if lhs is None or rhs is None or (rhs and len(lhs) != len(rhs)):
                fail(f"cannot read: {statement[:120]}")
            assigns.append((lhs, rhs))
            continue
        match = inst_re.match(statement)
        if not match:
            fail(f"cannot read: {statement[:120]}")
        cell, name, pin_text = match.groups()
        pins = {}
        for part in split_top(pin_text):
            pin_match = pin_re.match(part)
            if not pin_match:
                fail(f"cannot read pin {part[:80]} of {name}")
            nets = nets_of(pin_match.group(2), buses)
            if nets is None:
                fail(f"cannot read pin {part[:80]} of {name}")
            pins[pin_match.group(1)] = nets
        instances.append((cell, name.lstrip("\\"), pins))
    return ports, buses, instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reset", nargs="+", required=True, help="PIN=CLOCK")
    parser.add_argument("--first-stage", nargs="*", default=[])
    args = parser.parse_args()

    directions, kinds = read_liberty(args.liberty)
    ports, buses, instances, assigns = read_netlist(args.netlist)
    if not instances:
        fail("no cells in the netlist")

    resets = {}
    for item in args.reset:
        pin, _, clock = item.partition("=")
        if pin not in ports or clock not in ports:
            fail(f"reset {pin} or its clock {clock} is not a port of the netlist")
        resets[pin] = clock
    clocks = set(resets.values())

    # Drivers and sinks of every bit net
    driver = {}
    sinks = defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in directions:
            fail(f"cell {cell} of {name} has no Liberty entry")
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"pin {pin} of {cell} ({name}) has no direction in the Liberty")
            for net in nets:
                if direction == "output":
                    driver[net] = (index, pin)
                else:
                    sinks[net].append((index, pin))
    aliases = defaultdict(list)
    for lhs, rhs in assigns:
        for left, right in zip(lhs, rhs):
            aliases[right].append(left)

    def port_nets(name):
        return nets_of(name, buses)

    # Clock of each cell's clock pin, traced back through gates, clock gates
    # and muxes to the clock ports. tck comes in only through the scan muxes,
    # so it counts only where no functional clock does.
    reverse_alias = {}
    for lhs, rhs in assigns:
        for left, right in zip(lhs, rhs):
            reverse_alias[left] = right

    clock_memo = {}

    def clock_of(net, depth=0):
        if net in clock_memo:
            return clock_memo[net]
        found = set()
        if depth > 64:
            fail(f"clock of {net} not found within 64 cells")
        base = net.split("[")[0]
        if base in ports and ports[base] == "input":
            found = {base} if base in clocks or base == "tck" else set()
        elif net in reverse_alias:
            found = clock_of(reverse_alias[net], depth + 1)
        elif net in driver:
            index, _ = driver[net]
            cell, _, pins = instances[index]
            if kinds.get(cell) in ("flop", "latch", "memory"):
                found = set()
            else:
                for pin, nets in pins.items():
                    if directions[cell][pin] == "input":
                        for source in nets:
                            found |= clock_of(source, depth + 1)
        functional = found - {"tck"}
        result = functional if functional else found
        clock_memo[net] = result
        return result

    def cell_clock(index):
        cell, name, pins = instances[index]
        for pin in ("CLK", "clk", "CK"):
            if pin in pins and pins[pin]:
                found = clock_of(pins[pin][0])
                if len(found) != 1:
                    fail(f"{name} has clock {sorted(found) or 'none'} at pin {pin}")
                return next(iter(found))
        fail(f"{name} ({cell}) has no clock pin")

    first_stage_hits = {pattern: 0 for pattern in args.first_stage}

    def first_stage(name):
        for pattern in args.first_stage:
            if fnmatch.fnmatchcase(name, pattern):
                first_stage_hits[pattern] += 1
                return True
        return False

    # Flops cleared or set asynchronously by each reset
    async_pins = {"RESETN", "SETN", "RESET", "SET", "CLR", "PRE"}

    failures = []
    stages = set()
    reached = defaultdict(int)
    for reset, clock in resets.items():
        cleared = set()
        seen = set(port_nets(reset))
        queue = deque(seen)
        endpoints = []
        while queue:
            net = queue.popleft()
            for alias in aliases.get(net, []):
                if alias not in seen:
                    seen.add(alias)
                    queue.append(alias)
            base = net.split("[")[0]
            if base in ports and ports[base] == "output":
                reached["output port"] += 1
            for index, pin in sinks.get(net, []):
                cell, name, pins = instances[index]
                kind = kinds.get(cell, "logic")
                passes = kind == "logic" or (kind in ("flop", "latch") and pin in async_pins)
                if passes:
                    if kind != "logic":
                        cleared.add(index)
                    for out_pin, nets in pins.items():
                        if directions[cell][out_pin] == "output":
                            for out in nets:
                                if out not in seen:
                                    seen.add(out)
                                    queue.append(out)
                else:
                    endpoints.append((index, pin))
        for index, pin in endpoints:
            cell, name, pins = instances[index]
            kind = kinds.get(cell, "logic")
            where = f"{name}/{pin} ({cell})"
            if kind == "memory":
                failures.append(f"{reset} reaches memory input {where}")
            elif kind == "gate":
                if pin in ("CLK",):
                    failures.append(f"{reset} reaches the clock of {where}")
                elif cell_clock(index) == clock:
                    reached["clock gate enable"] += 1
                else:
                    failures.append(f"{reset} reaches the enable of {where} on {cell_clock(index)}")
            elif kind in ("flop", "latch"):
                if pin in ("CLK", "CK"):
                    failures.append(f"{reset} reaches the clock of {where}")
                elif index in cleared:
                    reached["flop it clears asynchronously"] += 1
                elif cell_clock(index) == clock:
                    reached[f"flop on {clock}"] += 1
                elif first_stage(name):
                    stages.add(f"{name} on {cell_clock(index)} takes {reset}")
                    reached["first stage"] += 1
                else:
                    failures.append(f"{reset} reaches {where} on {cell_clock(index)}")
            else:
                failures.append(f"{reset} reaches {where} of unknown kind")

    for pattern, hits in first_stage_hits.items():
        if hits == 0:
            failures.append(f"first stage {pattern} names no flop that a reset reaches")
    for stage in sorted(stages):
        print(f"first stage: {stage}")
    for what in sorted(reached):
        print(f"reached: {reached[what]} {what}")
    for failure in failures:
        print(f"FAIL reset paths: {failure}")
    if failures:
        print(f"FAIL reset paths: {len(failures)} endpoints")
        sys.exit(1)
    print(f"PASS reset paths: {sum(reached.values())} endpoints of {len(resets)} resets")


if __name__ == "__main__":
    main()
