#!/usr/bin/env python3
# Copy of a final layout with one fault in its spare cells, and the FAIL line that the spare check must give

import re
import shutil
import sys
from pathlib import Path

CASES = ["cluster_removed", "input_moved", "in_chain", "used_input_tied", "used_scan_enable"]

# Every check runs with the unbroken layout's own reach as its limit, and the
# clusters removed are those within that reach and this margin of one spare,
# so that reach must then fail whatever the layout gave
MARGIN_UM = 5.0

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import spare_cells  # noqa: E402

CLUSTER = re.compile(r"^spare_c(\d{2,})_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def spares_of(def_path):
    """Placed spare cells with their corners, and the connections of each cluster's low tie net."""
    cells = {}
    ties = {}
    section = None
    net = None
    with def_path.open() as stream:
        for line in stream:
            if line.startswith("COMPONENTS") or line.startswith("NETS"):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and "spare_" in line:
                match = COMPONENT.match(line)
                if match and match[1].startswith("spare_"):
                    cells[match[1]] = (int(match[3]), int(match[4]))
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                if net and re.match(r"^spare_c\d{2,}_lo$", net):
                    ties.setdefault(net, []).extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]))
                if "+" in line or line.rstrip().endswith(";"):
                    net = None
    if not cells:
        sys.exit(f"{def_path} has no spare cell")
    return cells, ties


