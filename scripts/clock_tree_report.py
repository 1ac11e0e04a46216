#!/usr/bin/env python3
# Clock trees by net, from the sinks of each clock net before the tree step
# (2_place.def) and the tree built on it (3_cts.def)

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT_PORTS = ("clk", "clk_ctrl", "tck")
REGISTER = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
TREE_MASTER = re.compile(r"^(BUF|INV)")
TREE_NAME = re.compile(r"^clkbuf_")
LEAF_NAME = re.compile(r"^clkbuf_leaf_")
CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
# The design's own SRAMs, as make passes them, else the block's
MEMORIES = os.environ.get("MEMORY_MASTERS", "").split() or ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"]
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LOG_LINE = re.compile(r"LPN-0154|CTS-0010|CTS-0018|CTS-0017|CTS-0100|CTS-0102|CTS-0901|CTS-0911|CTS-0912|CTS-0928")
FIELDS = ("key", "net", "clock", "driver", "sinks", "registers", "gates", "width", "height", "nn",
          "driver_distance", "leaves", "fill", "buffers", "levels_min", "levels_max")


def fail(message):
    print(f"clock tree report: {message}", file=sys.stderr)
    sys.exit(1)


# LEF sizes and pin directions
def read_lefs(paths):
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF {path}")
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
            elif name and not pin and words[0] == "CLASS":
                macros[name]["block"] = words[1] == "BLOCK"
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


