#!/usr/bin/env python3
"""Hold every arc of a hand-off timing model to the block's own timing."""

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"line {line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            yield token, line
        line += token.count("\n")
        position = match.end()


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise Unreadable("the file ends inside a group")
        token, line = stream[index]
        if expected is not None and token != expected:
            raise Unreadable(f"line {line}: '{expected}' expected, found '{token}'")
        index += 1
        return token, line

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        while True:
            token, line = take()
            if token == "}":
                return
            if token in "(){}:;,":
                raise Unreadable(f"line {line}: a name expected, found '{token}'")
            separator, _ = take()
            if separator == ":":
                attribute, _ = take()
                take(";")
                group.attributes[token] = value(attribute)
            elif separator == "(":
                args = []
                while True:
                    item, item_line = take()
                    if item == ")":
                        break
                    if item in "(){}:;":
                        raise Unreadable(f"line {item_line}: a value expected, found '{item}'")
                    if item != ",":
                        args.append(value(item))
                after, after_line = take()
                if after == ";":
                    group.complex.setdefault(token, []).append(args)
                elif after == "{":
                    child = Group(token, args, line)
                    statements(child)
                    group.groups.append(child)
                else:
                    raise Unreadable(f"line {after_line}: ';' or '{{' expected, found '{after}'")
            else:
                raise Unreadable(f"line {line}: ':' or '(' expected after '{token}'")

    token, line = take()
    if token != "library":
        raise Unreadable(f"line {line}: the file does not start with a library group")
    take("(")
    name, _ = take()
    take(")")
    take("{")
    library = Group("library", [value(name)], line)
    statements(library)
    if index != len(stream):
        raise Unreadable(f"line {stream[index][1]}: text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(" ", "").split(",")]
    except ValueError:
        raise Unreadable(f"{where}: cannot read the numbers '{text[:40]}'")


def interpolate(axis, values, x):
    if len(axis) != len(values):
        raise Unreadable(f"a table of {len(values)} values on an axis of {len(axis)}")
    if len(axis) == 1:
        return values[0]
    i = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return values[i] + (values[i + 1] - values[i]) * (x - axis[i]) / (axis[i + 1] - axis[i])


class Model:
    def __init__(self, library):
        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in template.attributes]
            axes = [numbers(template.complex[f"index_{n}"][0][0], f"template {template.args[0]}")
                    for n in range(1, len(variables) + 1)]
            self.templates[template.args[0]] = (variables, axes)
        if library.attributes.get("time_unit") != "1ps":
            raise Unreadable(f"time unit {library.attributes.get('time_unit')}, not 1ps")
        if library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
            raise Unreadable("capacitive load unit is not 1 fF")
        cells = library.children("cell")
        if len(cells) != 1:
            raise Unreadable(f"{len(cells)} cells in the library")
        self.cell = cells[0]

    def pins(self):
        for group in self.cell.groups:
            if group.kind == "pin":
                yield group.args[0], group
            elif group.kind == "bus":
                for pin in group.children("pin"):
                    yield pin.args[0], pin

    def lookup(self, table, point, where):
        name = table.args[0]
        rows = [numbers(row, where) for row in table.complex["values"][0]]
        if name == "scalar":
            return rows[0][0]
        if name not in self.templates:
            raise Unreadable(f"{where}: no template {name}")
        variables, axes = self.templates[name]
        axes = [numbers(table.complex[f"index_{n}"][0][0], where) if f"index_{n}" in table.complex else axis
                for n, axis in enumerate(axes, 1)]
        inputs = []
        for variable in variables:
            if variable not in point:
                raise Unreadable(f"{where}: no operating point for {variable}")
            inputs.append(point[variable])
        if len(axes) == 1:
            if len(rows) != 1:
                raise Unreadable(f"{where}: {len(rows)} rows in a table of one axis")
            return interpolate(axes[0], rows[0], inputs[0])
        if len(axes) != 2 or len(rows) != len(axes[0]):
            raise Unreadable(f"{where}: {len(rows)} rows against an axis of {len(axes[0])}")
        column = [interpolate(axes[1], row, inputs[1]) for row in rows]
        return interpolate(axes[0], column, inputs[0])


