#!/usr/bin/env python3
# Copies of an ECO-routed DEF with one fault each, and the FAIL lines that the checks must give

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_route_broken.py ECO_DEF NET_LIST FOLDER")
    source, net_list, folder = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    listed = [line.split("#", 1)[0].strip() for line in net_list.read_text().splitlines()]
    listed = {name for name in listed if name}
    lines = source.read_text().split("\n")
    folder.mkdir(parents=True, exist_ok=True)

    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    held = routed = None
    net = None
    for index in range(start + 1, len(lines)):
        words = lines[index].split()
        if words[:2] == ["END", "NETS"]:
            break
        if words and words[0] == "-":
            net = words[1]
        elif net and words[:1] == ["NEW"] and not lines[index].rstrip().endswith(";"):
            if held is None and net not in listed and re.search(r"\(.*\)\s*\(.*\)", lines[index]):
                held = (net, index)
            if routed is None and net in listed and lines[index].split()[-1] == "VIA12":
                routed = (net, index)
        if held and routed:
            break
    if not held or not routed:
        sys.exit(f"{source}: no held wire segment or routed pin via to break")

    # A held net loses a wire segment, which the comparison must find
    broken = lines[:held[1]] + lines[held[1] + 1:]
    (folder / "held.def").write_text("\n".join(broken))
    (folder / "held_expected").write_text(f"^FAIL NETS: {re.escape(held[0])} differs$\n")

    # A routed net loses the via onto a pin, which the read-back must find
    broken = lines[:routed[1]] + lines[routed[1] + 1:]
    (folder / "open.def").write_text("\n".join(broken))
    (folder / "open_expected").write_text(f"^FAIL {re.escape(routed[0])}: open at pin\n")
    # A routed net gains a wire beside a clock wire, half the clock's rule spacing away
    rules = non_default_rules(lines)
    ruled = ruled_segment(lines, start, rules)
    if not ruled:
        sys.exit(f"{source}: no segment of a net with a non-default rule")
    clock, layer, x0, y0, x1, y1, width, spacing = ruled
    offset = width + spacing // 2
    if y0 == y1:
        extra = f"      NEW {layer} ( {x0} {y0 + offset} ) ( {x1} * )"
    else:
        extra = f"      NEW {layer} ( {x0 + offset} {y0} ) ( * {y1} )"
    broken = lines[:routed[1]] + [extra] + lines[routed[1]:]
    (folder / "spacing.def").write_text("\n".join(broken))
    (folder / "spacing_expected").write_text(
        f"^FAIL {re.escape(routed[0])}: closer than {spacing} to {re.escape(clock)} on {layer}\n")
    print(f"eco_route_broken: segment of {held[0]} and pin via of {routed[0]} removed, "
          f"and a {layer} wire of {routed[0]} put beside {clock}")


def non_default_rules(lines):
    """Width and spacing of each layer of each non-default rule."""
    rules = {}
    rule = None
    for line in lines:
        words = line.split()
        if words[:1] == ["NONDEFAULTRULES"]:
            rule = ""
        elif words[:2] == ["END", "NONDEFAULTRULES"]:
            break
        elif rule is not None and words[:1] == ["-"]:
            rule = words[1]
        elif rule and words[:2] == ["+", "LAYER"] and "WIDTH" in words and "SPACING" in words:
            rules.setdefault(rule, {})[words[2]] = (int(words[words.index("WIDTH") + 1]),
                                                   int(words[words.index("SPACING") + 1]))
    return rules


def ruled_segment(lines, start, rules):
    """A straight segment on M4 or above of a net whose rule asks more than its width as spacing."""
    net = rule = None
    segment = re.compile(r"^\s*NEW (M[4-7]) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)\s*;?$")
    for index in range(start + 1, len(lines)):
        words = lines[index].split()
        if words[:2] == ["END", "NETS"]:
            return None
        if words[:1] == ["-"]:
            net = words[1]
            rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        match = segment.match(lines[index])
        if rule in rules and match and match[1] in rules[rule]:
            x0, y0 = int(match[2]), int(match[3])
            x1 = x0 if match[4] == "*" else int(match[4])
            y1 = y0 if match[5] == "*" else int(match[5])
            if abs(x1 - x0) + abs(y1 - y0) >= 1000:
                return (net, match[1], x0, y0, x1, y1, *rules[rule][match[1]])
    return None


if __name__ == "__main__":
    main()
