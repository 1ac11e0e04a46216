# Vias of ECO-routed nets in the streamed GDS: klayout -zz -rd def_file=DEF -rd gds_file=GDS -rd nets_file=NETS -r scripts/check_eco_gds.py

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
technology_file = os.path.join(platform, "KLayout", "asap7.lyt")


def listed_nets(path):
    names = []
    for line in open(path):
        name = line.split("#", 1)[0].strip()
        if name:
            names.append(name.replace("\\", ""))
    if not names:
        raise RuntimeError(f"no nets in {path}")
    return names


def net_vias(path, names):
    """(via, x, y) of every via in the wiring of the listed nets, from the NETS section."""
    wanted = set(names)
    vias = {name: [] for name in names}
    current = None
    in_nets = False
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            in_nets = True
            continue
        if not in_nets:
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if words[0] == "-":
            name = words[1].replace("\\", "")
            current = name if name in wanted else None
        if current is not None:
            match = re.search(r"\b(?:ROUTED|NEW)\s+\S+\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+|STYLE\s+\d+\s+)*(.*)$", line)
            if match:
                body = match.group(1).rstrip(" ;")
                points = point.findall(body)
                tail = point.sub(" ", body).split()
                if len(points) == 1 and len(tail) == 1 and tail[0] != "RECT":
                    vias[current].append((tail[0], int(points[0][0]), int(points[0][1])))
        if words[-1] == ";":
            current = None
    return vias


def via_cut_layers(path):
    """Cut layer of each fixed via of the technology LEF."""
    cuts = {}
    via = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            via = words[1]
        elif via and words[:2] == ["END", via]:
            via = None
        elif via and len(words) >= 2 and words[0] == "LAYER" and re.fullmatch(r"V\d", words[1]):
            cuts[via] = words[1]
    return cuts


def gds_layers(path):
    """GDS layer and datatype of each cut layer, from the technology's layer map."""
    text = open(path).read()
    return {name: (int(layer), int(datatype)) for name, layer, datatype in re.findall(r"'(V\d) : (\d+)/(\d+)'", text)}


def main():
    names = listed_nets(nets_file)
    vias = net_vias(def_file, names)
    cuts = via_cut_layers(tech_lef)
    numbers = gds_layers(technology_file)
    if not cuts or not numbers:
        raise RuntimeError("no via or cut layer definitions found")

    layout = pya.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    regions = {}
    failures = 0
    total = 0
    for name in names:
        missing = []
        for via, x, y in vias[name]:
            if via not in cuts:
                raise RuntimeError(f"{name}: via {via} is not a fixed via of the technology LEF")
            cut = cuts[via]
            if cut not in regions:
                index = layout.find_layer(*numbers[cut])
                regions[cut] = pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))
            centre = pya.DBox(x / 1000 - 0.001, y / 1000 - 0.001, x / 1000 + 0.001, y / 1000 + 0.001)
            probe = pya.Region(centre.to_itype(layout.dbu))
            if regions[cut].interacting(probe).is_empty():
                missing.append(f"{via} at ({x / 1000:.3f}, {y / 1000:.3f})")
        total += len(vias[name])
        if missing:
            print(f"FAIL {name}: {len(missing)} of {len(vias[name])} vias missing from the GDS, first {missing[0]}")
            failures += 1
    if total == 0:
        raise RuntimeError(f"the listed nets have no vias in {def_file}")
    print(f"ECO GDS: {len(names)} nets, {total} vias looked up, {failures} nets fail")
    return 1 if failures else 0


try:
    status = main()
except Exception as error:
    print(f"FAIL ECO GDS check could not run: {error}")
    status = 1
sys.exit(status)