def read_figures(path):
    figures = {}
    unclocked = 0
    ended = False
    counted = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            where = f"{path} line {number}"
            if ended:
                raise Unreadable(f"{where}: text after the end line")
            try:
                kind = fields[0] if fields else ""
                if kind in ("setup", "hold") and len(fields) == 10:
                    port, edge, clock, clock_edge, method = fields[1:6]
                    key = (kind, port, edge, clock, clock_edge)
                    value = dict(figure=float(fields[6]), data_slew=float(fields[7]), clock_slew=float(fields[8]),
                                 method=method, end=fields[9])
                    if method not in ("check", "bound"):
                        raise ValueError
                elif kind in ("late", "early") and len(fields) == 9:
                    port, edge, clock, clock_edge = fields[1:5]
                    key = (kind, port, edge, clock, clock_edge)
                    value = dict(figure=float(fields[5]), load=float(fields[6]), clock_slew=float(fields[7]),
                                 method="check", end=fields[8])
                elif kind == "latency" and len(fields) == 7:
                    clock, source_edge, sink_edge = fields[1:4]
                    for side, figure in (("early", fields[4]), ("late", fields[5])):
                        figures[("latency", clock, sink_edge, side, source_edge)] = dict(
                            figure=float(figure), method="check", clock_slew=float(fields[6]))
                    counted += 1
                    continue
                elif kind == "period" and len(fields) == 3:
                    key = ("period", fields[1])
                    value = dict(figure=float(fields[2]), method="check")
                elif kind == "unclocked" and len(fields) == 5:
                    unclocked += 1
                    continue
                elif kind == "end" and len(fields) == 3 and fields[2] == "figures":
                    if int(fields[1]) != counted:
                        raise Unreadable(f"{where}: {fields[1]} figures announced, {counted} read")
                    ended = True
                    continue
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Unreadable(f"{where}: cannot read '{line.strip()}'")
            if key in figures:
                raise Unreadable(f"{where}: a second figure for {' '.join(key)}")
            figures[key] = value
            counted += 1
    if not ended:
        raise Unreadable(f"{path} has no end line, so the session stopped early")
    return figures, unclocked


CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
SINK_EDGES = {"cell_rise": "rise", "cell_fall": "fall"}


def model_arcs(model):
    """Every arc of the model as {key: (table, class, where)}, and the arcs left out of the comparison."""
    arcs = {}
    ignored = {}
    for port, pin in model.pins():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin", port if kind and "clock_tree_path" in kind else None)
            where = f"pin {port} line {timing.line}"
            if related is None or kind is None:
                raise Unreadable(f"{where}: a timing group without related pin or type")
            tables = {table.kind: table for table in timing.groups}
            found = []
            if kind in CHECKS:
                check, clock_edge = CHECKS[kind]
                for name, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if name in tables:
                        found.append(((check, port, edge, related, clock_edge), tables.pop(name)))
            elif kind in EDGES:
                side = "early" if "sdf_cond" in timing.attributes else "late"
                for name, edge in SINK_EDGES.items():
                    if name in tables:
                        found.append(((side, port, edge, related, EDGES[kind]), tables.pop(name)))
                for name in ("rise_transition", "fall_transition"):
                    if tables.pop(name, None) is not None:
                        ignored["output transition"] = ignored.get("output transition", 0) + 1
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = "early" if kind.startswith("min") else "late"
                sense = timing.attributes.get("timing_sense", "positive_unate")
                if sense not in ("positive_unate", "negative_unate"):
                    raise Unreadable(f"{where}: clock tree path with timing sense {sense}")
                for name, edge in SINK_EDGES.items():
                    if name in tables:
                        source = edge if sense == "positive_unate" else {"rise": "fall", "fall": "rise"}[edge]
                        found.append((("latency", port, edge, side, source), tables.pop(name)))
            elif kind == "minimum_period":
                periods = [tables.pop(name) for name in ("rise_constraint", "fall_constraint") if name in tables]
                if not periods:
                    raise Unreadable(f"{where}: a minimum period without a table")
                values = {model.lookup(table, {}, where) for table in periods}
                if len(values) != 1:
                    raise Unreadable(f"{where}: the rising and falling minimum periods differ")
                found.append((("period", port), periods[0]))
            elif kind == "min_pulse_width":
                for name in ("rise_constraint", "fall_constraint"):
                    if tables.pop(name, None) is not None:
                        ignored["minimum pulse width"] = ignored.get("minimum pulse width", 0) + 1
            else:
                raise Unreadable(f"{where}: timing type {kind}, which the check does not know")
            if tables:
                raise Unreadable(f"{where}: tables {', '.join(sorted(tables))} in a {kind} group")
            for key, table in found:
                if key in arcs:
                    raise Unreadable(f"{where}: a second {' '.join(key)} arc")
                arcs[key] = (table, where)
    return arcs, ignored


