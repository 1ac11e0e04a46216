#!/usr/bin/env python3
# Regions of a derivative's macro plan: rows, assigned and placed area, lanes by slice

import argparse
import collections
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import size_report  # noqa: E402

REGIONS = ["south_band", "lane_channel_0", "lane_channel_1"]

# Plan of the compact derivative: share of each unit's placed area by region.
# The west channel beside the column is too narrow for a row, so the line
# buffer's logic goes to the south band next to the in-line corrector that
# feeds it and to the lane channels next to the decoder and egress that read
# it. Each slice's lanes stay in their own lane channel, with the search
# control split alike.
PLAN = {
    "u_ingress": {"south_band": 1.0},
    "u_syndrome": {"south_band": 1.0},
    "u_inline_fix": {"south_band": 1.0},
    "u_mbist": {"south_band": 1.0},
    "u_tap": {"south_band": 1.0},
    "top": {"south_band": 1.0},
    "u_line_buffer": {"south_band": 0.55, "lane_channel_0": 0.20, "lane_channel_1": 0.25},
    "u_trial_bank": {"lane_channel_0": 0.5, "lane_channel_1": 0.5},
    "u_egress": {"lane_channel_0": 1.0},
    "u_axi_slave": {"lane_channel_0": 1.0},
    "u_regs": {"lane_channel_0": 1.0},
    "u_decoder": {"lane_channel_1": 1.0},
    "u_tables": {"lane_channel_1": 1.0},
}

# Plan of the 2K derivative. The line buffer stands at the west edge with
# its channel, and the west region holds it with the egress, registers,
# AXI slave, TAP and MBIST sequencer between the west and north pins. The
# south band takes the read-return path and the decoder. Each slice's lanes
# are bound to their own channel, and the tables' merge stands beside its
# macros in both.
REGIONS_2K = ["south_band", "west", "lane_channel_0", "lane_channel_1"]
PLAN_2K = {
    "u_ingress": {"south_band": 1.0},
    "u_syndrome": {"south_band": 1.0},
    "u_inline_fix": {"south_band": 1.0},
    "u_decoder": {"south_band": 1.0},
    "top": {"south_band": 1.0},
    "u_line_buffer": {"west": 0.7, "south_band": 0.3},
    "u_egress": {"west": 1.0},
    "u_axi_slave": {"west": 1.0},
    "u_regs": {"west": 1.0},
    "u_mbist": {"west": 1.0},
    "u_tap": {"west": 1.0},
    "u_trial_bank": {"lane_channel_0": 0.5, "lane_channel_1": 0.5},
    "u_tables": {"lane_channel_0": 0.5, "lane_channel_1": 0.5},
}
# The trial bank by part: each slice's lanes in its own channel
PARTS_2K = {
    "u_trial_bank": {"lane0": {"lane_channel_0": 1.0}, "lane1": {"lane_channel_1": 1.0},
                     "control": {"lane_channel_0": 0.5, "lane_channel_1": 0.5}},
}

LIMIT = 0.70
PLAN_PINS = 1563

# Macros are the LEF's class BLOCK, each with its part of the plan by wrapper
LINE_BUFFER = re.compile(r"^u_line_buffer\.u_mem\d")
BANK = re.compile(r"^u_tables\.u_(syn|pos)\d")
SYNDROME = re.compile(r"^u_tables\.u_syn\d")
LANE = re.compile(r"^u_trial_bank\.g_slice\[(\d)\]\.g_lane\[\d+\]\.")

