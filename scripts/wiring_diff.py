#!/usr/bin/env python3
# Routing of two DEFs compared shape by shape, per layer and per net

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# Net keywords without shapes, skipped up to the next "+"
PLAIN_KEYWORDS = {
    "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE", "XTALK",
    "FREQUENCY", "FIXEDBUMP", "SHIELDNET", "VPIN", "VOLTAGE", "PROPERTY", "SYNTHESIZED",
}
METAL = re.compile(r"^(?:M|metal)(\d+)$", re.IGNORECASE)
CUT = re.compile(r"^(?:V|via)(\d+)$", re.IGNORECASE)
VIA_NAME = re.compile(r"^via_?(\d)_?(\d)(?:$|_)", re.IGNORECASE)


class DefError(Exception):
    pass


# Layers and vias

class Technology:
    def __init__(self):
        self.layer_kind = {}
        self.layer_order = {}
        self.vias = {}

    def read_lef(self, path):
        if not Path(path).is_file():
            raise DefError(f"no LEF file {path}")
        layer = via = None
        via_layers = []
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
                self.layer_order.setdefault(layer, len(self.layer_order))
            elif words[0] == "TYPE" and layer is not None:
                self.layer_kind[layer] = "cut" if words[1] == "CUT" else "metal" if words[1] == "ROUTING" else "other"
            elif words[0] == "VIA" and len(words) >= 2:
                via, via_layers = words[1], []
            elif words[0] == "LAYER" and via is not None:
                via_layers.append(words[1])
            elif words[0] == "END" and len(words) == 2:
                if via is not None and words[1] == via:
                    self.add_via(via, via_layers)
                    via = None
                elif layer is not None and words[1] == layer:
                    layer = None

    def kind(self, layer):
        if layer in self.layer_kind:
            return self.layer_kind[layer]
        if METAL.match(layer):
            return "metal"
        if CUT.match(layer):
            return "cut"
        return "other"

    def add_via(self, name, layers):
        cuts = [layer for layer in layers if self.kind(layer) == "cut"]
        metals = sorted({layer for layer in layers if self.kind(layer) == "metal"}, key=self.order)
        if len(set(cuts)) != 1 or len(metals) != 2:
            raise DefError(f"via {name}: cannot tell its cut and metal layers from {' '.join(layers)}")
        self.vias[name] = (metals[0], cuts[0], metals[1])

    def order(self, layer):
        if layer in self.layer_order:
            return self.layer_order[layer]
        match = METAL.match(layer) or CUT.match(layer)
        return (2 * int(match.group(1)) + (1 if CUT.match(layer) else 0)) if match else 1000

    def via(self, name):
        if name not in self.vias:
            match = VIA_NAME.match(name)
            if not match:
                raise DefError(f"via {name} is neither in the DEF's VIAS nor in a LEF, and its name gives no layers")
            low, high = sorted(int(number) for number in match.groups())
            self.vias[name] = (f"M{low}", f"V{low}", f"M{high}")
        return self.vias[name]


# Sections of a DEF

def read_sections(path):
    if not Path(path).is_file():
        raise DefError(f"no file {path}")
    text = Path(path).read_text(errors="replace")
    sections = {}
    for name in ("VIAS", "SPECIALNETS", "NETS"):
        start = re.search(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", text, re.MULTILINE)
        if not start:
            raise DefError(f"{path}: no {name} section")
        end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.MULTILINE).search(text, start.end())
        if not end:
            raise DefError(f"{path}: {name} section has no end")
        statements = [part for part in text[start.end():end.start()].split(";") if part.strip()]
        if len(statements) != int(start.group(1)):
            raise DefError(f"{path}: {name} announces {start.group(1)} entries and holds {len(statements)}")
        sections[name] = statements
    return sections


def read_vias(statements, technology, path):
    for statement in statements:
        tokens = statement.split()
        if tokens[0] != "-":
            raise DefError(f"{path}: unparsed VIAS entry: {statement.strip()[:80]}")
        layers = []
        for at, token in enumerate(tokens):
            if token == "LAYERS":
                layers.extend(tokens[at + 1:at + 4])
            elif token in ("RECT", "POLYGON") and tokens[at - 1] == "+":
                layers.append(tokens[at + 1])
        if not layers:
            raise DefError(f"{path}: via {tokens[1]} has no layers")
        technology.add_via(tokens[1], layers)


