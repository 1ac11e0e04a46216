#!/usr/bin/env python3
# Static IR drop of VDD and VSS at 1.25 times the workload's power, from sign-off's IR tables

import argparse
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

# The specification's limit: 3% of the supply per rail at 1.25 times the
# workload's power, which sign-off holds as 2.4% at the workload's power
MARGIN = 1.25
LIMIT_PCT = 3.0

# The plan's split at the workload's power, in mV, and the lowest metal of
# each group. A via belongs to the group of its lower metal.
GROUPS = [
    ("bumps, M9 and M8", 8, 6.0),
    ("M7 to M5", 5, 6.0),
    ("M4 to M1 and the cell pins", 1, 4.8),
]

BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
BUMP_SQUARE = 16.0

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
METAL = re.compile(r"M(\d+)$")


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def need(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# Sign-off's own records of the run

def read_toml(path):
    try:
        with need(path).open("rb") as stream:
            return tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")


def read_settings(config_path):
    config = read_toml(config_path)
    included = config.get("include", [])
    settings = [config]
    for name in [included] if isinstance(included, str) else included:
        settings.append(read_toml(Path(name)))
    limit = [entry["limits"]["ir_drop_pct"] for entry in settings if "ir_drop_pct" in entry.get("limits", {})]
    if not limit:
        fail(f"{config_path} and its includes give no limits.ir_drop_pct")
    macro_mw = {}
    for entry in settings:
        macro_mw.update(entry.get("power", {}).get("macro_mw", {}))
    return min(limit), macro_mw


def read_report(folder, nets):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} holds no ir check")
    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    found = {}
    for net in nets:
        text = items.get(f"drop/{net}")
        if text is None:
            fail(f"{path} has no item drop/{net}")
        match = re.search(r"([\d.eE+-]+) mV at (\S+) \(([\d.eE+-]+), ([\d.eE+-]+)\)", text)
        if not match:
            fail(f"{path}: cannot parse drop/{net} '{text}'")
        found[net] = (float(match[1]), match[2])
    return report, found