REGION_LINE = re.compile(r"^(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
UNITS_LINE = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
ROW_LINE = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
TRACKS_LINE = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;$")
COMPONENT_LINE = re.compile(r"^- (\S+) (\S+)( \+ .*)? ;$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
WIRE = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")


def fail(message):
    print(f"FAIL region_table: {message}")
    sys.exit(1)


def guarded(step, *arguments):
    # The size report's own readers stop with their message alone
    try:
        return step(*arguments)
    except SystemExit as stop:
        if stop.code:
            fail(f"{step.__name__} stopped on {arguments[0] if arguments else ''}")
        raise


def default_lefs():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME is not set and no --lef was given")
    folder = Path(flow) / "platforms/asap7/lef"
    paths = [folder / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    memories = os.environ.get("MEMORY_MASTERS", "").split() or ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"]
    paths += [folder / f"{memory}.lef" for memory in memories]
    paths.append(folder / "asap7_tech_1x_201209.lef")
    return [str(path) for path in paths]


def read_lefs(paths):
    # Masters in the size report's form (area, pin directions), sites, and
    # the routing layers' width and spacing
    masters = {}
    sites = {}
    layers = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF {path}")
        kind = None
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE", "LAYER") and len(words) == 2 and kind is None:
                kind, name = words
                if kind == "MACRO":
                    masters[name] = {"area": None, "size": None, "pins": {}, "clocks": set(), "signal_pins": 0,
                                     "block": False, "memory": False}
                elif kind == "LAYER":
                    layers[name] = {}
                continue
            if kind is None:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == name:
                kind = None
                continue
            if kind == "MACRO":
                entry = masters[name]
                if words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    entry["pins"][re.sub(r"\[.*", "", pin)] = "input"
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin:
                    entry["pins"][re.sub(r"\[.*", "", pin)] = words[1].lower()
                elif words[0] == "USE" and pin and words[1] == "SIGNAL":
                    entry["signal_pins"] += 1
                elif words[0] == "USE" and pin and words[1] == "CLOCK":
                    entry["signal_pins"] += 1
                    entry["clocks"].add(pin)
                elif words[0] == "CLASS" and pin is None:
                    entry["block"] = entry["memory"] = words[1] == "BLOCK"
                elif words[0] == "SIZE" and pin is None:
                    width, height = float(words[1]), float(words[3])
                    entry["size"] = (width, height)
                    entry["area"] = width * height
            elif kind == "SITE" and words[0] == "SIZE":
                sites[name] = (float(words[1]), float(words[3]))
            elif kind == "LAYER" and words[0] in ("WIDTH", "SPACING") and words[0].lower() not in layers[name]:
                layers[name][words[0].lower()] = float(words[1])
    return masters, sites, layers


def read_regions(path, names):
    regions = collections.defaultdict(list)
    if not Path(path).is_file():
        fail(f"no regions file {path}")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = REGION_LINE.match(text)
        if not match:
            fail(f"{path}:{number}: cannot parse '{text}'")
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        if x1 <= x0 or y1 <= y0:
            fail(f"{path}:{number}: empty rectangle '{text}'")
        regions[match.group(1)].append((x0, y0, x1, y1))
    if sorted(regions) != sorted(names):
        fail(f"{path} has regions {sorted(regions)}, the plan {sorted(names)}")
    boxes = [(name, box) for name in regions for box in regions[name]]
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if overlap(box, other_box) > 1e-9:
                fail(f"{path}: rectangles of {name} and {other} overlap")
    return regions


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def ratio(area, rows):
    return f"{area / rows:.1%}" if rows > 0 else "no rows"


def inside(x, y, boxes):
    return any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes)


def read_def(path, sites, masters, placed=False):
    # Rows, M6 tracks, placed components and special wires. Every cell of a
    # placed DEF must be placed, and a floorplan's cells are not yet.
    if not Path(path).is_file():
        fail(f"no DEF {path}")
    scale = None
    rows = []
    tracks = collections.defaultdict(list)
    components = []
    wires = []
    section = None
    pending = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                match = UNITS_LINE.match(text)
                if match:
                    scale = float(match.group(1))
                elif text.startswith("ROW "):
                    match = ROW_LINE.match(text)
                    if not match:
                        fail(f"{path}:{number}: cannot parse '{text}'")
                    _, site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
                    if site not in sites:
                        fail(f"{path}:{number}: site {site} is in no LEF")
                    width, height = sites[site]
                    x, y = float(x) / scale, float(y) / scale
                    x1 = x + (int(count_x) - 1) * float(step_x) / scale + width
                    y1 = y + (int(count_y) - 1) * float(step_y) / scale + height
                    rows.append((x, y, x1, y1))
                elif text.startswith("TRACKS "):
                    match = TRACKS_LINE.match(text)
                    if not match:
                        fail(f"{path}:{number}: cannot parse '{text}'")
                    axis, start, count, step, layer = match.groups()
                    tracks[(layer, axis)].append((float(start) / scale, int(count), float(step) / scale))
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("SPECIALNETS "):
                    section = "special"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "components":
                pending = f"{pending} {text}".strip()
                if not pending.endswith(";"):
                    continue
                match = COMPONENT_LINE.match(pending)
                if not match:
                    fail(f"{path}:{number}: cannot parse '{pending}'")
                name, master, options = match.groups()
                pending = ""
                if master not in masters or masters[master]["size"] is None:
                    fail(f"{path}:{number}: cannot size master {master} of {name}")
                place = PLACEMENT.search(options or "")
                if not place and placed:
                    fail(f"{path}:{number}: {name} is not placed")
                if not place:
                    continue
                x, y, orientation = place.groups()
                width, height = masters[master]["size"]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(x) / scale, float(y) / scale
                components.append((re.sub(r"\\(.)", r"\1", name), master, (x, y, x + width, y + height)))
            elif section == "special":
                for match in WIRE.finditer(text):
                    layer, width, x0, y0, x1, y1 = match.groups()
                    if int(width) == 0:
                        continue
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
                    half_x = 0.0 if y0 == y1 else int(width) / 2.0
                    half_y = int(width) / 2.0 if y0 == y1 else 0.0
                    wires.append((layer, (min(x0, x1) - half_x) / scale, (min(y0, y1) - half_y) / scale,
                                  (max(x0, x1) + half_x) / scale, (max(y0, y1) + half_y) / scale))
    if scale is None or not rows:
        fail(f"{path} has no units or no rows")
    if section is not None:
        fail(f"{path} ends inside its {section}")
    return rows, tracks, components, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--regions", required=True, help="regions.txt of the floorplan")
    parser.add_argument("--floorplan", required=True, help="the floorplan DEF")
    parser.add_argument("--netlist", required=True,
                        help="a flat netlist for the area by unit: release 3.0's final one for the compact "
                             "derivative, the synthesized one for the 2K derivative")
    parser.add_argument("--placed", help="a placed DEF of the derivative")
    parser.add_argument("--placed-netlist", help="its netlist, else the DEF's name with .v")
    parser.add_argument("--lef", nargs="*", help="LEF files, else the kit's cells, memories and technology")
    parser.add_argument("--outline", choices=("compact", "2k"), default="compact")
    parser.add_argument("--top", default="kloten_ecc", help="the top module of the derivative's netlists")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    twok = arguments.outline == "2k"
    names = REGIONS_2K if twok else REGIONS
    plan = PLAN_2K if twok else PLAN
    plan_parts = PARTS_2K if twok else {}
    # The compact derivative's plan reads the block's netlist
    netlist_top = arguments.top if twok else "kloten_ecc"

    masters, sites, layers = read_lefs(arguments.lef or default_lefs())
    regions = read_regions(arguments.regions, names)
    rows, tracks, macros, wires = read_def(arguments.floorplan, sites, masters)
    macros = [(name, master, box) for name, master, box in macros if masters[master]["block"]]

    # Rows by region
    row_area = {name: sum(overlap(row, box) for row in rows for box in regions[name]) for name in names}
    empty = [name for name in names if row_area[name] <= 0.0]

    # Area by unit, attributed as the size report does
    instances = guarded(size_report.read_flat, arguments.netlist, netlist_top)
    unsized = [(cell, name) for cell, name, _ in instances if cell not in masters or masters[cell]["area"] is None]
    if unsized:
        fail(f"cannot size master {unsized[0][0]} of {unsized[0][1]} ({len(unsized)} cells in all)")
    netlist = guarded(size_report.Netlist, instances, masters)
    guarded(netlist.attribute)
    unit_area = collections.Counter()
    part_area = collections.Counter()
    for index, (cell, _, _) in enumerate(netlist.instances):
        if not masters[cell]["block"]:
            unit_area[netlist.unit[index]] += masters[cell]["area"]
            part_area[(netlist.unit[index], netlist.part[index])] += masters[cell]["area"]
    labels = {key: label for key, label, _ in size_report.UNITS}
    if sorted(plan) != sorted(labels):
        fail(f"the plan assigns {sorted(plan)}, the size report has units {sorted(labels)}")
    assigned = collections.Counter()
    members = collections.defaultdict(list)
    for key, _, _ in size_report.UNITS:
        shares = plan[key]
        if abs(sum(shares.values()) - 1.0) > 1e-9 or not set(shares) <= set(names):
            fail(f"the shares of {key} are {shares}")
        if key in plan_parts:
            # Placed by part, each part with its own shares
            known = {part for part, _, _ in size_report.PARTS[key]}
            if set(plan_parts[key]) != known:
                fail(f"the plan's parts of {key} are {sorted(plan_parts[key])}, the size report's {sorted(known)}")
            for part, part_shares in plan_parts[key].items():
                if abs(sum(part_shares.values()) - 1.0) > 1e-9 or not set(part_shares) <= set(names):
                    fail(f"the shares of {key} {part} are {part_shares}")
                for region, share in part_shares.items():
                    assigned[region] += share * part_area[(key, part)]
            part_labels = {part: label for part, label, _ in size_report.PARTS[key]}
            for region in names:
                held = [f"{part_labels[part]}" + ("" if shares_of[region] == 1.0 else f" ({shares_of[region]:.0%})")
                        for part, shares_of in plan_parts[key].items() if region in shares_of]
                if held:
                    members[region].append(f"{labels[key]}: {', '.join(held)}")
            continue
        for region, share in shares.items():
            assigned[region] += share * unit_area[key]
            members[region].append(labels[key] if share == 1.0 else f"{labels[key]} ({share:.0%})")

    # Macros by their part of the plan
    buffer_macros = [(name, master, box) for name, master, box in macros if LINE_BUFFER.match(name)]
    bank = [(name, master, box) for name, master, box in macros if BANK.match(name)]
    if len(buffer_macros) != 3 or len(bank) != 8 or len(macros) != 11:
        fail(f"{arguments.floorplan} holds {len(buffer_macros)} line-buffer and {len(bank)} trial-bank macros of "
             f"{len(macros)}, not 3 and 8 of 11")
    buffer_pins = sum(masters[master]["signal_pins"] for _, master, _ in buffer_macros)
    buffers = len(buffer_macros)
    line_buffer_master = buffer_macros[0][1]
    bank_x0, bank_y0 = min(box[0] for _, _, box in bank), min(box[1] for _, _, box in bank)
    bank_x1, bank_y1 = max(box[2] for _, _, box in bank), max(box[3] for _, _, box in bank)

    if not twok:
        # Line buffer pins and the M6 tracks across the trial bank
        if ("M6", "Y") not in tracks or "M6" not in layers or "width" not in layers["M6"]:
            fail("no horizontal M6 tracks or no M6 layer rule")
        clearance = layers["M6"]["width"] / 2.0 + layers["M6"]["spacing"]
        straps = [box for layer, *box in wires if layer == "M6" and box[0] < bank_x1 and box[2] > bank_x0]
        if not straps:
            fail("no M6 supply strap crosses the trial bank")
        crossing = 0
        blocked = 0
        for start, count, step in tracks[("M6", "Y")]:
            for k in range(count):
                y = start + k * step
                if not bank_y0 <= y <= bank_y1:
                    continue
                crossing += 1
                if any(box[1] - clearance < y < box[3] + clearance for box in straps):
                    blocked += 1
        free = crossing - blocked
    else:
        # Signal pins that face each lane channel: the tables whose pin edge
        # borders its rectangles
        facing = collections.Counter()
        widths = {}
        for name in ("lane_channel_0", "lane_channel_1"):
            upper = max(regions[name], key=lambda box: box[3])
            widths[name] = upper[2] - upper[0]
            for macro, master, box in bank:
                edge = box[0] if any(abs(box[0] - region[2]) < 1e-3 for region in regions[name]) else None
                edge = box[2] if any(abs(box[2] - region[0]) < 1e-3 for region in regions[name]) else edge
                if edge is not None:
                    facing[name] += masters[master]["signal_pins"]

    # Measured placement
    placed = None
    lanes = None
    if arguments.placed:
        _, _, components, _ = read_def(arguments.placed, sites, masters, placed=True)
        placed_netlist = arguments.placed_netlist or str(Path(arguments.placed).with_suffix(".v"))
        placed_instances = guarded(size_report.read_flat, placed_netlist, arguments.top)
        placed_cells = guarded(size_report.Netlist, placed_instances, masters)
        guarded(placed_cells.attribute)
        unit_of = {name: placed_cells.unit[index] for index, (_, name, _) in enumerate(placed_cells.instances)}
        logic = collections.Counter()
        spares = collections.Counter()
        by_unit = collections.defaultdict(collections.Counter)
        lanes = collections.defaultdict(collections.Counter)
        for name, master, box in components:
            if masters[master]["block"] or size_report.PHYSICAL.match(master):
                continue
            x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
            region = next((name for name in names if inside(x, y, regions[name])), "outside")
            area = masters[master]["area"]
            if size_report.SPARE.match(name):
                spares[region] += area
                continue
            if name not in unit_of:
                fail(f"placed cell {name} is not in {placed_netlist}")
            logic[region] += area
            by_unit[unit_of[name]][region] += area
            lane = LANE.match(name)
            if lane and size_report.REGISTER.match(master):
                lanes[lane.group(1)][region] += 1
        if sorted(lanes) != ["0", "1"]:
            fail(f"{arguments.placed} holds lane registers of slices {sorted(lanes)}, not 0 and 1")
        placed = (logic, spares, by_unit)

    # Table
    command = " ".join(["python3", "scripts/region_table.py"] + sys.argv[1:])
    title = "Regions of the 2K derivative" if twok else "Regions of the compact derivative"
    lines = [f".. Generated by scripts/region_table.py. Do not edit.", f"   {command}", "",
             title, "=" * len(title), ""]
    if twok:
        lines.append("The 2K derivative's plan leaves four regions of rows around the macros: the south band "
                     "below the trial bank and the line buffer, the west region of the line buffer with its "
                     "channel and the central channel, and the two lane channels, each with the notches beside "
                     "its position tables. Each region's rows are counted in its rectangles of the floorplan. "
                     f"The area assigned to a region is the synthesized area of its units, from {arguments.netlist} "
                     "with each cell's LEF area, and each cell goes to its unit as the size report attributes it. "
                     "Placement adds about a tenth for repair and port buffers. The trial bank is assigned by "
                     "part, each slice's lanes to its own channel and the search control to both. Fill, decap, tap "
                     f"and spare cells are left out. The plan holds every region to about {LIMIT:.0%}.")
        lines.append("")
    else:
        lines.append("The column plan leaves three regions of rows around the macros: the south band below the "
                     "trial bank and the line buffer's column, and the two lane channels, each with the notches "
                     "beside its position tables. Each region's rows are "
                     "counted in its rectangles of the floorplan. The area assigned to a region is release 3.0's "
                     "placed area of its units, from the final netlist with each cell's LEF area, and each cell "
                     "goes to its unit as the size report attributes it. Fill, decap, tap and spare cells are left "
                     f"out. The plan holds every region to about {LIMIT:.0%}.")
        lines.append("")
        lines.append("The west channel between the column and the bank is 14.67 um wide, which leaves no row once "
                     "the halos are cut, so it carries the column's wires only. The line buffer's logic is therefore "
                     f"split: {PLAN['u_line_buffer']['south_band']:.0%} of its area in the south band next to the "
                     f"in-line corrector that feeds it, and {PLAN['u_line_buffer']['lane_channel_0']:.0%} and "
                     f"{PLAN['u_line_buffer']['lane_channel_1']:.0%} in the lane channels next to the egress and "
                     "decoder that read it. The trial bank is split by slice, each slice's lanes and half of the "
                     "search control in its own lane channel.")
        lines.append("")
    headers = ["region", "rows (um2)", "units", "assigned (um2)", "share"]
    aligns = "lrlrr"
    if placed:
        headers += ["placed (um2)", "density", "spares (um2)"]
        aligns += "rrr"
    table_rows = []
    for name in names:
        row = [name, f"{row_area[name]:,.1f}", ", ".join(members[name]), f"{assigned[name]:,.1f}",
               ratio(assigned[name], row_area[name])]
        if placed:
            row += [f"{placed[0][name]:,.1f}", ratio(placed[0][name], row_area[name]), f"{placed[1][name]:,.1f}"]
        table_rows.append(row)
    total_rows = sum(row_area.values())
    row = ["total", f"{total_rows:,.1f}", "", f"{sum(assigned.values()):,.1f}",
           f"{sum(assigned.values()) / total_rows:.1%}"]
    if placed:
        row += [f"{sum(placed[0].values()):,.1f}", f"{sum(placed[0].values()) / total_rows:.1%}",
                f"{sum(placed[1].values()):,.1f}"]
    table_rows.append(row)
    lines += size_report.table(headers, table_rows, aligns)
    lines.append("")
    over = [name for name in names if name not in empty and assigned[name] / row_area[name] > LIMIT + 0.005]
    if over:
        lines += [f"Over the plan's {LIMIT:.0%}: {', '.join(over)}.", ""]
    if empty:
        lines += [f"No rows in {', '.join(empty)}: the floorplan leaves the region without rows, so the units "
                  "assigned to it have no place.", ""]

    if not twok:
        lines += ["Routing across the trial bank", "-----------------------------", ""]
        lines.append(f"The line buffer's three {line_buffer_master} macros have {buffer_pins:,} signal pins in their "
                     f"LEF ({buffer_pins // buffers} each), against the plan's {PLAN_PINS:,}. Their wires to the "
                     f"decoder and egress cross the trial bank, whose macros span {bank_x0:.3f} to {bank_x1:.3f} um "
                     f"across and {bank_y0:.3f} to {bank_y1:.3f} um up. The macros block M1 to M4 only, so the "
                     f"horizontal M6 tracks run over them. {crossing:,} M6 tracks lie in the bank's height, and the "
                     f"M6 supply straps take {blocked:,} of them (a track within half its width plus the spacing of "
                     f"a strap), which leaves {free:,} free tracks, {free / buffer_pins:.2f} for each line-buffer "
                     "pin.")
        lines.append("")
    else:
        lines += ["Pins facing the lane channels", "-----------------------------", ""]
        lines.append(f"The trial bank's macros span {bank_x0:.3f} to {bank_x1:.3f} um across and {bank_y0:.3f} to "
                     f"{bank_y1:.3f} um up. Each lane channel is faced by the pin edges of its slice's four tables: "
                     + " and ".join(f"{name} is {widths[name]:.3f} um wide between its 256-word tables and faces "
                                    f"{facing[name]:,} signal pins" for name in ("lane_channel_0", "lane_channel_1"))
                     + f". The line buffer's three {line_buffer_master} macros have {buffer_pins:,} signal pins.")
        lines.append("")

    if placed:
        lines += ["Placed area by unit and region", "------------------------------", ""]
        lines.append(f"Measured on {arguments.placed}: each cell counts in the region that holds its centre, and "
                     "cells under no region's rectangles count as outside. Spare cells are counted apart above.")
        lines.append("")
        columns = names + ["outside"]
        table_rows = []
        for key, label, _ in size_report.UNITS:
            figures = placed[2][key]
            table_rows.append([label] + [f"{figures[name]:,.1f}" for name in columns]
                              + [f"{sum(figures.values()):,.1f}"])
        table_rows.append(["total"] + [f"{placed[0][name]:,.1f}" for name in columns]
                          + [f"{sum(placed[0].values()):,.1f}"])
        lines += size_report.table(["unit"] + columns + ["total"], table_rows, "l" + "r" * (len(columns) + 1))
        lines.append("")

        lines += ["Trial lanes by slice", "--------------------", ""]
        lines.append("Each lane reads only its own slice's tables, so each slice's lanes belong in the lane channel "
                     "between those tables. The registers of each slice's lanes "
                     "(u_trial_bank.g_slice[s].g_lane[l]) are counted by the region that holds their centre.")
        lines.append("")
        columns = names + ["outside"]
        table_rows = [[f"slice {slice_}"] + [f"{lanes[slice_][name]:,}" for name in columns]
                      + [f"{sum(lanes[slice_].values()):,}"] for slice_ in ("0", "1")]
        lines += size_report.table(["lane registers"] + columns + ["total"], table_rows, "l" + "r" * (len(columns) + 1))
        lines.append("")

    # The table is written in any case, so that a failing plan can be read
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for name in empty:
        print(f"FAIL region_table: region {name} holds no rows")
    if empty:
        sys.exit(1)


if __name__ == "__main__":
    main()