# DEF components and connections
def statements(stream):
    text = []
    for line in stream:
        if line.startswith("END "):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    if not Path(path).is_file():
        fail(f"no DEF {path}")
    layout = {"units": 1000.0, "insts": {}, "nets": {}, "ports": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = float(words[3])
            elif words[0] == "COMPONENTS":
                for statement in statements(stream):
                    match = COMPONENT.match(statement)
                    place = PLACEMENT.search(statement)
                    x, y = (int(place.group(2)), int(place.group(3))) if place else (0, 0)
                    layout["insts"][match.group(1)] = (match.group(2), x, y)
            elif words[0] == "NETS":
                for statement in statements(stream):
                    name = statement.split()[1]
                    head = statement.split(" + ")[0]
                    layout["nets"][name] = CONNECTION.findall(head[head.index(name) + len(name):])
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                layout["ports"][pin] = net
    return layout


class Design:
    def __init__(self, def_path, macros):
        self.layout = read_def(def_path)
        self.macros = macros
        unknown = {m for m, _, _ in self.layout["insts"].values() if m not in macros}
        if unknown:
            fail(f"{def_path}: {len(unknown)} masters are in no LEF, such as {sorted(unknown)[0]}")
        self.pin_net = {(i, p): net for net, pins in self.layout["nets"].items() for i, p in pins if i != "PIN"}

    def master(self, inst):
        return self.layout["insts"][inst][0]

    def output(self, inst, pin):
        return self.macros[self.master(inst)]["pins"].get(pin) == "OUTPUT"

    def centre(self, inst):
        master, x, y = self.layout["insts"][inst]
        width, height = self.macros[master]["size"]
        units = self.layout["units"]
        return x / units + width / 2, y / units + height / 2

    def driver(self, net):
        for inst, pin in self.layout["nets"][net]:
            if inst == "PIN" and pin in ROOT_PORTS or inst != "PIN" and self.output(inst, pin):
                return inst, pin
        return None

    def loads(self, net):
        return [(i, p) for i, p in self.layout["nets"][net] if i != "PIN" and not self.output(i, p)]

    def outputs(self, inst):
        return [self.pin_net[(inst, p)] for p, d in self.macros[self.master(inst)]["pins"].items()
                if d == "OUTPUT" and (inst, p) in self.pin_net]

    def kind(self, inst, pin):
        master = self.master(inst)
        if self.macros[master]["block"]:
            return "macro"
        if GATE.match(master):
            return "gate" if pin == "CLK" else "other"
        if REGISTER.match(master):
            return "register" if pin == "CLK" else "other"
        return "logic"

    def memory_gate(self, inst):
        """A gate in front of an SRAM, whose clock pin the tree step takes off"""
        return any(self.kind(i, p) == "macro" for out in self.outputs(inst) for i, p in self.loads(out))

    def sink(self, inst, pin):
        kind = self.kind(inst, pin)
        return kind == "register" or kind == "gate" and not self.memory_gate(inst)


# Clock nets as the tree step sees them, each net behind the ports, clock
# muxes and gates that drives a register or a gate
def clock_nets(design):
    found = {}
    queue = [(design.layout["ports"][port], port) for port in ROOT_PORTS if port in design.layout["ports"]]
    seen = set()
    while queue:
        net, clock = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        sinks = []
        for inst, pin in design.loads(net):
            kind = design.kind(inst, pin)
            if design.sink(inst, pin):
                sinks.append((inst, kind))
                if kind == "gate":
                    queue += [(out, clock) for out in design.outputs(inst)]
            elif kind == "logic" and not TREE_NAME.match(inst):
                queue += [(out, clock) for out in design.outputs(inst)]
        if sinks:
            found[net] = {"clock": clock, "driver": design.driver(net), "sinks": sinks}
    return found


# Tree below a net, its sinks with their depth in buffers
def walk_tree(design, net):
    sinks, buffers = [], []
    stack = [(net, 0)]
    while stack:
        here, depth = stack.pop()
        for inst, pin in design.loads(here):
            if TREE_NAME.match(inst) and TREE_MASTER.match(design.master(inst)):
                buffers.append(inst)
                stack += [(out, depth + 1) for out in design.outputs(inst)]
            elif design.sink(inst, pin):
                sinks.append((inst, depth))
    return sinks, buffers


def nearest_neighbour(points):
    """Mean distance from each point to its nearest other point"""
    if len(points) < 2:
        return float("nan")
    step = 5.0
    grid = defaultdict(list)
    for index, (x, y) in enumerate(points):
        grid[(int(x // step), int(y // step))].append(index)
    total = 0.0
    for index, (x, y) in enumerate(points):
        cx, cy = int(x // step), int(y // step)
        best = math.inf
        ring = 0
        # Points beyond ring r of buckets lie at least r steps away
        while ring == 0 or best > (ring - 1) * step:
            for gx in range(cx - ring, cx + ring + 1):
                for gy in range(cy - ring, cy + ring + 1):
                    if max(abs(gx - cx), abs(gy - cy)) != ring:
                        continue
                    for other in grid.get((gx, gy), ()):
                        if other != index:
                            best = min(best, math.hypot(points[other][0] - x, points[other][1] - y))
            ring += 1
        total += best
    return total / len(points)


def register_name(name):
    """A register's name without the synthesis suffix and the complement mark"""
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"_n((\\\[\d+\\\])*)$", r"\1", name)


def net_key(entry):
    """A name for a clock net that two netlists share. Synthesis numbers its
    gates and nets afresh, so a synthesized gate goes by its first register
    and the counts behind it."""
    inst, pin = entry["driver"]
    if inst == "PIN":
        return pin
    if not inst.startswith("clockgate$") and not re.match(r"^_\d+_$", inst):
        return inst
    names = sorted(register_name(s) for s, k in entry["sinks"] if k == "register")
    gates = sum(1 for _, k in entry["sinks"] if k == "gate")
    kind = "gate" if inst.startswith("clockgate$") else "logic"
    return f"{kind}:{names[0] if names else '-'}:{len(names)}:{gates}"


def report(place_def, cts_def, macros):
    placed = Design(place_def, macros)
    built = Design(cts_def, macros)
    rows = []
    for net, entry in clock_nets(placed).items():
        points = [placed.centre(s) for s, _ in entry["sinks"]]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        inst, pin = entry["driver"]
        root = built.layout["ports"][pin] if inst == "PIN" else built.pin_net.get((inst, pin))
        if root is None:
            fail(f"{cts_def}: no net on {inst}/{pin}")
        sinks, buffers = walk_tree(built, root)
        depths = [d for _, d in sinks] or [0]
        leaves = sum(1 for b in buffers if LEAF_NAME.match(b))
        if inst == "PIN":
            distance = float("nan")
        else:
            dx, dy = placed.centre(inst)
            distance = abs(dx - sum(xs) / len(xs)) + abs(dy - sum(ys) / len(ys))
        rows.append({
            "key": net_key(entry), "net": net, "clock": entry["clock"], "driver": f"{inst}/{pin}",
            "sinks": len(entry["sinks"]),
            "registers": sum(1 for _, k in entry["sinks"] if k == "register"),
            "gates": sum(1 for _, k in entry["sinks"] if k == "gate"),
            "width": max(xs) - min(xs), "height": max(ys) - min(ys), "nn": nearest_neighbour(points),
            "driver_distance": distance, "leaves": leaves,
            "fill": len(entry["sinks"]) / leaves if leaves else float("nan"),
            "buffers": len(buffers), "levels_min": min(depths), "levels_max": max(depths),
        })
    leaf_loads = Counter()
    leaf_masters = Counter()
    for inst, (master, _, _) in built.layout["insts"].items():
        if LEAF_NAME.match(inst):
            leaf_masters[master] += 1
            out = built.outputs(inst)
            leaf_loads[len(built.loads(out[0])) if out else 0] += 1
    totals = {
        "registers": sum(1 for m, _, _ in built.layout["insts"].values() if REGISTER.match(m)),
        "gates": sum(1 for m, _, _ in built.layout["insts"].values() if GATE.match(m)),
        "leaves": sum(leaf_masters.values()),
        "buffers": sum(1 for i in built.layout["insts"] if TREE_NAME.match(i)),
        "leaf_loads": leaf_loads, "leaf_masters": leaf_masters,
    }
    return rows, totals


def text(value):
    return f"{value:.2f}" if isinstance(value, float) else str(value)


def write_rows(rows, path):
    with open(path, "w") as out:
        out.write("\t".join(FIELDS) + "\n")
        for row in sorted(rows, key=lambda r: r["key"]):
            out.write("\t".join(text(row[f]) for f in FIELDS) + "\n")


def read_rows(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return {fields[0]: dict(zip(header, fields)) for fields in (line.split("\t") for line in lines[1:])}


def compare(rows, path, count):
    """Nets whose leaf buffers changed against an earlier table"""
    before = read_rows(path)
    missing = [r["key"] for r in rows if r["key"] not in before]
    if missing or len(before) != len(rows):
        print(f"against {path}: {len(missing)} nets unmatched, such as {missing[:1]}")
    changes = sorted(((r["leaves"] - int(before[r["key"]]["leaves"]), r) for r in rows if r["key"] in before),
                     key=lambda c: -abs(c[0]))
    print(f"against {path}: leaf buffers {sum(c for c, _ in changes):+d}, "
          f"{sum(1 for c, _ in changes if c > 0)} nets gained, {sum(1 for c, _ in changes if c < 0)} lost")
    for change, row in changes[:count]:
        if change == 0:
            break
        old = before[row["key"]]
        print(f"  {change:+4d} {row['key'][:48]:48s} sinks {old['sinks']:>5} -> {row['sinks']:<5} "
              f"leaves {old['leaves']:>4} -> {row['leaves']:<4} box {float(old['width']):.0f}x{float(old['height']):.0f}"
              f" -> {row['width']:.0f}x{row['height']:.0f} um, nn {float(old['nn']):.2f} -> {row['nn']:.2f} um")


def main():
    parser = argparse.ArgumentParser(description="Clock trees by net")
    parser.add_argument("--layout", type=Path, required=True, help="folder with 3_cts.def and cts.log")
    parser.add_argument("--place", type=Path, help="2_place.def, by default the layout folder's")
    parser.add_argument("--lef-dir", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef")
    parser.add_argument("--output", type=Path, required=True, help="table by clock net (TSV)")
    parser.add_argument("--against", type=Path, help="an earlier table, to list the nets whose leaves changed")
    parser.add_argument("--changes", type=int, default=10)
    args = parser.parse_args()
    macros = read_lefs([args.lef_dir / name for name in CELL_LEFS] + [args.lef_dir / f"{name}.lef" for name in MEMORIES])
    rows, totals = report(args.place or args.layout / "2_place.def", args.layout / "3_cts.def", macros)
    write_rows(rows, args.output)

    print(f"{args.layout}: {totals['registers']} registers, {totals['gates']} clock gates, "
          f"{totals['leaves']} leaf buffers (clkbuf_leaf_*), {totals['buffers']} clock buffers (clkbuf_*)")
    print("leaf masters: " + ", ".join(f"{m} {n}" for m, n in sorted(totals["leaf_masters"].items())))
    loads = totals["leaf_loads"]
    print(f"pins a leaf drives: 1-6 {sum(n for k, n in loads.items() if k <= 6)}, "
          f"7-12 {sum(n for k, n in loads.items() if 7 <= k <= 12)}, 13-18 {sum(n for k, n in loads.items() if 13 <= k <= 18)}, "
          f"19 and over {sum(n for k, n in loads.items() if k >= 19)}")
    print(f"{'net':40s} {'sinks':>6} {'box um':>10} {'nn um':>6} {'leaves':>6} {'fill':>5} {'bufs':>5} levels")
    for row in sorted(rows, key=lambda r: -r["leaves"])[:6]:
        print(f"{row['key'][:40]:40s} {row['sinks']:6d} {row['width']:4.0f}x{row['height']:<4.0f} {row['nn']:6.2f} "
              f"{row['leaves']:6d} {row['fill']:5.1f} {row['buffers']:5d} {row['levels_min']}-{row['levels_max']}")
    rest = [r for r in sorted(rows, key=lambda r: -r["leaves"])[6:]]
    print(f"{len(rest)} other nets: {sum(r['sinks'] for r in rest)} sinks, {sum(r['leaves'] for r in rest)} leaves "
          f"on {sum(1 for r in rest if r['leaves'])} nets")
    if args.against:
        compare(rows, args.against, args.changes)
    log = args.layout / "cts.log"
    if log.is_file():
        for line in log.read_text().splitlines():
            if LOG_LINE.search(line):
                print(line.strip())


if __name__ == "__main__":
    main()
