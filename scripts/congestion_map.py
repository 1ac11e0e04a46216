#!/usr/bin/env python3
# Map of the gcell edges that global route leaves over the adjusted capacity

import argparse
import os
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_report  # noqa: E402

MEMORIES = ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256")
# Fixed cells that are no macro and need no LEF here
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MARGIN = 8

BACKGROUND = (244, 243, 238)
DIE_EDGE = (150, 150, 150)
MACRO_EDGE = (20, 40, 140)
YELLOW = np.array((250, 215, 30), dtype=float)
RED = np.array((200, 20, 20), dtype=float)
RED_AT = 1.3
OVER = 1.1

UNITS_LINE = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
DIE_LINE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
COMPONENT = re.compile(r"^- (\S+) (\S+)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
FIXED = re.compile(r"\+ (?:FIXED|COVER) \(")
LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", re.M | re.S)

TYPE_LINE = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES_LINE = re.compile(r"^\tsrcs:( net:\S+)*\s*$")
COMMENT_LINE = re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOX_LINE = re.compile(r"^\tbbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer \S+$")


def fail(message):
    print(f"FAIL congestion map: {message}")
    sys.exit(1)


def read_classes(paths):
    """Masters that the LEF files describe, and those of class BLOCK among them."""
    known, blocks = set(), set()
    for path in paths:
        if not Path(path).is_file():
            fail(f"no file {path}")
        for name, body in LEF_MACRO.findall(Path(path).read_text()):
            known.add(name)
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                blocks.add(name)
    return known, blocks


def read_def(path, known, blocks):
    # Macros are the instances of class BLOCK. A fixed instance of a master
    # that no LEF describes stops the map, so that no macro goes missing.
    if not path.is_file():
        fail(f"no file {path}")
    units, die, macros = 1000, None, []
    with path.open() as layout:
        in_components, statement = False, ""
        for line in layout:
            line = line.strip()
            if not in_components:
                if match := UNITS_LINE.match(line):
                    units = int(match[1])
                elif match := DIE_LINE.match(line):
                    die = [int(value) for value in match.groups()]
                elif line.startswith("COMPONENTS "):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            # A component may run over several lines up to its semicolon
            statement = f"{statement} {line}".strip()
            if not statement.endswith(";"):
                continue
            component, placement = COMPONENT.match(statement), PLACEMENT.search(statement)
            if component and FIXED.search(statement) and component[2] not in known \
                    and not PHYSICAL.match(component[2]):
                fail(f"{path}: fixed instance {component[1]} of {component[2]} is in no LEF")
            if component and component[2] in blocks:
                if not placement:
                    fail(f"{path}: macro {component[1]} is not placed")
                macros.append((component[1], component[2], int(placement[1]), int(placement[2]), placement[3]))
            statement = ""
    if die is None:
        fail(f"{path}: no DIEAREA")
    return [value / units for value in die], [
        (name, master, x / units, y / units, orientation) for name, master, x, y, orientation in macros]


def read_report(path):
    if not path.is_file():
        fail(f"no file {path}")
    edges, edge = [], None
    lines = path.read_text().splitlines()

    def close(number):
        if edge is not None and ("usage" not in edge or "box" not in edge):
            fail(f"{path}:{number}: violation without capacity or bbox")

    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if match := TYPE_LINE.match(line):
            close(number)
            edge = {"direction": match[1].lower()}
            edges.append(edge)
            continue
        comment, box = COMMENT_LINE.match(line), BOX_LINE.match(line)
        if edge is None or not (SOURCES_LINE.match(line) or comment or box):
            fail(f"{path}:{number}: cannot parse '{line.strip()}'")
        if comment:
            edge["capacity"], edge["usage"] = int(comment[1]), int(comment[2])
        if box:
            edge["box"] = tuple(float(value) for value in box.groups())
    close(len(lines))
    return edges


def ratio(edge):
    return edge["usage"] / edge["capacity"] if edge["capacity"] else float("inf")


def shade(value):
    fraction = min(max((value - 1.0) / (RED_AT - 1.0), 0.0), 1.0)
    return YELLOW * (1 - fraction) + RED * fraction


def draw(path, die, macros, sizes, edges, per_um):
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    width, height = round(width_um * per_um), round(height_um * per_um)
    image = np.zeros((height + 2 * MARGIN, width + 2 * MARGIN, 3), dtype=np.uint8)
    image[:] = BACKGROUND

    def column(x):
        return MARGIN + round((x - die[0]) * per_um)

    def row(y):
        return MARGIN + round((die[3] - y) * per_um)

    # Horizontal and vertical edges of one gcell meet in its worst ratio
    gcells = {}
    for edge in edges:
        key = tuple(round(value, 3) for value in edge["box"])
        gcells[key] = max(gcells.get(key, 0.0), ratio(edge))
    for (x0, y0, x1, y1), value in sorted(gcells.items(), key=lambda item: item[1]):
        image[row(y1):max(row(y0), row(y1) + 1), column(x0):max(column(x1), column(x0) + 1)] = shade(value)

    ir_report.outline(image, column(die[0]), row(die[3]), column(die[2]), row(die[1]), DIE_EDGE)
    for name, master, x, y, orientation in macros:
        if master not in sizes:
            fail(f"no size for macro {name} of master {master} in the LEF files")
        macro_width, macro_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        ir_report.outline(image, column(x), row(y + macro_height), column(x + macro_width), row(y), MACRO_EDGE, 2)
    path.parent.mkdir(parents=True, exist_ok=True)
    ir_report.write_png(path, image)
    return len(gcells)


def main():
    parser = argparse.ArgumentParser(description="PNG map of global-route congestion by gcell")
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macro sizes, repeatable")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        # The design's own SRAMs, as make passes them, else the block's
        flow = os.environ.get("FLOW_HOME") or fail("FLOW_HOME is not set and no --lef was given")
        memories = os.environ.get("MEMORY_MASTERS", "").split() or MEMORIES
        lefs = [Path(flow) / "platforms/asap7/lef" / f"{memory}.lef" for memory in memories]
    edges = read_report(arguments.report)
    die, macros = read_def(arguments.layout, *read_classes(lefs))
    try:
        _, _, sizes = ir_report.read_lefs([Path(lef) for lef in lefs])
    except ir_report.ReportError as error:
        fail(str(error))
    gcells = draw(arguments.output, die, macros, sizes, edges, arguments.scale)

    horizontal = sum(edge["direction"] == "horizontal" for edge in edges)
    over = sum(ratio(edge) > OVER for edge in edges)
    print(f"congestion map: {len(edges)} gcell edges over capacity ({horizontal} horizontal, "
          f"{len(edges) - horizontal} vertical), {over} with usage over capacity by more than 10%, "
          f"{gcells} gcells drawn in {arguments.output}")


if __name__ == "__main__":
    main()