def read_nets(path, technology):
    sections = read_sections(path)
    read_vias(sections["VIAS"], technology, path)
    nets = {}
    for section, kind in (("SPECIALNETS", "special"), ("NETS", "regular")):
        for statement in sections[section]:
            head = statement.split(None, 2)
            if len(head) < 2 or head[0] != "-":
                raise DefError(f"{path}: unparsed {section} entry: {statement.strip()[:80]}")
            key = (kind, head[1])
            if key in nets:
                raise DefError(f"{path}: net {head[1]} appears twice in {section}")
            nets[key] = statement
    return nets


# Shapes of one net

def net_shapes(statement, special, technology):
    """Connections and shapes of one net statement, each shape keyed by its layer first."""
    tokens = statement.split()
    count = len(tokens)
    shapes = []
    add = shapes.append
    pins = []
    at = 2
    while at < count and tokens[at] in ("(", "MUSTJOIN"):
        if tokens[at] == "MUSTJOIN":
            at += 1
        close = tokens.index(")", at)
        pins.append(" ".join(tokens[at + 1:close]))
        at = close + 1

    def number(token, previous):
        return previous if token == "*" else int(token)

    def wiring(at, status):
        # One routing statement with its NEW paths, up to the next "+" (or "+" that is no SHAPE or STYLE)
        while True:
            layer = tokens[at]
            at += 1
            style = []
            if special:
                style.append(tokens[at])
                at += 1
                while at + 2 < count and tokens[at] == "+" and tokens[at + 1] in ("SHAPE", "STYLE"):
                    style.extend(tokens[at + 1:at + 3])
                    at += 3
            else:
                while at < count and tokens[at] in ("TAPER", "TAPERRULE", "STYLE"):
                    width = 1 if tokens[at] == "TAPER" else 2
                    style.extend(tokens[at:at + width])
                    at += width
            style = (status, *style)
            x = y = None
            extension = None
            mask = None
            while at < count:
                token = tokens[at]
                if token == "(":
                    if tokens[at + 3] == ")":
                        new_x, new_y, new_extension = number(tokens[at + 1], x), number(tokens[at + 2], y), None
                        at += 4
                    elif tokens[at + 4] == ")":
                        new_x, new_y, new_extension = number(tokens[at + 1], x), number(tokens[at + 2], y), tokens[at + 3]
                        at += 5
                    else:
                        raise DefError(f"bad point near {' '.join(tokens[at:at + 6])}")
                    if x is not None:
                        if (x, y) <= (new_x, new_y):
                            add((layer, "W", x, y, extension, new_x, new_y, new_extension, mask, style))
                        else:
                            add((layer, "W", new_x, new_y, new_extension, x, y, extension, mask, style))
                        mask = None
                    x, y, extension = new_x, new_y, new_extension
                elif token == "MASK":
                    mask = tokens[at + 1]
                    at += 2
                elif token == "RECT":
                    if tokens[at + 1] != "(" or tokens[at + 6] != ")" or x is None:
                        raise DefError(f"bad RECT near {' '.join(tokens[at:at + 7])}")
                    dx0, dy0, dx1, dy1 = (int(value) for value in tokens[at + 2:at + 6])
                    add((layer, "R", x + dx0, y + dy0, x + dx1, y + dy1, mask, style))
                    mask = None
                    at += 7
                elif token == "VIRTUAL":
                    if tokens[at + 1] != "(" or tokens[at + 4] != ")":
                        raise DefError(f"bad VIRTUAL near {' '.join(tokens[at:at + 5])}")
                    x, y, extension = number(tokens[at + 2], x), number(tokens[at + 3], y), None
                    at += 5
                elif token == "NEW":
                    at += 1
                    break
                elif token == "+":
                    return at
                else:
                    if x is None:
                        raise DefError(f"via {token} without a point")
                    bottom, cut, top = technology.via(token)
                    at += 1
                    orient = "N"
                    if at < count and tokens[at] in ORIENTS:
                        orient = tokens[at]
                        at += 1
                    array = ()
                    if at < count and tokens[at] == "DO":
                        array = tuple(tokens[at + 1:at + 8])
                        if len(array) != 7 or array[1] != "BY" or array[3] != "STEP":
                            raise DefError(f"bad via array near {' '.join(tokens[at:at + 8])}")
                        at += 8
                    add((cut, "V", token, x, y, orient, mask, array, status))
                    mask = None
                    if layer == bottom:
                        layer = top
                    elif layer == top:
                        layer = bottom
                    else:
                        raise DefError(f"via {token} ({bottom} to {top}) placed on {layer}")
            else:
                return at

    while at < count:
        if tokens[at] != "+" or at + 1 >= count:
            raise DefError(f"unparsed words: {' '.join(tokens[at:at + 6])}")
        keyword = tokens[at + 1]
        at += 2
        if keyword in WIRING:
            at = wiring(at, keyword)
        elif special and keyword == "SHIELD":
            at = wiring(at + 1, "SHIELD " + tokens[at])
        elif special and keyword in ("RECT", "POLYGON"):
            layer = tokens[at]
            at += 1
            mask = None
            if tokens[at] == "+" and tokens[at + 1] == "MASK":
                mask = tokens[at + 2]
                at += 3
            points = []
            while at < count and tokens[at] == "(":
                points.append((int(tokens[at + 1]), int(tokens[at + 2])))
                at += 4
            add((layer, keyword[0], tuple(points), mask))
        elif special and keyword == "VIA":
            name = tokens[at]
            at += 1
            mask = None
            if tokens[at] == "+" and tokens[at + 1] == "MASK":
                mask = tokens[at + 2]
                at += 3
            orient = "N"
            if tokens[at] in ORIENTS:
                orient = tokens[at]
                at += 1
            cut = technology.via(name)[1]
            while at < count and tokens[at] == "(":
                add((cut, "V", name, int(tokens[at + 1]), int(tokens[at + 2]), orient, mask, (), "VIA"))
                at += 4
        elif keyword == "SUBNET":
            at += 1
            while at < count and tokens[at] == "(":
                at = tokens.index(")", at) + 1
            if at < count and tokens[at] == "NONDEFAULTRULE":
                at += 2
            while at < count and tokens[at] in WIRING:
                at = wiring(at + 1, tokens[at])
        elif keyword in PLAIN_KEYWORDS:
            while at < count and tokens[at] != "+":
                at += 1
        else:
            raise DefError(f"unknown net keyword {keyword}")
    return tuple(sorted(pins)), shapes


