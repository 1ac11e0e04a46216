#!/usr/bin/env python3
# Spare-cell table and checks of a final layout

import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

# Functions every cluster must hold, with their masters
FUNCTIONS = {
    "inv": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "xnor2": "XNOR2x1_ASAP7_75t_R",
    "sdff": "SDFHx1_ASAP7_75t_R",
    "dffr": "DFFASRHQNx1_ASAP7_75t_R",
}
TIES = {"tiehi": ("TIEHIx1_ASAP7_75t_R", "hi"), "tielo": ("TIELOx1_ASAP7_75t_R", "lo")}

# The active-low set and reset go to the high net so that a spare flop stays
# out of reset; every other input goes low
HIGH_PINS = {"dffr": {"SETN", "RESETN"}}

# A spare flop taken into use keeps SE and SI on its cluster's low net, which
# holds it out of the scan chains. A used dffr can keep its set and reset on
# the high net, as a register without them.
KEPT_LOW = {"sdff": {"SE", "SI"}}

# Cluster indices have two digits, or more past 99
SPARE = re.compile(r"^spare_c(\d{2,})_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_c(\d{2,})_(tiehi|tielo)$")
TIE_NET = re.compile(r"^spare_c\d{2,}_(hi|lo)$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SAMPLE_STEP = 0.5
DETAILS = 5


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# Kit abstracts

def read_lefs(folder):
    """Size, class and signal pins with their directions of every macro in the folder's LEFs."""
    files = sorted(folder.glob("*.lef"))
    if not files:
        fail(f"no LEF in {folder}")
    macros = {}
    sites = {}
    for path in files:
        macro = site = pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                macro = {"size": None, "class": "", "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif key == "SITE" and len(words) > 1 and macro is None:
                site = words[1]
            elif key == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None and pin is None:
                    macro["size"] = size
                elif site is not None:
                    sites[site] = size
            elif key == "CLASS" and macro is not None and pin is None:
                macro["class"] = words[1].rstrip(";")
            elif key == "PIN" and macro is not None and len(words) > 1:
                pin = {"direction": "", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].rstrip(";")
            elif key == "USE" and pin is not None:
                pin["use"] = words[1].rstrip(";")
            elif key == "END" and len(words) > 1:
                if pin is not None and macro is not None and words[1] in macro["pins"]:
                    pin = None
                elif macro is not None and macros.get(words[1]) is macro:
                    macro = None
                elif site is not None and words[1] == site:
                    site = None
    return macros, sites


# Final layout

def statements(lines):
    """DEF statements of a section, each joined into one line."""
    pending = []
    for line in lines:
        text = line.strip()
        if text.startswith("END "):
            return
        pending.append(text)
        if text.endswith(";"):
            yield " ".join(pending)
            pending = []
    fail("DEF ends inside a section")


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?")
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, macros):
    """Rows, placement blockages, macro boxes, spare cells, logic area and the spare nets."""
    if not path.is_file():
        fail(f"no DEF {path}")
    layout = {"units": None, "rows": [], "blocked": [], "macros": [], "spares": {}, "masters": {},
              "logic_area": 0.0, "logic_cells": 0, "pins": {}, "nets": {}}
    unknown = set()
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                layout["units"] = float(words[3])
            elif key == "ROW":
                match = ROW.match(line)
                if not match:
                    fail(f"{path}: cannot parse '{line.strip()}'")
                layout["rows"].append(match.groups())
            elif key == "COMPONENTS":
                for statement in statements(stream):
                    read_component(statement, macros, layout, unknown)
            elif key == "BLOCKAGES":
                for statement in statements(stream):
                    # Only a hard placement blockage keeps spares out
                    if statement.split()[1] == "PLACEMENT" and "PARTIAL" not in statement and "SOFT" not in statement:
                        layout["blocked"] += [tuple(map(int, rect)) for rect in RECT.findall(statement)]
            elif key == "NETS":
                read_nets(stream, layout)
    if layout["units"] is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if unknown:
        fail(f"{path}: {len(unknown)} masters are in no LEF, such as {sorted(unknown)[0]}")
    return layout


def read_component(statement, macros, layout, unknown):
    match = COMPONENT.match(statement)
    if not match:
        fail(f"cannot parse component '{statement[:80]}'")
    name, master = match[1].replace("\\", ""), match[2]
    cell = macros.get(master)
    if cell is None or cell["size"] is None:
        unknown.add(master)
        return
    layout["masters"][name] = master
    width, height = cell["size"]
    placed = PLACEMENT.search(statement)
    if name.startswith("spare_"):
        layout["spares"][name] = {"master": master, "placed": placed and placed.groups()}
    elif cell["class"] == "BLOCK":
        if placed:
            layout["macros"].append((master, placed.groups()))
    elif not NOT_LOGIC.match(master):
        layout["logic_area"] += width * height
        layout["logic_cells"] += 1


def read_nets(stream, layout):
    """Connections of every net; routing is skipped."""
    pins, nets = layout["pins"], layout["nets"]
    name = None
    connecting = False
    for line in stream:
        text = line.strip()
        if text.startswith("END NETS"):
            return
        if text.startswith("- "):
            name = text.split()[1].replace("\\", "")
            nets[name] = []
            connecting = True
        if connecting:
            head = text.split("+", 1)
            for instance, pin in CONNECTION.findall(head[0]):
                instance = instance.replace("\\", "")
                nets[name].append((instance, pin))
                if instance.startswith("spare_"):
                    pins[(instance, pin)] = name
            if len(head) > 1 or text.endswith(";"):
                connecting = False
    fail("DEF ends inside NETS")


def box(master, placement, macros, units):
    """Placed box in um, from the LEF size and the orientation."""
    width, height = macros[master]["size"]
    _, x, y, orient = placement
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    return x0, y0, x0 + width, y0 + height


def read_chains(path):
    if not path.is_file():
        fail(f"no chain file {path}")
    members = {}
    chain = None
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("chain "):
            words = line.split()
            chain = words[1]
            for flop in words[-2:]:
                members.setdefault(flop.replace("\\", ""), chain)
        elif chain is not None:
            members.setdefault(line.strip().replace("\\", ""), chain)
        else:
            fail(f"{path}: flop listed before any chain: '{line.strip()}'")
    if not members:
        fail(f"{path} lists no chain")
    return members


# Spares

def output_net(name, master, layout, macros):
    for pin, data in macros[master]["pins"].items():
        if data["direction"] == "OUTPUT" and (name, pin) in layout["pins"]:
            return layout["pins"][(name, pin)]
    return None


def classify(layout, macros):
    """Spares and tie cells by cluster, with names and masters that match no rule.

    A spare is in use when its output is on a net, and a tie cell when it
    drives anything but its own tie net.
    """
    units = layout["units"]
    cells = []
    wrong = []
    for name, spare in layout["spares"].items():
        spare_match, tie_match = SPARE.match(name), TIE.match(name)
        if spare_match:
            cluster, function = spare_match[1], spare_match[2]
            expected = FUNCTIONS.get(function)
        elif tie_match:
            cluster, function = tie_match[1], tie_match[2]
            expected = TIES[function][0]
        else:
            wrong.append(f"{name} is named after no spare function")
            continue
        if expected is None:
            wrong.append(f"{name} has the unknown function {function}")
            continue
        if spare["master"] != expected:
            wrong.append(f"{name} is a {spare['master']}, expected {expected}")
            continue
        if not spare["placed"]:
            wrong.append(f"{name} is not placed")
            continue
        x0, y0, x1, y1 = box(spare["master"], spare["placed"], macros, units)
        use = output_net(name, spare["master"], layout, macros)
        if tie_match and use == f"spare_c{cluster}_{TIES[function][1]}":
            use = None
        cells.append({"name": name, "function": function, "master": spare["master"], "cluster": cluster,
                      "x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "area": (x1 - x0) * (y1 - y0), "use": use})
    return cells, wrong


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def write_table(cells, path, command):
    rows = sorted(cells, key=lambda cell: (cell["cluster"], natural(cell["name"])))
    lines = [f"# Generated by scripts/spare_cells.py from the final layout ({command})",
             "name,function,master,x_um,y_um,cluster,use"]
    lines += [f"{cell['name']},{cell['function']},{cell['master']},{cell['x']:.3f},{cell['y']:.3f},{cell['cluster']},"
              f"{cell['use'] or 'free'}" for cell in rows]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def check_clusters(cells):
    clusters = sorted({cell["cluster"] for cell in cells})
    if not clusters:
        return ["the layout has no spare cell"], clusters
    held = {cluster: set() for cluster in clusters}
    for cell in cells:
        held[cell["cluster"]].add(cell["function"])
    problems = [f"cluster {cluster} has no {', '.join(sorted(set(FUNCTIONS) - held[cluster]))}"
                for cluster in clusters if set(FUNCTIONS) - held[cluster]]
    return problems, clusters


def check_ties(cells, layout, macros):
    problems = []
    by_name = {cell["name"]: cell for cell in cells}
    clusters = sorted({cell["cluster"] for cell in cells})

    # Each tie net, driven by its own cluster's tie cell and nothing else
    for cluster in clusters:
        for tie, (master, level) in TIES.items():
            net = f"spare_c{cluster}_{level}"
            cell = f"spare_c{cluster}_{tie}"
            if cell not in by_name:
                problems.append(f"cluster {cluster} has no {cell}")
                continue
            output = [pin for pin, data in macros[master]["pins"].items() if data["direction"] == "OUTPUT"][0]
            if layout["pins"].get((cell, output)) != net:
                problems.append(f"{cell} {output} does not drive {net}")
            for instance, pin in layout["nets"].get(net, []):
                if instance == "PIN":
                    problems.append(f"{net} reaches the port {pin}")
                elif instance != cell and not SPARE.match(instance):
                    problems.append(f"{net} also feeds {instance} {pin}")

    # Every free spare input on its own cluster's net, every used one off the
    # tie nets but for the pins that stay tied
    for cell in cells:
        if cell["function"] in TIES:
            continue
        high = HIGH_PINS.get(cell["function"], set())
        kept = KEPT_LOW.get(cell["function"], set())
        for pin, data in macros[cell["master"]]["pins"].items():
            if data["direction"] != "INPUT" or data["use"] in ("POWER", "GROUND"):
                continue
            expected = f"spare_c{cell['cluster']}_{'hi' if pin in high else 'lo'}"
            net = layout["pins"].get((cell["name"], pin))
            if cell["use"] is None or pin in kept:
                if net is None:
                    problems.append(f"{cell['name']} {pin} is on no net, expected {expected}")
                elif net != expected:
                    problems.append(f"{cell['name']} {pin} is on {net}, expected {expected}")
            elif net is None:
                problems.append(f"{cell['name']} {pin} is on no net, though the spare drives {cell['use']}")
            elif TIE_NET.match(net) and not (pin in high and net == expected):
                problems.append(f"{cell['name']} {pin} is still on {net}, though the spare drives {cell['use']}")
    return problems


def check_outputs(cells, layout, macros):
    """A free spare's output is on no net, and a used one drives a net with a load and no other driver."""
    problems = []
    for cell in cells:
        if cell["function"] in TIES:
            continue
        for pin, data in macros[cell["master"]]["pins"].items():
            if data["direction"] != "OUTPUT":
                continue
            net = layout["pins"].get((cell["name"], pin))
            if net is None:
                continue
            loads, drivers = [], []
            for instance, other in layout["nets"][net]:
                if (instance, other) == (cell["name"], pin):
                    continue
                if instance == "PIN":
                    loads.append(f"port {other}")
                    continue
                master = layout["masters"].get(instance)
                direction = macros[master]["pins"].get(other, {}).get("direction") if master else None
                if direction is None:
                    problems.append(f"{net} reaches {instance} {other}, which is in no LEF")
                elif direction == "INPUT":
                    loads.append(f"{instance} {other}")
                else:
                    drivers.append(f"{instance} {other}")
            if drivers:
                problems.append(f"{cell['name']} {pin} drives {net} together with {drivers[0]}")
            if not loads:
                problems.append(f"{cell['name']} {pin} drives {net}, which has no load")
    return problems


def sample_points(layout, macros, sites):
    """Points every 0.5 um along each row at its mid-height, outside macros and placement blockages."""
    units = layout["units"]
    blocked = [box(master, placement, macros, units) for master, placement in layout["macros"]]
    blocked += [(x0 / units, y0 / units, x1 / units, y1 / units) for x0, y0, x1, y1 in layout["blocked"]]
    xs, ys = [], []
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            fail(f"row {name}: site {site} is in no LEF")
        site_width, site_height = sites[site]
        count_x, count_y = int(count_x or 1), int(count_y or 1)
        step_x = int(step_x) / units if step_x else site_width
        step_y = int(step_y) / units if step_y else site_height
        for j in range(count_y):
            left = int(x) / units
            right = left + (count_x - 1) * step_x + site_width
            along = np.arange(left, right + 1e-9, SAMPLE_STEP)
            xs.append(along)
            ys.append(np.full(along.shape, int(y) / units + j * step_y + site_height / 2))
    if not xs:
        fail("the DEF has no ROW")
    points_x, points_y = np.concatenate(xs), np.concatenate(ys)
    keep = np.ones(points_x.shape, dtype=bool)
    for x0, y0, x1, y1 in blocked:
        keep &= ~((points_x > x0) & (points_x < x1) & (points_y > y0) & (points_y < y1))
    return points_x[keep], points_y[keep]


def reach_by_function(cells, points_x, points_y):
    """Farthest row point from a spare of each function, with its distance."""
    farthest = {}
    for function in FUNCTIONS:
        centres = [(cell["x"], cell["y"]) for cell in cells if cell["function"] == function]
        if not centres:
            farthest[function] = (float("inf"), None, None)
            continue
        nearest = np.full(points_x.shape, np.inf)
        for x, y in centres:
            np.minimum(nearest, np.abs(points_x - x) + np.abs(points_y - y), out=nearest)
        index = int(np.argmax(nearest))
        farthest[function] = (float(nearest[index]), float(points_x[index]), float(points_y[index]))
    return farthest


def worst_reach(farthest):
    worst = (0.0, None, None, None)
    for function, (distance, x, y) in farthest.items():
        if x is None:
            return (float("inf"), None, None, function)
        if distance > worst[0]:
            worst = (distance, x, y, function)
    return worst


def reach(cells, points_x, points_y):
    """Largest distance from a row point to the nearest spare of some function."""
    return worst_reach(reach_by_function(cells, points_x, points_y))


def report(name, problems, passed):
    if problems:
        print(f"FAIL {name}: {problems[0]}" + (f" ({len(problems)} in all)" if len(problems) > 1 else ""))
        for problem in problems[1:DETAILS]:
            print(f"  {problem}")
        return False
    print(f"PASS {name}: {passed}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--lef-dir", type=Path, required=True)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--table", type=Path, help="write the spare-cell table here")
    parser.add_argument("--table-only", action="store_true")
    parser.add_argument("--command", default="make spare-table", help="the command that makes the table, for its first line")
    parser.add_argument("--area-min", type=float, default=1.5)
    parser.add_argument("--area-max", type=float, default=2.0)
    parser.add_argument("--reach", type=float, default=20.0)
    arguments = parser.parse_args()

    try:
        macros, sites = read_lefs(arguments.lef_dir)
        for master in list(FUNCTIONS.values()) + [master for master, _ in TIES.values()]:
            if master not in macros:
                fail(f"{master} is in no LEF of {arguments.lef_dir}")
        layout = read_def(arguments.def_path, macros)
        cells, wrong = classify(layout, macros)
        if arguments.table:
            if not cells:
                fail(f"{arguments.def_path} has no spare cell for the table")
            write_table(cells, arguments.table, arguments.command)
            print(f"wrote {arguments.table}: {len(cells)} cells")
        if arguments.table_only:
            return 0
        if not arguments.chains:
            fail("the checks need --chains")
        chains = read_chains(arguments.chains)
        points_x, points_y = sample_points(layout, macros, sites)
    except CheckError as error:
        print(f"FAIL spares: {error}")
        return 1

    results = []
    cluster_problems, clusters = check_clusters(cells)
    results.append(report("clusters", cluster_problems,
                          f"{len(clusters)} clusters, each with every one of {len(FUNCTIONS)} functions"))
    spares = [cell for cell in cells if cell["function"] not in TIES]
    free = [cell for cell in spares if cell["use"] is None]
    used = [cell for cell in spares if cell["use"] is not None]
    if used:
        flops = sum(1 for cell in used if cell["function"] in KEPT_LOW)
        tie_text = (f"every input of {len(free)} free spares is on its own cluster's tie net, and {len(used)} used "
                    f"spares are off the tie nets but for the SE and SI of {flops} flops")
        output_text = (f"every output of {len(free)} free spares is open, and each of {len(used)} used spares "
                       f"drives a net with a load")
    else:
        tie_text = f"every input of {len(spares)} spares is on its own cluster's tie net"
        output_text = f"every output of {len(spares)} spares is open"
    results.append(report("tie nets", check_ties(cells, layout, macros) if cells else ["no spare cell"], tie_text))
    results.append(report("outputs", check_outputs(cells, layout, macros) if cells else ["no spare cell"],
                          output_text))
    chained = [f"{name} is in chain {chain}" for name, chain in chains.items() if name.startswith("spare_")]
    results.append(report("scan chains", chained, f"no spare among {len(chains)} chained flops"))
    results.append(report("names", wrong, f"{len(layout['spares'])} spare_* instances, each of a known function and master"))

    spare_area = sum(cell["area"] for cell in cells)
    tie_area = sum(cell["area"] for cell in cells if cell["function"] in TIES)
    share = 100 * spare_area / layout["logic_area"] if layout["logic_area"] else float("inf")
    area_text = (f"{share:.2f}% ({spare_area:.2f} um2 of spares and ties against {layout['logic_area']:.1f} um2 "
                 f"of logic in {layout['logic_cells']} cells), limits {arguments.area_min}% to {arguments.area_max}%")
    results.append(report("area share", [] if arguments.area_min <= share <= arguments.area_max else [area_text],
                          area_text))

    # Reach of the spares still free, which is what the next fix can use
    farthest = reach_by_function(free, points_x, points_y)
    distance, x, y, function = worst_reach(farthest) if free else (float("inf"), None, None, None)
    kind = "free " if used else ""
    limit_text = f"limit {arguments.reach} um" if math.isfinite(arguments.reach) else "no limit"
    if x is None:
        reach_text = f"no {kind}spare {function or 'cell'}"
    else:
        reach_text = (f"{distance:.2f} um, from ({x:.2f}, {y:.2f}) to the nearest {kind}{function}, "
                      f"over {len(points_x)} row points, {limit_text}")
    results.append(report("reach", [] if distance <= arguments.reach else [reach_text], reach_text))

    # Summary
    print(f"clusters: {len(clusters)}")
    for name in list(FUNCTIONS) + list(TIES):
        per_cluster = [sum(1 for cell in cells if cell["function"] == name and cell["cluster"] == cluster)
                       for cluster in clusters]
        if per_cluster:
            print(f"  {name:6s} {sum(per_cluster):5d}  ({min(per_cluster)} to {max(per_cluster)} a cluster)")
    print(f"spare area: {spare_area:.2f} um2 ({tie_area:.2f} um2 of it tie cells), {share:.2f}% of the logic")
    print(f"reach: {reach_text}")
    print("spares in use and reach of the free ones:")
    for name in FUNCTIONS:
        count = sum(1 for cell in used if cell["function"] == name)
        left = sum(1 for cell in free if cell["function"] == name)
        far = farthest[name][0]
        far_text = f"{far:6.2f} um" if math.isfinite(far) else "none free"
        print(f"  {name:6s} {count:4d} used {left:5d} free  {far_text}")

    if all(results):
        print("PASS spares")
        return 0
    print(f"FAIL spares: {results.count(False)} of {len(results)} items failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