def arc_name(key):
    if key[0] in ("setup", "hold"):
        check, port, edge, clock, clock_edge = key
        return f"{port} {check} {edge} at {clock} {clock_edge}"
    if key[0] in ("late", "early"):
        side, port, edge, clock, clock_edge = key
        return f"{clock} {clock_edge} to {port} {side} {edge}"
    if key[0] == "latency":
        _, clock, sink_edge, side, source_edge = key
        return f"{clock} {source_edge} to registers {sink_edge}, {side} latency"
    return f"{key[1]} minimum period"


def arc_class(key, figure):
    if key[0] in ("setup", "hold"):
        return f"{key[0]} of reset pins against their bound" if figure["method"] == "bound" else key[0]
    if key[0] in ("late", "early"):
        return f"clock to output, {key[0]}"
    if key[0] == "latency":
        return f"clock latency, {key[3]}"
    return "minimum period"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--late-derate", type=float, required=True)
    parser.add_argument("--early-derate", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--lines", type=int, default=20)
    options = parser.parse_args()
    label = options.label

    try:
        with open(options.model) as source:
            model = Model(parse_liberty(source.read()))
        arcs, ignored = model_arcs(model)
        figures, unclocked = read_figures(options.figures)
    except (Unreadable, OSError, KeyError, IndexError) as error:
        print(f"FAIL {label} arcs could not be compared: {error}")
        return 1

    faults = []
    classes = {}
    derates = {"late": options.late_derate, "early": options.early_derate}
    for key in sorted(set(arcs) | set(figures)):
        name = arc_name(key)
        if key not in arcs:
            faults.append(f"{label} arc {name}: no arc in the model, block {figures[key]['figure']:.2f} ps")
            continue
        if key not in figures:
            faults.append(f"{label} arc {name}: in the model ({arcs[key][1]}), but the block has no such path")
            continue
        table, where = arcs[key]
        figure = figures[key]
        if key[0] in ("setup", "hold"):
            point = {"related_pin_transition": figure["clock_slew"], "constrained_pin_transition": figure["data_slew"]}
        elif key[0] in ("late", "early"):
            point = {"input_net_transition": figure["clock_slew"], "total_output_net_capacitance": figure["load"]}
        else:
            point = {"input_net_transition": figure.get("clock_slew")}
        try:
            raw = model.lookup(table, point, where)
        except (Unreadable, KeyError, IndexError, ZeroDivisionError) as error:
            faults.append(f"{label} arc {name}: cannot read the model's table: {error}")
            continue

        # Clock-to-output and latency arcs are nominal, and the top's cell
        # derate brings them to the block's figures
        text = f"{label} arc {name}: model {raw:.2f} ps"
        value = raw
        side = key[0] if key[0] in ("late", "early") else key[3] if key[0] == "latency" else None
        if side:
            value = raw * derates[side]
            text += f", with the {side} derate {derates[side]:.4f} {value:.2f} ps"
        difference = value - figure["figure"]
        text += f", block {figure['figure']:.2f} ps, difference {difference:+.2f} ps"
        group = classes.setdefault(arc_class(key, figure), [0, 0.0, ""])
        group[0] += 1
        if abs(difference) >= abs(group[1]):
            group[1], group[2] = difference, name
        if abs(difference) > options.tolerance:
            faults.append(f"{text}, over {options.tolerance} ps")

    for fault in faults[:options.lines]:
        print(f"FAIL {fault}")
    if len(faults) > options.lines:
        print(f"FAIL {label} arcs: {len(faults) - options.lines} more faults")
    compared = sum(count for count, _, _ in classes.values())
    for name, (count, difference, arc) in classes.items():
        print(f"{label} arcs, {name}: {count}, the largest difference {difference:+.2f} ps ({arc})")
    left = ", ".join(f"{count} {name} tables" for name, count in sorted(ignored.items()))
    notes = f"{left} not compared" if left else "every table compared"
    if unclocked:
        notes += f", {unclocked} input edges with paths to unclocked ends of a bound, which no arc states"
    if faults:
        print(f"FAIL {label} arcs: {len(faults)} of {len(set(arcs) | set(figures))} arcs off the block's timing")
        return 1
    print(f"PASS {label} arcs: {compared} arcs of {len(set(p for p, _ in model.pins()))} pins within "
          f"{options.tolerance} ps of the block's timing, {notes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