def layer_counts(shapes):
    return Counter(shape[0] for shape in shapes)


# Comparison

def compare(path_a, path_b, lefs):
    technology = Technology()
    for lef in lefs:
        technology.read_lef(lef)
    nets_a = read_nets(path_a, technology)
    nets_b = read_nets(path_b, technology)

    def parse(key, statement, path):
        try:
            return net_shapes(statement, key[0] == "special", technology)
        except (DefError, IndexError, ValueError) as error:
            raise DefError(f"{path}: net {key[1]}: {error}") from None

    # Every net of A is parsed; B's copy only where its text differs
    totals_a = Counter()
    totals_b = Counter()
    only_a = defaultdict(Counter)
    only_b = defaultdict(Counter)
    changed = {}
    for key, statement in nets_a.items():
        pins_a, shapes_a = parse(key, statement, path_a)
        counts_a = layer_counts(shapes_a)
        totals_a.update(counts_a)
        other = nets_b.get(key)
        if other == statement:
            totals_b.update(counts_a)
            continue
        if other is None:
            pins_b, shapes_b = None, []
        else:
            pins_b, shapes_b = parse(key, other, path_b)
        totals_b.update(layer_counts(shapes_b))
        surplus_a = Counter(shapes_a)
        surplus_b = Counter(shapes_b)
        surplus_a.subtract(Counter(shapes_b))
        difference_a = Counter({shape: n for shape, n in surplus_a.items() if n > 0})
        difference_b = Counter({shape: -n for shape, n in surplus_a.items() if n < 0})
        if not difference_a and not difference_b and pins_a == pins_b:
            continue
        changed[key] = "only in A" if other is None else "pins" if pins_a != pins_b and not difference_a and not difference_b else "wiring"
        for shape, n in difference_a.items():
            only_a[shape[0]][key] += n
        for shape, n in difference_b.items():
            only_b[shape[0]][key] += n
    for key, statement in nets_b.items():
        if key in nets_a:
            continue
        pins_b, shapes_b = parse(key, statement, path_b)
        totals_b.update(layer_counts(shapes_b))
        changed[key] = "only in B"
        for shape in shapes_b:
            only_b[shape[0]][key] += 1
    return technology, nets_a, nets_b, totals_a, totals_b, only_a, only_b, changed


