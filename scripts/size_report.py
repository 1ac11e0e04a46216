#!/usr/bin/env python3
# Cells, registers and area by unit, from the synthesized and the placed netlists

import argparse
import collections
import gzip
import math
import os
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\S+?)\s*\(.*?^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\(")
REPEAT = re.compile(r"(\d+)\s*\{")
CONSTANT = re.compile(r"^\d+'[bhd]")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)")
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([\d.eE+-]+)")
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
LIBERTY_CLOCK = re.compile(r"^\s*clock\s*:\s*true\b")
LIBERTY_MEMORY = re.compile(r"^\s*memory\s*\(\s*\)")

REGISTER = re.compile(r"^(DFF|SDF)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_c\d+_")

# Units in the plan's order, with the specification's estimates at two lanes
UNITS = [
    ("u_ingress", "ingress", "2,000"),
    ("u_syndrome", "syndrome", "6,000"),
    ("u_inline_fix", "in-line corrector", "12,000"),
    ("u_line_buffer", "line buffer", "3,500"),
    ("u_decoder", "decoder", "5,000"),
    ("u_trial_bank", "trial bank", "12,000"),
    ("u_tables", "tables", "1,000"),
    ("u_egress", "egress", "2,000"),
    ("u_axi_slave", "AXI slave", ""),
    ("u_regs", "registers", "4,000"),
    ("u_mbist", "memory BIST", "1,500"),
    ("u_tap", "TAP", "400"),
    ("top", "clock muxes, reset synchronizers, ports", ""),
]
ESTIMATE_TOTAL = "49,400"
TOP_INSTANCES = ("u_clk_mux_core", "u_clk_mux_ctrl", "u_rst_sync_core", "u_rst_sync_ctrl")
CLOCK_PORTS = ("clk", "clk_ctrl", "tck")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_GROUPS = [("clock", "clock network"), ("registers", "registers"), ("logic", "logic")]

# Parts of three units, by instance and register name below the unit
PARTS = {
    "u_line_buffer": [
        ("poison", "pending-poison vector", r"u_poison\."),
        ("slots", "correction slots", r"(decoder|trial)_slot"),
        ("mask", "correction mask and engine", r"(mask_q|engine|engine_trial|engine_second)$"),
        ("memory", "memory inputs and BIST muxes", r"u_mem\d\.u_macro$"),
        ("bist", "BIST comparators", r"u_mem\d\."),
        ("staging", "line write staging", r"(hold_q|hold_beat0_q|hold_syndrome0_q|write_\w+)$"),
        ("requests", "decoder and trial requests",
         r"(dec_req_\w+|trial_req_\w+|trial_request|decoder_busy|decoder_running|trial_busy"
         r"|decoder_read_q|trial_read_q|ev_search_start)$"),
        ("entries", "entry tags, held bits, free pick", r"(entry_tag|held|entries_used|free_valid|free_entry|release_q)$"),
        ("queues", "entry queues", r"u_queues\."),
        ("fetch", "egress fetch", r"(fetch_q|fetch_entry_q|staged_entry_q|last_poison)$"),
        ("decision", "line decision, in-line outcome", r"(kind0_q|device0_q|store_q|note_\w+|outcome_\w+|ev_inline_\w+)$"),
        ("walk", "MBIST entry walk", r"(mode|walk)$"),
    ],
    "u_trial_bank": [
        ("lane0", "lanes of slice 0", r"g_slice\[0\]\.g_lane\[\d+\]\."),
        ("lane1", "lanes of slice 1", r"g_slice\[1\]\.g_lane\[\d+\]\."),
        ("control", "search control, staging, hit read-back", r""),
    ],
    "u_inline_fix": [
        ("fast", "two-symbol decoder", r"u_fast_decoder\."),
        ("device", "device tests, marked device plus one, correction", r""),
    ],
}
# Modules of the run with every module kept, for the same parts
KEPT_PARTS = {
    "u_line_buffer": [("u_poison", "pending-poison vector"), ("u_queues", "entry queues"),
                      ("u_mem0 u_mem1 u_mem2", "memory wrappers (BIST mux, comparator)"),
                      ("", "the unit's own logic")],
    "u_trial_bank": [(" ".join(f"g_slice[0].g_lane[{lane}].u_lane" for lane in range(4)), "lanes of slice 0"),
                     (" ".join(f"g_slice[1].g_lane[{lane}].u_lane" for lane in range(4)), "lanes of slice 1"),
                     ("", "search control, staging, hit read-back")],
    "u_inline_fix": [("u_fast_decoder", "two-symbol decoder"), ("", "device tests, marked device plus one, correction")],
}

CLASSES = [
    ("XOR, XNOR", r"^(XOR|XNOR)"),
    ("full adders", r"^(FA|HA|MAJ)"),
    ("AO, OA", r"^(AO|OA)\d"),
    ("AOI, OAI", r"^(AOI|OAI)"),
    ("AND, OR", r"^(AND|OR)\d"),
    ("NAND, NOR", r"^(NAND|NOR)"),
    ("other INV, BUF", r"^(INV|BUF|CKINV)"),
]

# Names that the layout gives the cells it adds
LAYOUT_CELLS = [
    ("rebuffer", "buffer trees of timing-driven placement and repair"),
    ("hold", "hold buffers"),
    ("input", "input port buffers"),
    ("output", "output port buffers"),
    ("clk", "clock tree buffers and delay cells"),
    ("load_slew", "slew and load repair"),
    ("max_cap", "capacitance repair"),
    ("wire", "long-wire repair"),
    ("remap", "gates rebuilt by timing repair"),
]


def fail(message):
    print(f"size_report: {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    return f"{value:,}"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    pin = None
                    cells.setdefault(cell, {"area": None, "pins": {}, "clocks": set(), "memory": False})
                    continue
                if cell is None:
                    continue
                # Macros are the cells whose Liberty describes a memory
                if pin is None and LIBERTY_MEMORY.match(line):
                    cells[cell]["memory"] = True
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    pin = re.sub(r"\[.*", "", match.group(2))
                    continue
                match = LIBERTY_AREA.match(line)
                if match and pin is None and cells[cell]["area"] is None:
                    cells[cell]["area"] = float(match.group(1))
                    continue
                match = LIBERTY_DIRECTION.match(line)
                if match and pin is not None:
                    cells[cell]["pins"].setdefault(pin, match.group(1))
                    continue
                if pin is not None and LIBERTY_CLOCK.match(line):
                    cells[cell]["clocks"].add(pin)
    if not cells:
        fail("no cell found in the Liberty files")
    return cells


def is_macro(liberty, cell):
    return liberty.get(cell, {}).get("memory", False)


def default_liberty():
    # The slow-corner files that synthesis reads
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME is not set and no --liberty was given")
    folder = Path(flow) / "platforms/asap7/lib/NLDM"
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        paths += [str(p) for p in folder.glob(f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")]
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            paths += [str(p) for p in folder.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz")]
    # The design's own SRAMs, as make passes them, else the block's
    memories = os.environ.get("MEMORY_MASTERS", "").split() or ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"]
    paths += [str(folder / f"{memory}.lib") for memory in memories]
    missing = [p for p in paths if not Path(p).exists()]
    if missing or len(paths) != 15 + len(memories):
        fail(f"expected {15 + len(memories)} Liberty files under {folder}, found {len(paths) - len(missing)}")
    return paths


def split_bits(expression):
    text = expression.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        bits = []
        depth = 0
        part = ""
        for char in inner + ",":
            if char == "," and depth == 0:
                bits += split_bits(part)
                part = ""
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            part += char
        return bits
    repeat = REPEAT.match(text)
    if repeat:
        return split_bits(text[repeat.end():text.rindex("}")]) * int(repeat.group(1))
    return [re.sub(r"\s+", "", text)]


def closing(text, start):
    depth = 1
    position = start
    while depth:
        char = text[position]
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        position += 1
    return position - 1


def read_modules(path):
    text = Path(path).read_text()
    modules = {}
    for module in MODULE.finditer(text):
        body = module.group(0)
        instances = []
        for match in INSTANCE.finditer(body):
            cell, name = match.groups()
            if cell in KEYWORDS:
                continue
            end = closing(body, match.end())
            pins = {}
            connections = body[match.end():end]
            for connection in CONNECTION.finditer(connections):
                stop = closing(connections, connection.end())
                pins[connection.group(1)] = split_bits(connections[connection.end():stop])
            instances.append((cell, name.lstrip("\\"), pins))
        modules[module.group(1)] = instances
    if not modules:
        fail(f"no module found in {path}")
    return modules


def read_flat(path, top):
    modules = read_modules(path)
    if top not in modules:
        fail(f"no module {top} in {path}")
    instances = modules[top]
    nested = [cell for cell, _, _ in instances if cell in modules]
    if nested:
        fail(f"{path} is not flat: {nested[0]} is a module")
    if not instances:
        fail(f"no cell instance in {path}")
    return instances


def read_reports(cells_report, results_report):
    counts = {}
    total = None
    for line in Path(cells_report).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            continue
        if fields[2] == "cells":
            total = (int(fields[0]), float(fields[1]))
        elif re.match(r"^[\d.]+$", fields[1]):
            counts[fields[2]] = (int(fields[0]), float(fields[1]))
    registers = None
    for line in Path(results_report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "registers":
            registers = int(fields[1])
    if total is None or not counts:
        fail(f"no cell total or cell lines in {cells_report}")
    if registers is None:
        fail(f"no register count in {results_report}")
    return total, counts, registers


def unit_of(name):
    head = name.split(".")[0]
    return "top" if head in TOP_INSTANCES else head


def part_of(unit, name):
    if unit not in PARTS:
        return None
    rest = re.sub(r"\$.*", "", name.split(".", 1)[1])
    plain = re.sub(r"\[\d+\]", "", rest)
    for key, _, pattern in PARTS[unit]:
        if re.match(pattern, rest) or re.match(pattern, plain):
            return key
    fail(f"{name} fits no part of {unit}")


def vote(labels):
    counts = collections.Counter(label for label in labels if label is not None)
    if not counts:
        return None
    best = max(counts.values())
    return sorted(label for label, count in counts.items() if count == best)[0]


class Netlist:
    def __init__(self, instances, liberty):
        self.instances = []
        self.physical = collections.Counter()
        self.spares = collections.Counter()
        for cell, name, pins in instances:
            if PHYSICAL.match(cell):
                self.physical[cell] += 1
                continue
            if SPARE.match(name):
                self.spares[cell] += 1
                continue
            if cell not in liberty:
                fail(f"cell {cell} of {name} is not in the Liberty files")
            self.instances.append((cell, name, pins))
        self.liberty = liberty
        self.drivers = collections.defaultdict(list)
        self.readers = collections.defaultdict(list)
        for index, (cell, name, pins) in enumerate(self.instances):
            directions = liberty[cell]["pins"]
            for pin, nets in pins.items():
                if pin not in directions:
                    fail(f"pin {pin} of {cell} is not in the Liberty files")
                for net in nets:
                    if CONSTANT.match(net):
                        continue
                    if directions[pin] == "output":
                        self.drivers[net].append(index)
                    else:
                        self.readers[net].append(index)

    def nets(self, index, output):
        cell, _, pins = self.instances[index]
        directions = self.liberty[cell]["pins"]
        return [net for pin, nets in pins.items() if (directions[pin] == "output") == output
                for net in nets if not CONSTANT.match(net)]

    def attribute(self):
        # Cells with a hierarchical name keep its unit. Every other cell goes to the unit of the
        # cells that read it, counted by reading pins, so we walk back from the registers.
        count = len(self.instances)
        named = ["." in name for _, name, _ in self.instances]
        for index, (cell, name, _) in enumerate(self.instances):
            if (REGISTER.match(cell) or is_macro(self.liberty, cell)) and not named[index]:
                fail(f"register or macro {name} has no hierarchical name")
        unit = [unit_of(name) if named[index] else None for index, (_, name, _) in enumerate(self.instances)]
        part = [part_of(unit[index], name) if named[index] else None
                for index, (_, name, _) in enumerate(self.instances)]

        generic = [index for index in range(count) if not named[index]]
        successors = collections.defaultdict(set)
        predecessors = collections.defaultdict(set)
        for index in generic:
            for net in self.nets(index, True):
                for reader in self.readers[net]:
                    if not named[reader]:
                        successors[index].add(reader)
                        predecessors[reader].add(index)
        order = []
        waiting = {index: len(successors[index]) for index in generic}
        ready = [index for index in generic if waiting[index] == 0]
        while ready:
            index = ready.pop()
            order.append(index)
            for driver in predecessors[index]:
                waiting[driver] -= 1
                if waiting[driver] == 0:
                    ready.append(driver)
        if len(order) != len(generic):
            fail(f"{len(generic) - len(order)} cells sit in combinational loops")

        split = 0
        tied = 0
        deferred = {}
        for index in order:
            readers = [reader for net in self.nets(index, True) for reader in self.readers[net]]
            labels = collections.Counter(unit[reader] for reader in readers if unit[reader] is not None)
            if len(labels) > 1:
                split += 1
            most = max(labels.values(), default=0)
            best = [label for label, count in labels.items() if count == most]
            if len(best) != 1:
                deferred[index] = best
                tied += len(best) > 1
                continue
            unit[index] = best[0]
            part[index] = vote(part[reader] for reader in readers if unit[reader] == unit[index])
            if unit[index] in PARTS and part[index] is None:
                fail(f"cell {self.instances[index][1]} of {unit[index]} has no part")

        # Cells that no unit reads, or that several units read alike, go by their drivers
        for index in reversed(order):
            if index not in deferred:
                continue
            drivers = [driver for net in self.nets(index, False) for driver in self.drivers[net]]
            choices = deferred[index]
            labels = [unit[driver] for driver in drivers if not choices or unit[driver] in choices]
            unit[index] = vote(labels) or (sorted(choices)[0] if choices else "top")
            parts = [part[driver] for driver in drivers if unit[driver] == unit[index]]
            if choices:
                readers = [reader for net in self.nets(index, True) for reader in self.readers[net]]
                parts = [part[reader] for reader in readers if unit[reader] == unit[index]]
            part[index] = vote(parts)
            if unit[index] in PARTS and part[index] is None:
                part[index] = PARTS[unit[index]][-1][0]
        unread = [index for index, choices in deferred.items() if not choices]

        unknown = set(unit) - {key for key, _, _ in UNITS}
        if unknown:
            fail(f"cells of instances outside the known units: {sorted(unknown)}")
        self.unit = unit
        self.part = part
        self.named = named
        return {"named": count - len(generic), "generic": len(generic), "split": split, "tied": tied,
                "unread": len(unread)}

    def clock_network(self):
        # Cells on a path from a clock port to a clock pin. The walk stops at registers and
        # SRAMs, and passes a clock gate only from its clock pin, so enables stay out.
        reached = set()
        clock_nets = set(CLOCK_PORTS)
        frontier = list(CLOCK_PORTS)
        for port in CLOCK_PORTS:
            if not self.readers[port]:
                fail(f"clock port {port} reaches no cell of the placed netlist")
        while frontier:
            net = frontier.pop()
            for reader in self.readers[net]:
                cell, _, pins = self.instances[reader]
                clocks = self.liberty[cell]["clocks"]
                if clocks and not any(net in pins.get(pin, []) for pin in clocks):
                    continue
                if REGISTER.match(cell) or is_macro(self.liberty, cell) or reader in reached:
                    continue
                reached.add(reader)
                for output in self.nets(reader, True):
                    if output not in clock_nets:
                        clock_nets.add(output)
                        frontier.append(output)

        # Back from the clock pins, to leave out cells that the clock reaches but that clock nothing
        network = set()
        frontier = [net for cell, _, pins in self.instances for pin in self.liberty[cell]["clocks"]
                    for net in pins.get(pin, []) if net in clock_nets]
        seen = set(frontier)
        while frontier:
            net = frontier.pop()
            for driver in self.drivers[net]:
                if driver not in reached or driver in network:
                    continue
                network.add(driver)
                for source in self.nets(driver, False):
                    if source in clock_nets and source not in seen:
                        seen.add(source)
                        frontier.append(source)
        return network

    def storage(self):
        # Registers whose own output returns to their input within two gates hold a value
        # under an enable, and inverters that read a register's QN restore its polarity
        holding = set()
        polarity = set()
        for index, (cell, _, pins) in enumerate(self.instances):
            if not REGISTER.match(cell):
                continue
            own = set(self.nets(index, True))
            for net in list(own):
                for reader in self.readers[net]:
                    if self.instances[reader][0].startswith("INV"):
                        polarity.add(reader)
                        own.update(self.nets(reader, True))
            frontier = [driver for net in pins.get("D", []) for driver in self.drivers[net]]
            seen = set()
            for _ in range(2):
                following = []
                for driver in frontier:
                    if driver in seen or self.named[driver]:
                        continue
                    seen.add(driver)
                    for net in self.nets(driver, False):
                        if net in own:
                            holding.add(index)
                        following += self.drivers[net]
                frontier = following
        return holding, polarity


def class_of(cell):
    for label, pattern in CLASSES:
        if re.match(pattern, cell):
            return label
    return "other"


def gather(netlist, key, holding=frozenset(), polarity=frozenset()):
    figures = collections.defaultdict(lambda: collections.Counter())
    areas = collections.defaultdict(float)
    for index, (cell, _, _) in enumerate(netlist.instances):
        label = key(index)
        if label is None:
            continue
        entry = figures[label]
        if is_macro(netlist.liberty, cell):
            entry["macros"] += 1
            continue
        entry["cells"] += 1
        areas[label] += netlist.liberty[cell]["area"]
        if REGISTER.match(cell):
            entry["registers"] += 1
            entry["holding"] += index in holding
        elif index in polarity:
            entry["polarity"] += 1
        else:
            entry[class_of(cell)] += 1
    return figures, areas


def kept_figures(path, top, liberty):
    modules = read_modules(path)
    if top not in modules:
        fail(f"no module {top} in {path}")

    def total(module):
        counts = collections.Counter()
        for cell, _, _ in modules[module]:
            if cell in modules:
                counts.update(total(cell))
            elif is_macro(liberty, cell):
                counts["macros"] += 1
            else:
                counts["cells"] += 1
                counts["registers"] += bool(REGISTER.match(cell))
        return counts

    units = collections.Counter()
    parts = collections.defaultdict(collections.Counter)
    for cell, name, _ in modules[top]:
        unit = "top" if name in TOP_INSTANCES or cell not in modules else name
        counts = total(cell) if cell in modules else collections.Counter(cells=1)
        units[unit] += counts["cells"]
        if unit in KEPT_PARTS:
            for child_cell, child_name, _ in modules[cell]:
                key = ""
                for names, _ in KEPT_PARTS[unit]:
                    if names and child_name in names.split():
                        key = names
                if child_cell in modules:
                    parts[unit][key] += total(child_cell)["cells"]
                elif not is_macro(liberty, child_cell):
                    parts[unit][key] += 1
    return units, parts


def read_power(path):
    rows = {}
    total = 0.0
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(f"{path}: columns {header}, expected {POWER_HEADER}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(POWER_HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{line_number}: cannot parse '{line.strip()}'")
            if not all(math.isfinite(value) for value in watts):
                fail(f"{path}:{line_number}: cannot parse '{line.strip()}'")
            if abs(sum(watts[:3]) - watts[3]) > 1e-6 * abs(watts[3]) + 1e-15:
                fail(f"{path}:{line_number}: total_w is not the sum of the other three columns")
            name = fields[0].replace("\\", "")
            if name in rows:
                fail(f"{path}:{line_number}: instance {name} is listed twice")
            rows[name] = (fields[1], watts)
            total += watts[3]
    if not rows:
        fail(f"no instance in {path}")
    return rows, total


def match_power(power, instances, path):
    # The table must be of this netlist: the same instances, each of the same cell
    cells = {name: cell for cell, name, _ in instances}
    if len(cells) != len(instances):
        fail("the placed netlist names an instance twice")
    extra = [name for name in power if name not in cells]
    if extra:
        fail(f"{path}: instance {extra[0]} is not in the placed netlist ({number(len(extra))} in all)")
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{path}: instance {missing[0]} of the placed netlist is missing ({number(len(missing))} in all)")
    changed = [name for name, (cell, _) in power.items() if cells[name] != cell]
    if changed:
        fail(f"{path}: instance {changed[0]} is of cell {power[changed[0]][0]}, but of {cells[changed[0]]} in the "
             f"placed netlist ({number(len(changed))} in all)")


def milliwatts(watts):
    return f"{1e3 * watts:,.3f}"


def table(headers, rows, aligns):
    widths = [max(len(str(row[i])) for row in rows + [headers]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(value).rjust(width) if align == "r" else str(value).ljust(width)
                 for value, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the flat synthesized netlist")
    parser.add_argument("--cells", required=True, help="the cell report of that synthesis")
    parser.add_argument("--results", required=True, help="the results report of that synthesis")
    parser.add_argument("--placed", help="the netlist of the finished layout")
    parser.add_argument("--kept", help="the netlist of a synthesis that kept every module")
    parser.add_argument("--power", help="sign-off's power table of the placed netlist (instances.tsv)")
    parser.add_argument("--liberty", nargs="*", help="Liberty files, else the slow corner of the kit")
    parser.add_argument("--top", default="kloten_ecc", help="the top module")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.power and not arguments.placed:
        fail("--power needs the placed netlist (--placed)")

    liberty = read_liberty(arguments.liberty or default_liberty())
    synthesized = Netlist(read_flat(arguments.netlist, arguments.top), liberty)
    (total_cells, total_area), report_counts, report_registers = read_reports(arguments.cells, arguments.results)

    # The netlist must be the one the reports describe
    usage = collections.Counter(cell for cell, _, _ in synthesized.instances)
    if len(synthesized.instances) != total_cells or synthesized.physical:
        fail(f"{len(synthesized.instances)} cells in the netlist against {total_cells} in {arguments.cells}")
    for cell, (count, _) in report_counts.items():
        if usage[cell] != count:
            fail(f"{usage[cell]} cells {cell} in the netlist against {count} in {arguments.cells}")
    registers = sum(1 for cell, _, _ in synthesized.instances if REGISTER.match(cell))
    if registers != report_registers:
        fail(f"{registers} registers in the netlist against {report_registers} in {arguments.results}")
    area = sum(liberty[cell]["area"] for cell, _, _ in synthesized.instances)
    if abs(area - total_area) > 0.01:
        fail(f"area {area:.3f} from the Liberty files against {total_area} in {arguments.cells}")

    found = synthesized.attribute()
    holding, polarity = synthesized.storage()
    units, unit_areas = gather(synthesized, lambda i: synthesized.unit[i], holding, polarity)
    macros = sum(entry["macros"] for entry in units.values())
    cells = total_cells - macros

    placed = None
    power = None
    if arguments.placed:
        placed_instances = read_flat(arguments.placed, arguments.top)
        if arguments.power:
            power, power_total = read_power(arguments.power)
            match_power(power, placed_instances, arguments.power)
        placed = Netlist(placed_instances, liberty)
        placed_found = placed.attribute()
        placed_units, _ = gather(placed, lambda i: placed.unit[i])
        placed_parts, _ = gather(placed, lambda i: (placed.unit[i], placed.part[i]) if placed.part[i] else None)
    kept = kept_figures(arguments.kept, arguments.top, liberty) if arguments.kept else None

    command = " ".join(["python3", "scripts/size_report.py"] + [word for word in sys.argv[1:]])
    lines = [f".. Generated by scripts/size_report.py from {arguments.netlist}"
             + (f", {arguments.placed}" if placed else "") + (f" and {arguments.kept}" if kept else "")
             + (f", with power from {arguments.power}" if power else "")
             + ". Do not edit.", f"   {command}", "", "Cell counts by unit", "===================", ""]
    lines.append(f"The synthesized netlist holds {number(total_cells)} cells ({number(cells)} without the "
                 f"{macros} macros), {number(registers)} registers and {total_area:,.1f} um2. "
                 f"{number(found['named'])} cells have a hierarchical name, the registers and the RTL's own kit "
                 f"cells, and keep its unit. The other {number(found['generic'])} are named by synthesis alone. "
                 f"Each goes to the unit of the cells that read it, by the most reading pins, from the registers "
                 f"backwards. {number(found['split'])} of them are read by more than one unit. "
                 f"{number(found['tied'])} are read alike by two or more units and go to the one of them that "
                 f"drives them, and {number(found['unread'])} are read by no unit (port buffers and ties) and go to "
                 f"the unit that drives them, or to the top.")
    lines.append("")
    if kept:
        lines.append("The column of kept modules comes from a synthesis that keeps every module and groups "
                     "the cells into them itself. It optimises across the borders as the flat run does, "
                     "but builds its own netlist, so its total differs.")
        lines.append("")
    if placed:
        lines.append(f"The placed netlist is attributed the same way: {number(placed_found['named'])} cells keep "
                     f"their unit by name and {number(placed_found['generic'])} go by their readers "
                     f"({number(placed_found['split'])} read by several units). Fill, decap and tap cells "
                     f"are left out, as sign-off's placed_cells does, and the spare cells are counted apart.")
        lines.append("")

    headers = ["unit", "estimate", "synthesized", "registers", "area (um2)"]
    aligns = "lrrrr"
    if placed:
        headers.append("placed")
        aligns += "r"
    if kept:
        headers.append("modules kept")
        aligns += "r"
    rows = []
    for key, label, estimate in UNITS:
        row = [label, estimate, number(units[key]["cells"]), number(units[key]["registers"]),
               f"{unit_areas[key]:,.1f}"]
        if placed:
            row.append(number(placed_units[key]["cells"]))
        if kept:
            row.append(number(kept[0][key]))
        rows.append(row)
    row = ["total", ESTIMATE_TOTAL, number(cells), number(registers), f"{sum(unit_areas.values()):,.1f}"]
    if placed:
        row.append(number(sum(entry["cells"] for entry in placed_units.values())))
    if kept:
        row.append(number(sum(kept[0].values())))
    rows.append(row)
    lines += table(headers, rows, aligns)
    lines += ["", "Macros are left out of every count and area. The estimates are the specification's at two "
              "lanes, and the registers' estimate covers the AXI slave too.", ""]

    mix = ["registers", "holding", "polarity"] + [label for label, _ in CLASSES] + ["other"]
    headers = ["unit", "registers", "with enable", "QN inverters"] + [label for label, _ in CLASSES] + ["other"]
    rows = [[label] + [number(units[key][column]) for column in mix] for key, label, _ in UNITS]
    lines += table(headers, rows, "l" + "r" * len(mix))
    lines += ["", "A register with enable feeds its own output back through the gates before its input, "
              "and a QN inverter reads a register's QN output.", ""]

    for unit, parts in PARTS.items():
        figures, areas = gather(synthesized, lambda i: synthesized.part[i] if synthesized.unit[i] == unit else None,
                                holding, polarity)
        headers = ["part", "synthesized", "registers", "area (um2)"]
        aligns = "lrrr"
        if placed:
            headers.append("placed")
            aligns += "r"
        headers += ["with enable", "QN inverters"] + [label for label, _ in CLASSES] + ["other"]
        aligns += "r" * (len(mix) - 1)
        rows = []
        for key, label, _ in parts:
            row = [label, number(figures[key]["cells"]), number(figures[key]["registers"]), f"{areas[key]:,.1f}"]
            if placed:
                row.append(number(placed_parts[(unit, key)]["cells"]))
            rows.append(row + [number(figures[key][column]) for column in mix[1:]])
        lines += [dict((k, l) for k, l, _ in UNITS)[unit], "-" * len(dict((k, l) for k, l, _ in UNITS)[unit]), ""]
        lines += table(headers, rows, aligns)
        lines.append("")
        if kept:
            rows = [[label, number(kept[1][unit][names])] for names, label in KEPT_PARTS[unit]]
            lines += table(["module in the run that kept every module", "cells"], rows, "lr")
            lines.append("")

    if placed:
        # Step from synthesized to placed, by the names the layout gives
        synthesized_names = {name for _, name, _ in synthesized.instances}
        steps = collections.Counter()
        for cell, name, _ in placed.instances:
            if is_macro(liberty, cell):
                continue
            if name in synthesized_names:
                steps["kept"] += 1
                continue
            prefix = next((key for key, _ in LAYOUT_CELLS if name.startswith(key)), None)
            if prefix is None and "." in name and cell.startswith("TIE"):
                prefix = "tie"
            if prefix is None:
                fail(f"placed cell {name} ({cell}) is neither synthesized nor of a known layout step")
            steps[prefix] += 1
        removed = cells - steps["kept"]
        rows = [["synthesized", number(cells)]]
        rows += [[label, "+" + number(steps[key])] for key, label in LAYOUT_CELLS]
        rows.append(["tie cells given to single registers", "+" + number(steps["tie"])])
        rows.append(["synthesized cells that repair removed or rebuilt", "-" + number(removed)])
        placed_total = sum(entry["cells"] for entry in placed_units.values())
        rows.append(["placed", number(placed_total)])
        if cells + sum(steps[key] for key in steps if key != "kept") - removed != placed_total:
            fail("the steps do not add up to the placed cells")
        lines += ["From synthesized to placed", "--------------------------", ""]
        lines += table(["step", "cells"], rows, "lr")
        physical = ", ".join(f"{number(count)} {cell}" for cell, count in sorted(placed.physical.items()))
        lines += ["", f"Left out as physical cells: {physical}.", ""]
        if placed.spares:
            spare_area = sum(count * liberty[cell]["area"] for cell, count in placed.spares.items())
            spare_cells = ", ".join(f"{number(count)} {cell}" for cell, count in sorted(placed.spares.items()))
            lines += [f"Counted apart from the logic as spare cells: {number(sum(placed.spares.values()))} cells "
                      f"of {spare_area:,.1f} um2 ({spare_cells}).", ""]

    if power:
        # Group of every instance of the table
        clock = placed.clock_network()
        clock_names = {placed.instances[index][1] for index in clock}
        group = {}
        for cell, name, _ in placed_instances:
            if PHYSICAL.match(cell):
                group[name] = "physical"
            elif SPARE.match(name):
                group[name] = "spares"
            elif is_macro(liberty, cell):
                group[name] = "macros"
            elif name in clock_names:
                group[name] = "clock"
            elif REGISTER.match(cell):
                group[name] = "registers"
            else:
                group[name] = "logic"
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, (_, watts) in power.items():
            entry = groups[group[name]]
            entry[0] += 1
            for column in range(4):
                entry[column + 1] += watts[column]

        # Units and parts as the placed column has them
        unit_power = collections.defaultdict(collections.Counter)
        part_power = collections.defaultdict(collections.Counter)
        for index, (_, name, _) in enumerate(placed.instances):
            watts = power[name][1][3]
            unit_power[placed.unit[index]][group[name]] += watts
            if placed.part[index]:
                part_power[(placed.unit[index], placed.part[index])][group[name]] += watts

        # Every split must add up to the table
        unit_sum = sum(sum(entry.values()) for entry in unit_power.values())
        outside = groups["spares"][4] + groups["physical"][4]
        sums = [("the groups", sum(entry[4] for entry in groups.values()), power_total),
                ("the units with the spare and physical cells", unit_sum + outside, power_total)]
        for unit, parts in PARTS.items():
            sums.append((f"the parts of {unit}", sum(sum(part_power[(unit, key)].values()) for key, _, _ in parts),
                         sum(unit_power[unit].values())))
        for label, value, expected in sums:
            if not math.isclose(value, expected, rel_tol=1e-9, abs_tol=1e-12):
                fail(f"the power of {label} adds to {milliwatts(value)} mW, not {milliwatts(expected)} mW")

        gates = sum(1 for index in clock if placed.liberty[placed.instances[index][0]]["clocks"])
        lines += ["Power on the workload", "=====================", ""]
        lines.append(f"Sign-off's power table gives each of the {number(len(power))} instances of the placed netlist "
                     f"its power on the workload, {milliwatts(power_total)} mW in all, and every sum below adds up "
                     f"to that table. Each cell and SRAM goes to the unit and part that the placed column above "
                     f"gives it, so a buffer, of the clock tree too, counts with the unit of most of its readers. "
                     f"The clock network holds the "
                     f"{number(len(clock))} cells on the paths from the clock ports ({', '.join(CLOCK_PORTS)}) to "
                     f"the clock pins of the registers and SRAMs: {gates} clock gates and "
                     f"{number(len(clock) - gates)} buffers, inverters and clock muxes. Figures are in mW.")
        lines.append("")
        lines.append("The SRAMs' figures come from their typical-only Liberty views and are estimates. Sign-off's "
                     "power figure also adds the SRAM estimates of its limits file, so it is higher than the "
                     "table's sum.")
        lines.append("")

        columns = [key for key, _ in POWER_GROUPS] + ["macros"]
        headers = ["unit"] + [label for _, label in POWER_GROUPS] + ["SRAMs", "total"]
        rows = [[label] + [milliwatts(unit_power[key][column]) for column in columns]
                + [milliwatts(sum(unit_power[key].values()))] for key, label, _ in UNITS]
        rows.append(["total"] + [milliwatts(sum(entry[column] for entry in unit_power.values()))
                                 for column in columns] + [milliwatts(unit_sum)])
        lines += table(headers, rows, "l" + "r" * (len(columns) + 1))
        lines += ["", f"The {number(groups['spares'][0])} spare cells draw {milliwatts(groups['spares'][4])} mW and "
                  f"the {number(groups['physical'][0])} fill, decap and tap cells {milliwatts(groups['physical'][4])} "
                  f"mW, which with the units make up the {milliwatts(power_total)} mW.", ""]

        lines += ["Power by part", "-------------", ""]
        for unit, parts in PARTS.items():
            label = dict((key, name) for key, name, _ in UNITS)[unit]
            rows = [[name] + [milliwatts(part_power[(unit, key)][column]) for column in columns]
                    + [milliwatts(sum(part_power[(unit, key)].values()))] for key, name, _ in parts]
            lines += table([f"part of the {label}"] + headers[1:], rows, "l" + "r" * (len(columns) + 1))
            lines.append("")

        lines += ["Power by group", "--------------", ""]
        rows = []
        for key, label in POWER_GROUPS + [("macros", "SRAMs"), ("spares", "spare cells"),
                                          ("physical", "fill, decap and tap")]:
            count, *watts = groups[key]
            rows.append([label, number(count)] + [milliwatts(value) for value in watts])
        rows.append(["total", number(len(power))]
                    + [milliwatts(sum(entry[column] for entry in groups.values())) for column in range(1, 5)])
        lines += table(["group", "instances", "internal", "switching", "leakage", "total"], rows, "lrrrrr")
        lines.append("")
        text = ("A register's figure holds the power of its own clock pin, and logic is every other cell of the "
                "units. Fill, decap and tap cells can draw leakage alone")
        if groups["physical"][4] == 0:
            text += ", and the kit's Liberty has no power for them, so the table gives them none"
        lines += [text + ".", ""]

        rows = [[name, cell] + [milliwatts(value) for value in watts]
                for name, (cell, watts) in sorted(power.items()) if group[name] == "macros"]
        lines += table(["SRAM instance", "cell", "internal", "switching", "leakage", "total"], rows, "llrrrr")
        lines.append("")

    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