def rewrite(source, target, drop_instances=(), drop_nets=(), move=None):
    """Copy of the DEF without some instances and nets, and with one connection moved between nets."""
    drop_instances, drop_nets = set(drop_instances), set(drop_nets)
    section = None
    skipping = False
    net = None
    components = []
    nets = []
    body = []
    with source.open() as stream:
        for line in stream:
            words = line.split()
            if line.startswith("COMPONENTS ") or line.startswith("NETS "):
                section = words[0]
                body.append(None)
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            if section and line.lstrip().startswith("- "):
                name = words[1]
                skipping = name in (drop_instances if section == "COMPONENTS" else drop_nets)
                net = name if section == "NETS" else None
                if not skipping:
                    (components if section == "COMPONENTS" else nets).append(name)
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            if section == "NETS" and net:
                head, plus, tail = line.partition("+")
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance in drop_instances or (move and net == move[2] and (instance, pin) == move[:2]):
                        head = re.sub(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s*", "", head)
                if move and net == move[3] and line.lstrip().startswith("- "):
                    head = head.replace(f"- {net} ", f"- {net} ( {move[0]} {move[1]} ) ", 1)
                line = head + plus + tail
                if plus or line.rstrip().endswith(";"):
                    net = None
            body.append(line)
    with target.open("w") as stream:
        counts = iter([f"COMPONENTS {len(components)} ;\n", f"NETS {len(nets)} ;\n"])
        for line in body:
            stream.write(next(counts) if line is None else line)


def read_layout(def_path, lef_dir):
    macros, sites = spare_cells.read_lefs(lef_dir)
    layout = spare_cells.read_def(def_path, macros)
    cells, _ = spare_cells.classify(layout, macros)
    return macros, sites, layout, cells


def baseline_reach(macros, sites, layout, cells, def_path):
    free = [cell for cell in cells if cell["function"] in spare_cells.FUNCTIONS and cell["use"] is None]
    distance = spare_cells.reach(free, *spare_cells.sample_points(layout, macros, sites))[0]
    if distance == float("inf"):
        sys.exit(f"{def_path} lacks a free spare of some function, so it has no reach")
    return distance


def used_inputs(macros, layout, cells):
    """Inputs of the used spares that sit on logic nets, each with its net."""
    inputs = []
    for cell in sorted(cells, key=lambda cell: spare_cells.natural(cell["name"])):
        if cell["function"] not in spare_cells.FUNCTIONS or cell["use"] is None:
            continue
        for pin, data in macros[cell["master"]]["pins"].items():
            net = layout["pins"].get((cell["name"], pin))
            if data["direction"] == "INPUT" and net and not spare_cells.TIE_NET.match(net):
                inputs.append((cell, pin, net))
    if not inputs:
        sys.exit("the layout has no spare in use, so the case needs the layout of an ECO")
    return inputs


def main():
    if len(sys.argv) != 5 or sys.argv[4] not in CASES:
        sys.exit(f"usage: spares_broken.py LAYOUT_DIR LEF_DIR OUTPUT_DIR {'|'.join(CASES)}")
    layout, lef_dir, target, case = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4]
    source_def, source_chains = layout / "final.def", layout / "scan_chains.txt"
    for path in (source_def, source_chains):
        if not path.is_file():
            sys.exit(f"no {path}")
    target.mkdir(parents=True, exist_ok=True)
    cells, ties = spares_of(source_def)
    clusters = sorted({CLUSTER.match(name)[1] for name in cells if CLUSTER.match(name)}, key=int)
    macros, sites, parsed, spares = read_layout(source_def, lef_dir)
    limit = baseline_reach(macros, sites, parsed, spares, source_def) + 0.01
    (target / "arguments").write_text(f"--reach {limit:.2f}\n")
    print(f"the unbroken layout's reach, {limit:.2f} um, is the limit")

    if case == "cluster_removed":
        # The spare nearest the middle of the spares, and every cluster around it
        xs = sorted(x for x, _ in cells.values())
        ys = sorted(y for _, y in cells.values())
        middle = (xs[len(xs) // 2], ys[len(ys) // 2])
        centre = min(cells.values(), key=lambda corner: abs(corner[0] - middle[0]) + abs(corner[1] - middle[1]))
        radius = (limit + MARGIN_UM) * 1000
        near = {CLUSTER.match(name)[1] for name, (x, y) in cells.items()
                if CLUSTER.match(name) and abs(x - centre[0]) + abs(y - centre[1]) <= radius}
        removed = [name for name in cells if CLUSTER.match(name) and CLUSTER.match(name)[1] in near]
        rewrite(source_def, target / "final.def", drop_instances=removed,
                drop_nets=[f"spare_c{cluster}_{level}" for cluster in near for level in ("hi", "lo")])
        shutil.copy(source_chains, target / "scan_chains.txt")
        print(f"removed clusters {', '.join(sorted(near, key=int))} ({len(removed)} cells)")
        expected = r"^FAIL reach: "
    elif case == "input_moved":
        # A spare input of the first cluster onto the next cluster's low net
        if len(clusters) < 2:
            sys.exit("the layout has fewer than two clusters")
        first, second = f"spare_c{clusters[0]}_lo", f"spare_c{clusters[1]}_lo"
        loads = [(instance, pin) for instance, pin in ties.get(first, []) if not instance.endswith("_tielo")]
        if not loads:
            sys.exit(f"{first} feeds no spare")
        instance, pin = loads[0]
        rewrite(source_def, target / "final.def", move=(instance, pin, first, second))
        shutil.copy(source_chains, target / "scan_chains.txt")
        print(f"moved {instance} {pin} from {first} to {second}")
        expected = rf"^FAIL tie nets: {instance} {pin} is on {second}, expected {first}"
    elif case == "in_chain":
        # A spare scan flop listed in chain 0, with the header's length raised to match
        flop = min(name for name in cells if re.match(r"^spare_c\d{2,}_sdff_\d+$", name))
        (target / "final.def").symlink_to(source_def.resolve())
        lines = source_chains.read_text().splitlines()
        header = next(index for index, line in enumerate(lines) if line.startswith("chain 0 "))
        words = lines[header].split(" ")
        words[-3] = str(int(words[-3]) + 1)
        words[-1] = flop
        lines[header] = " ".join(words)
        end = next((index for index in range(header + 1, len(lines)) if not lines[index].startswith("  ")), len(lines))
        lines.insert(end, f"  {flop}")
        (target / "scan_chains.txt").write_text("\n".join(lines) + "\n")
        print(f"added {flop} to the end of chain 0")
        expected = rf"^FAIL scan chains: {flop} is in chain 0"
    elif case == "used_input_tied":
        # A used gate's input back on its cluster's low net. The net it leaves
        # keeps another load, so that no output is left open.
        candidates = [(cell, pin, net) for cell, pin, net in used_inputs(macros, parsed, spares)
                      if cell["function"] not in spare_cells.KEPT_LOW and re.fullmatch(r"\w+", net)
                      and len(parsed["nets"][net]) >= 3]
        if not candidates:
            sys.exit("no used gate has an input on a net with another load")
        cell, pin, net = candidates[0]
        tie = f"spare_c{cell['cluster']}_lo"
        rewrite(source_def, target / "final.def", move=(cell["name"], pin, net, tie))
        shutil.copy(source_chains, target / "scan_chains.txt")
        print(f"moved {cell['name']} {pin} from {net} back to {tie}, while it still drives {cell['use']}")
        expected = rf"^FAIL tie nets: {cell['name']} {pin} is still on {tie}, though the spare drives {cell['use']}"
    else:
        # A used scan flop's SE taken off the low tie net and put on its D net
        flops = [(cell, net) for cell, pin, net in used_inputs(macros, parsed, spares)
                 if pin == "D" and "SE" in spare_cells.KEPT_LOW.get(cell["function"], ()) and re.fullmatch(r"\w+", net)]
        if not flops:
            sys.exit("no used scan flop has its D on a logic net")
        cell, net = flops[0]
        tie = f"spare_c{cell['cluster']}_lo"
        rewrite(source_def, target / "final.def", move=(cell["name"], "SE", tie, net))
        shutil.copy(source_chains, target / "scan_chains.txt")
        print(f"moved {cell['name']} SE from {tie} to its D net {net}")
        expected = rf"^FAIL tie nets: {cell['name']} SE is on {net}, expected {tie}"
    (target / "expected").write_text(expected + "\n")


if __name__ == "__main__":
    main()