def net_label(key):
    return key[1] + (" (special)" if key[0] == "special" else "")


def first(names, limit):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (", ..." if len(names) > limit else "")


def main():
    parser = argparse.ArgumentParser(
        description="Compares the wiring (NETS and SPECIALNETS) of two DEFs per layer and per net.",
        usage="wiring_diff.py [--allow-nets FILE] [--held-layers M1,V1,...] [--lef TECH.lef] [--show N] A.def B.def")
    parser.add_argument("def_a")
    parser.add_argument("def_b")
    parser.add_argument("--allow-nets", help="file of nets allowed to differ, one a line (# starts a comment)")
    parser.add_argument("--held-layers", default="", help="comma-separated layers on which no shape may differ")
    parser.add_argument("--lef", action="append", default=[], help="LEF with layer types and vias (else the names tell)")
    parser.add_argument("--show", type=int, default=5, help="net names shown per line")
    arguments = parser.parse_args()

    began = time.monotonic()
    allowed = set()
    held = [layer for layer in arguments.held_layers.replace(" ", ",").split(",") if layer]
    try:
        if arguments.allow_nets:
            if not Path(arguments.allow_nets).is_file():
                raise DefError(f"no file {arguments.allow_nets}")
            for line in Path(arguments.allow_nets).read_text().splitlines():
                line = line.split("#", 1)[0].strip()
                if line:
                    allowed.add(line)
        result = compare(arguments.def_a, arguments.def_b, arguments.lef)
    except DefError as error:
        print(f"FAIL wiring: {error}")
        return 1
    technology, nets_a, nets_b, totals_a, totals_b, only_a, only_b, changed = result

    print(f"A: {arguments.def_a} ({len(nets_a)} nets)")
    print(f"B: {arguments.def_b} ({len(nets_b)} nets)")
    layers = sorted(set(totals_a) | set(totals_b) | set(held), key=technology.order)
    print(f"{'layer':<7}{'shapes A':>11}{'shapes B':>11}{'only A':>9}{'only B':>9}{'nets':>7}  first nets")
    for layer in layers:
        nets = set(only_a[layer]) | set(only_b[layer])
        print(f"{layer:<7}{totals_a[layer]:>11}{totals_b[layer]:>11}{sum(only_a[layer].values()):>9}"
              f"{sum(only_b[layer].values()):>9}{len(nets):>7}  {first(map(net_label, nets), arguments.show)}")
    print(f"nets whose wiring differs: {len(changed)}" + (f" (first: {first(map(net_label, changed), arguments.show)})" if changed else ""))
    for reason in ("only in A", "only in B", "pins"):
        keys = [key for key, why in changed.items() if why == reason]
        if keys:
            print(f"nets {reason if reason != 'pins' else 'with other connections'}: {len(keys)} (first: {first(map(net_label, keys), arguments.show)})")

    failed = False
    outside = [key for key in changed if key[1] not in allowed]
    if outside:
        failed = True
        print(f"FAIL wiring: {len(outside)} net(s) differ outside the allowed list (first: {first(map(net_label, outside), arguments.show)})")
    else:
        print(f"PASS wiring: {len(changed)} net(s) differ, all allowed")
    for layer in held:
        count_a = sum(only_a[layer].values())
        count_b = sum(only_b[layer].values())
        if count_a or count_b:
            failed = True
            nets = set(only_a[layer]) | set(only_b[layer])
            print(f"FAIL wiring: held layer {layer} differs: {count_a} shape(s) only in A, {count_b} only in B "
                  f"(nets: {first(map(net_label, nets), arguments.show)})")
        elif totals_a[layer] == 0:
            failed = True
            print(f"FAIL wiring: held layer {layer} has no shapes in either DEF")
        else:
            print(f"PASS wiring: held layer {layer} identical ({totals_a[layer]} shapes)")
    print(f"wiring_diff: {time.monotonic() - began:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