def read_power(folder, report, macro_mw):
    """The workload's power in W: the whole run's figure, else the power table with the stated macro figures."""
    figure = report.get("figures", {}).get("power_mw")
    path = need(folder / "power" / "instances.tsv")
    loads = {}
    total = 0.0
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(f"{path}: columns {header}, expected {POWER_HEADER}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_HEADER):
                fail(f"{path}:{line_number}: cannot parse '{line.strip()}'")
            watts = number(fields[5], f"{path}:{line_number}") + 1e-3 * macro_mw.get(fields[1], 0.0)
            total += watts
            if watts > 0:
                loads[fields[0].replace("\\", "")] = watts
    if figure is not None:
        return 1e-3 * figure, loads, "the whole run's power_mw"
    return total, loads, "the power table with the stated macro figures"


def read_solver_script(path):
    """Supply, sheet and cut resistances, and source boxes that sign-off gave the solver."""
    text = need(path).read_text()
    values = {}
    for name in ("volts", "ohms", "sources"):
        match = re.search(rf"^set ::so::{name} (.*)$", text, re.M)
        if not match:
            fail(f"{path} sets no ::so::{name}")
        values[name] = match[1]
    volts = number(values["volts"].strip('"'), f"{path}: ::so::volts")
    pairs = re.findall(r'"([^"]*)"', values["ohms"])
    if len(pairs) < 2 or len(pairs) % 2:
        fail(f"{path}: cannot parse ::so::ohms")
    ohms = {pairs[i]: number(pairs[i + 1], f"{path}: ::so::ohms") for i in range(0, len(pairs), 2)}
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', values["sources"])
    if not boxes:
        fail(f"{path}: cannot parse ::so::sources")
    return volts, ohms, [(layer, *map(int, corners)) for layer, *corners in boxes]


# Layout views

def read_lefs(paths):
    cuts, pins, sizes = {}, {}, {}
    for path in paths:
        text = re.sub(r"#.*", "", need(path).read_text())
        for name, body in re.findall(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", body, re.S):
                if re.fullmatch(r"V\d+", layer):
                    cuts[name] = (layer, len(re.findall(r"\bRECT\b", rects)))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
            for pin, port in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                if not re.search(r"USE\s+(POWER|GROUND)", port):
                    continue
                for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END|\Z)", port, re.S):
                    for corners in re.findall(r"RECT\s+([\d.\s-]+);", rects):
                        x0, y0, x1, y1 = map(float, corners.split())
                        pins.setdefault(layer, []).append(min(abs(x1 - x0), abs(y1 - y0)))
    return cuts, pins, sizes


def read_def(path, nets, macro_sizes):
    """Die, macros, and for each supply net its wire widths by layer and its via counts by name."""
    units, die, macros = None, None, []
    cuts = {}
    widths = {net: {} for net in nets}
    vias = {net: {} for net in nets}
    section, net = None, None
    with need(path).open() as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = values[:4]
                elif re.match(r"(VIAS|COMPONENTS|SPECIALNETS) ", line):
                    section = line.split()[0]
                continue
            if line.startswith(f"END {section}"):
                if section == "SPECIALNETS":
                    break
                section = None
                continue
            if section == "VIAS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
                    layers = re.search(r"\+ LAYERS \S+ (V\d+) ", line)
                    rects = re.findall(r"RECT (V\d+)", line)
                    if rowcol and layers:
                        cuts[match[1]] = (layers[1], int(rowcol[1]) * int(rowcol[2]))
                    elif rects:
                        cuts[match[1]] = (rects[0], len(rects))
                    else:
                        fail(f"{path}: cannot parse via '{line.strip()}'")
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match[2] in macro_sizes:
                    macros.append((match[1], match[2], int(match[3]), int(match[4]), match[5]))
            elif section == "SPECIALNETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match[1]
                    continue
                if net not in widths:
                    continue
                match = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (\d+) (.*)$", line)
                if not match:
                    continue
                layer, width, rest = match[1], int(match[2]), match[3]
                via = re.search(r"\) (\w+)\s*;?\s*$", rest)
                if via:
                    vias[net][via[1]] = vias[net].get(via[1], 0) + 1
                elif width:
                    widths[net].setdefault(layer, {})
                    widths[net][layer][width] = widths[net][layer].get(width, 0) + 1
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if section != "SPECIALNETS":
        fail(f"{path}: no SPECIALNETS section")
    for net in nets:
        if not widths[net]:
            fail(f"{path}: no wires of {net}")
    return units, die, macros, cuts, widths, vias


# Sign-off's IR tables

def node_keys(layers, xs, ys):
    return (layers.astype(np.int64) * 10**14 + (np.round(xs * 1000).astype(np.int64) + 10**6) * 10**7
            + np.round(ys * 1000).astype(np.int64) + 10**6)


def read_currents(path):
    layers, xs, ys, currents = [], [], [], []
    with need(path).open() as stream:
        header = stream.readline().rstrip("\n").split(",")
        if header != CURRENT_HEADER:
            fail(f"{path}: columns {header}, expected {CURRENT_HEADER}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split(",")
            layer0 = METAL.match(fields[0]) if len(fields) == 7 else None
            layer1 = METAL.match(fields[3]) if layer0 else None
            try:
                if not layer1:
                    raise ValueError
                values = (float(fields[1]), float(fields[2]), float(fields[4]), float(fields[5]), float(fields[6]))
            except ValueError:
                fail(f"{path}:{line_number}: cannot parse '{line.strip()}'")
            layers.append((int(layer0[1]), int(layer1[1])))
            xs.append((values[0], values[2]))
            ys.append((values[1], values[3]))
            currents.append(values[4])
    if not currents:
        fail(f"{path}: no segments")
    return np.array(layers), np.array(xs), np.array(ys), np.array(currents)


def read_voltages(path):
    names, layers, xs, ys, volts = [], [], [], [], []
    with need(path).open() as stream:
        header = stream.readline().rstrip("\n").split(",")
        if header != VOLTAGE_HEADER:
            fail(f"{path}: columns {header}, expected {VOLTAGE_HEADER}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split(",")
            layer = METAL.match(fields[2]) if len(fields) == 6 else None
            try:
                if not layer:
                    raise ValueError
                values = (float(fields[3]), float(fields[4]), float(fields[5]))
            except ValueError:
                fail(f"{path}:{line_number}: cannot parse '{line.strip()}'")
            names.append(fields[0].replace("\\", ""))
            layers.append(int(layer[1]))
            xs.append(values[0])
            ys.append(values[1])
            volts.append(values[2])
    if not volts:
        fail(f"{path}: no pins")
    return names, np.array(layers), np.array(xs), np.array(ys), np.array(volts)


# Grid rebuilt from the segment table

def build_grid(layers, xs, ys):
    keys, ends = np.unique(node_keys(layers, xs, ys), return_inverse=True)
    ends = ends.reshape(layers.shape)
    node_layer = np.empty(len(keys), dtype=np.int64)
    node_x = np.empty(len(keys))
    node_y = np.empty(len(keys))
    node_layer[ends] = layers
    node_x[ends] = xs
    node_y[ends] = ys
    return keys, ends, node_layer, node_x, node_y


def source_nodes(node_layer, node_x, node_y, boxes, units):
    inside = np.zeros(len(node_layer), dtype=bool)
    for layer, x0, y0, x1, y1 in boxes:
        metal = METAL.match(layer)
        if not metal:
            fail(f"source box on '{layer}'")
        inside |= ((node_layer == int(metal[1])) & (node_x * units >= x0 - 0.5) & (node_x * units <= x1 + 0.5)
                   & (node_y * units >= y0 - 0.5) & (node_y * units <= y1 + 0.5))
    if not inside.any():
        fail("no node of the segment table lies in sign-off's source boxes")
    return inside


def resistances(net, layers, xs, ys, ohms, widths, pin_widths, via_cuts, def_cuts, lef_cuts):
    """Each segment's resistance, from sign-off's sheet and cut resistances and the layout's widths and cuts."""
    lower = layers.min(axis=1)
    same = layers[:, 0] == layers[:, 1]
    resistance = np.empty(len(layers))

    for metal in np.unique(lower[same]):
        name = f"M{metal}"
        counts = widths.get(name)
        if counts:
            width = max(counts, key=counts.get) / 1000.0
        elif pin_widths.get(name):
            width = float(np.median(pin_widths[name]))
        else:
            fail(f"{net}: segments on {name}, but neither the layout nor the macro views give its width")
        if name not in ohms:
            fail(f"{net}: sign-off gave the solver no resistance for {name}")
        rows = same & (lower == metal)
        length = np.abs(xs[rows, 0] - xs[rows, 1]) + np.abs(ys[rows, 0] - ys[rows, 1])
        resistance[rows] = ohms[name] * length / width

    # The solver splits a via array over several segments, so each segment
    # gets an even share of the cuts that the net has on that cut layer.
    cut_totals = {}
    for via, count in via_cuts.items():
        layer, cuts = def_cuts.get(via) or lef_cuts.get(via) or fail(
            f"{net}: via {via} is defined neither in the layout nor in the LEF files")
        cut_totals[layer] = cut_totals.get(layer, 0) + count * cuts
    for metal in np.unique(lower[~same]):
        name = f"V{metal}"
        rows = ~same & (lower == metal)
        if name not in ohms or name not in cut_totals:
            fail(f"{net}: no resistance or no cuts for {name}")
        resistance[rows] = ohms[name] * rows.sum() / cut_totals[name]
    return resistance


def pin_layer(keys, x, y, listed):
    """The lowest metal with a grid node at the pin's place, else the layer that the pin table gives."""
    for layer in range(1, 10):
        key = node_keys(np.array([layer]), np.array([x]), np.array([y]))[0]
        place = min(int(np.searchsorted(keys, key)), len(keys) - 1)
        if keys[place] == key:
            return layer
    return listed


# Drop map

FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000", "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000", " ": "00000 00000 00000 00000 00000 00000 00000",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111", "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001", "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "J": "00111 00010 00010 00010 00010 10010 01100", "Q": "01110 10001 10001 10001 10101 10010 01101",
    "+": "00000 00100 00100 11111 00100 00100 00000", "m": "00000 00000 11010 10101 10101 10001 10001",
    "x": "00000 00000 10001 01010 00100 01010 10001",
}

COLOURS = np.array([(30, 40, 140), (30, 110, 210), (40, 180, 150), (150, 210, 60), (245, 200, 40), (220, 40, 30)],
                   dtype=float)


def colour(values):
    position = np.clip(values, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.minimum(position.astype(int), len(COLOURS) - 2)
    fraction = (position - low)[..., None]
    return COLOURS[low] * (1 - fraction) + COLOURS[low + 1] * fraction


def text(image, x, y, words, paint, scale=2):
    for character in words:
        glyph = FONT.get(character, FONT[" "]).split()
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = paint
        x += 6 * scale


def outline(image, x0, y0, x1, y1, paint, thickness=1):
    height, width = image.shape[:2]
    x0, x1 = max(0, min(x0, x1)), min(width - 1, max(x0, x1))
    y0, y1 = max(0, min(y0, y1)), min(height - 1, max(y0, y1))
    image[y0:y0 + thickness, x0:x1 + 1] = paint
    image[y1 - thickness + 1:y1 + 1, x0:x1 + 1] = paint
    image[y0:y1 + 1, x0:x0 + thickness] = paint
    image[y0:y1 + 1, x1 - thickness + 1:x1 + 1] = paint


def write_png(path, image):
    height, width = image.shape[:2]
    rows = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw_map(path, net, die, units, xs, ys, drops_mv, limit_mv, worst, bumps, macros, macro_sizes):
    per_um = 4
    left, top, bar = 20, 44, 190
    width_um, height_um = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    map_width, map_height = int(np.ceil(width_um * per_um)), int(np.ceil(height_um * per_um))
    image = np.full((map_height + top + 40, map_width + left + bar, 3), 255, dtype=np.uint8)

    # Worst drop in each pixel, then short gaps filled from their neighbours
    column = np.clip(((xs - die[0] / units) * per_um).astype(int), 0, map_width - 1)
    row = np.clip(((height_um - (ys - die[1] / units)) * per_um).astype(int), 0, map_height - 1)
    grid = np.full(map_height * map_width, -1.0)
    np.maximum.at(grid, row * map_width + column, drops_mv)
    grid = grid.reshape(map_height, map_width)
    for _ in range(3):
        empty = grid < 0
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-1.0)
        near = np.max([padded[1 + dy:1 + dy + map_height, 1 + dx:1 + dx + map_width]
                       for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(empty, near, grid)
    picture = colour(grid / limit_mv)
    picture[grid > limit_mv] = (255, 0, 255)
    picture[grid < 0] = (215, 215, 215)
    image[top:top + map_height, left:left + map_width] = picture.astype(np.uint8)

    def place(x, y):
        return left + int((x - die[0] / units) * per_um), top + int((height_um - (y - die[1] / units)) * per_um)

    for _, master, x, y, orient in macros:
        size = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size = size[::-1]
        x0, y0 = place(x / units, y / units)
        x1, y1 = place(x / units + size[0], y / units + size[1])
        outline(image, x0, y1, x1, y0, (60, 60, 60))

    half = BUMP_SQUARE / 2
    for (bump_x, bump_y), (own, amps) in sorted(bumps.items()):
        x0, y0 = place(bump_x - half, bump_y + half)
        x1, y1 = place(bump_x + half, bump_y - half)
        if own:
            outline(image, x0, y0, x1, y1, (255, 255, 255), 3)
            label = f"{amps:.1f}mA"
            text(image, x0 + (x1 - x0) // 2 - len(label) * 6, y1 + 4, label, (0, 0, 0))
        else:
            outline(image, x0, y0, x1, y1, (90, 90, 90), 1)

    cross_x, cross_y = place(worst[0], worst[1])
    for offset in range(-12, 13):
        for thickness in (-1, 0, 1):
            for px, py in ((cross_x + offset, cross_y + thickness), (cross_x + thickness, cross_y + offset)):
                if 0 <= py < image.shape[0] and 0 <= px < image.shape[1]:
                    image[py, px] = (0, 0, 0)

    text(image, left, 10, f"{net} STATIC DROP AT 1.25 x WORKLOAD POWER (mV), WORST {worst[2]:.2f} mV", (0, 0, 0))
    bar_left, bar_height = left + map_width + 20, map_height
    for y in range(bar_height):
        value = (1 - y / (bar_height - 1))
        image[top + y, bar_left:bar_left + 24] = colour(np.array([value]))[0].astype(np.uint8)
    outline(image, bar_left, top, bar_left + 23, top + bar_height - 1, (0, 0, 0))
    ticks = [step for step in np.arange(0, limit_mv, 5.0)] + [limit_mv]
    for tick in ticks:
        y = top + int((1 - tick / limit_mv) * (bar_height - 1))
        image[y, bar_left + 24:bar_left + 32] = (0, 0, 0)
        label = f"{tick:.0f}" if tick < limit_mv else f"{tick:.1f} LIMIT"
        text(image, bar_left + 36, max(top, min(y - 7, top + bar_height - 14)), label, (0, 0, 0))
    text(image, left, top + map_height + 12,
         f"WHITE: {net} BUMPS WITH THEIR CURRENT, DARK: THE OTHER RAIL, +: WORST PIN, GREY: NO CELL", (0, 0, 0))
    write_png(path, image)


# Report

def analyse(net, folder, supply, units, def_data, lef_data, loads, report_drop):
    _, die, _, def_cuts, widths, vias = def_data
    lef_cuts, pin_widths, _ = lef_data
    volts, ohms, boxes = read_solver_script(folder / "ir" / f"{net}.tcl")
    if abs(volts - supply) > 1e-6:
        fail(f"{net}: sign-off analysed at {volts:g} V, the plan's supply is {supply:g} V")
    segment_layers, segment_x, segment_y, currents = read_currents(folder / "ir" / f"{net}.current.csv")
    names, pin_layers, pin_x, pin_y, pin_volts = read_voltages(folder / "ir" / f"{net}.voltage.csv")

    # Worst pin, held to sign-off's own item
    reference = supply if np.median(pin_volts) > supply / 2 else 0.0
    pin_drops = np.abs(reference - pin_volts)
    pin_amps = np.array([loads.get(name, 0.0) for name in names]) / supply
    is_load = pin_amps > 0
    if not is_load.any():
        fail(f"{net}: no pin of the voltage table belongs to an instance with power")
    worst = int(np.argmax(np.where(is_load, pin_drops, -1.0)))
    tolerance = max(0.006, 5e-3 * report_drop[0])
    if abs(pin_drops[worst] * 1e3 - report_drop[0]) > tolerance or names[worst] != report_drop[1]:
        fail(f"{net}: worst pin {names[worst]} at {pin_drops[worst] * 1e3:.3f} mV, but sign-off's report gives "
             f"{report_drop[0]:g} mV at {report_drop[1]}")

    # Current into the grid at each bump. The source nodes sit at the supply,
    # so every segment that leaves them carries current away from them.
    keys, ends, node_layer, node_x, node_y = build_grid(segment_layers, segment_x, segment_y)
    sources = source_nodes(node_layer, node_x, node_y, boxes, units)
    leaving = sources[ends[:, 0]] != sources[ends[:, 1]]
    between = sources[ends[:, 0]] & sources[ends[:, 1]]
    if currents[between].sum() > 1e-6 * currents[leaving].sum():
        fail(f"{net}: current flows between source nodes, so they are not sign-off's sources")
    source_end = np.where(sources[ends[leaving, 0]], ends[leaving, 0], ends[leaving, 1])
    bump_i = np.round((node_x[source_end] - BUMP_OFFSET) / BUMP_PITCH).astype(int)
    bump_j = np.round((node_y[source_end] - BUMP_OFFSET) / BUMP_PITCH).astype(int)
    bump_currents = {}
    for i, j, amps in zip(bump_i.tolist(), bump_j.tolist(), currents[leaving].tolist()):
        centre = (BUMP_OFFSET + BUMP_PITCH * i, BUMP_OFFSET + BUMP_PITCH * j)
        bump_currents[centre] = bump_currents.get(centre, 0.0) + amps
    for _, x0, y0, x1, y1 in boxes:
        centre = tuple(BUMP_OFFSET + BUMP_PITCH * round(((low + high) / 2 / units - BUMP_OFFSET) / BUMP_PITCH)
                       for low, high in ((x0, x1), (y0, y1)))
        if bump_currents.get(centre, 0.0) <= 0:
            fail(f"{net}: the bump at ({centre[0]:g}, {centre[1]:g}) feeds no segment of the table")
    total = sum(bump_currents.values())
    if abs(pin_amps.sum() / total - 1) > 5e-3:
        fail(f"{net}: the pins of the voltage table draw {pin_amps.sum() * 1e3:.2f} mA, "
             f"the bumps give {total * 1e3:.2f} mA")

    # The grid's loss is the pins' current times their drop, exactly. Its
    # split by layer group needs each segment's resistance, which the table
    # lacks, so that is rebuilt from the layout and taken in proportion only.
    mean_drop = float((pin_amps * pin_drops).sum() / total)
    resistance = resistances(net, segment_layers, segment_x, segment_y, ohms, widths[net], pin_widths,
                             vias[net], def_cuts, lef_cuts)
    lower = segment_layers.min(axis=1)
    loss = currents ** 2 * resistance
    group_loss = [loss[(lower >= bottom) & (lower < top)].sum()
                  for top, (_, bottom, _) in zip([10] + [group[1] for group in GROUPS], GROUPS)]

    if not 0.5 <= sum(group_loss) / (mean_drop * total) <= 2:
        fail(f"{net}: the rebuilt resistances give {sum(group_loss) / (mean_drop * total):.2f} times the loss of "
             "sign-off's grid, so they do not describe it")
    return {
        "net": net, "die": die, "total": total, "bumps": bump_currents,
        "pin_x": pin_x, "pin_y": pin_y, "pin_drops": pin_drops,
        "worst": (names[worst], pin_x[worst], pin_y[worst],
                  pin_layer(keys, pin_x[worst], pin_y[worst], int(pin_layers[worst])), pin_drops[worst]),
        "mean_drop": mean_drop, "group_share": np.array(group_loss) / sum(group_loss),
        "rebuilt_loss": sum(group_loss) / (mean_drop * total),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's output folder with ir/ and power/")
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[], type=Path, help="technology and macro LEF files")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()
    nets = options.nets.split(",")
    lines = []

    def say(line):
        print(line)
        lines.append(line)

    try:
        options.out.mkdir(parents=True, exist_ok=True)
        signoff_limit, macro_mw = read_settings(options.config)
        if abs(signoff_limit * MARGIN - LIMIT_PCT) > 1e-9:
            fail(f"sign-off's limit {signoff_limit}% times {MARGIN} is not the specification's {LIMIT_PCT}%")
        report, report_drops = read_report(options.signoff, nets)
        workload, loads, power_source = read_power(options.signoff, report, macro_mw)
        lef_data = read_lefs(options.lef)
        def_data = read_def(options.layout, nets, lef_data[2])
        units = def_data[0]
        results = [analyse(net, options.signoff, options.supply, units, def_data, lef_data, loads, report_drops[net])
                   for net in nets]

        for result in results:
            carried = result["total"] * options.supply
            if abs(carried / workload - 1) > 5e-3:
                fail(f"the {result['net']} tables carry {carried * 1e3:.2f} mW, "
                     f"the workload's power is {workload * 1e3:.2f} mW")
        analysed = results[0]["total"] * options.supply
        scale = MARGIN * workload / analysed
        limit_mv = LIMIT_PCT / 100 * options.supply * 1e3
        say(f"power: workload {workload * 1e3:.2f} mW ({power_source}), analysed {analysed * 1e3:.2f} mW "
            f"({results[0]['total'] * 1e3:.2f} mA a rail at {options.supply:g} V)")
        say(f"scale: {MARGIN} x {workload * 1e3:.2f} / {analysed * 1e3:.2f} = {scale:.4f}, "
            f"limit {LIMIT_PCT:g}% of {options.supply:g} V = {limit_mv:.1f} mV")

        say("note: sign-off's segment table gives each segment's current but not its direction, its resistance "
            "or the voltage of its nodes, so the split by layer group is an estimate from the layout's widths "
            "and cuts and sign-off's sheet and cut resistances")

        verdicts = []
        for result in results:
            net = result["net"]
            name, x, y, layer, drop = result["worst"]
            scaled = drop * scale * 1e3
            verdicts.append((net, scaled))
            say(f"{net}: worst {scaled:.2f} mV ({scaled / options.supply / 10:.2f}%) at {name} "
                f"({x:.3f}, {y:.3f}) M{layer}, sign-off {drop * 1e3:.2f} mV at the workload's power")
            mean = result["mean_drop"] * scale * 1e3
            say(f"{net}: mean drop {mean:.2f} mV over the current; the rebuilt resistances give "
                f"{result['rebuilt_loss']:.2f} times the grid's loss that sign-off's pins imply")
            plan = sum(group[2] for group in GROUPS)
            for (label, _, share), fraction in zip(GROUPS, result["group_share"]):
                say(f"{net}: {label}: {100 * fraction:.0f}% of the loss (plan {100 * share / plan:.0f}%), "
                    f"{fraction * mean:.2f} mV of the mean drop, estimate")
            amps = {centre: value * scale * 1e3 for centre, value in result["bumps"].items()}
            for centre, value in sorted(amps.items(), key=lambda item: (item[0][1], item[0][0])):
                say(f"{net}: bump ({centre[0]:g}, {centre[1]:g}) {value:.2f} mA")
            say(f"{net}: {len(amps)} bumps, {sum(amps.values()):.1f} mA in all, "
                f"{min(amps.values()):.2f} to {max(amps.values()):.2f} mA each")

            own = {centre: (True, value) for centre, value in amps.items()}
            for other in results:
                if other is not result:
                    own.update({centre: (False, 0.0) for centre in other["bumps"] if centre not in own})
            picture = options.out / f"ir_{net}.png"
            draw_map(picture, net, result["die"], units, result["pin_x"], result["pin_y"],
                     result["pin_drops"] * scale * 1e3, limit_mv, (x, y, scaled), own, def_data[2], lef_data[2])
            say(f"{net}: map {picture}")
    except (ReportError, OSError) as error:
        print(f"FAIL ir report: {error}")
        return 1

    (options.out / "ir_report.txt").write_text("\n".join(lines) + "\n")
    over = [f"{net} {value:.2f} mV" for net, value in verdicts if value > limit_mv]
    if over:
        print(f"FAIL ir report: {', '.join(over)} over {limit_mv:.1f} mV at {MARGIN} times the workload's power")
        return 1
    print(f"PASS ir report: " + ", ".join(f"{net} {value:.2f} mV" for net, value in verdicts)
          + f", limit {limit_mv:.1f} mV at {MARGIN} times the workload's power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
