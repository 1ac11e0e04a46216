#!/usr/bin/env python3
# Wiring of ECO-routed nets spliced into a full DEF, and the check that nothing else changed

import argparse
import re
import sys
from pathlib import Path

SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
    "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
    "SCANCHAINS", "GROUPS",
}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class SpliceError(Exception):
    pass


def fail(message):
    raise SpliceError(message)


# DEF reading
# A DEF is kept as its lines. Each section is a range of lines, and each
# statement of a section ("- NAME ... ;") a range within it.

class Section:
    def __init__(self, name, start, end):
        self.name = name
        self.start = start
        self.end = end
        self.statements = {}


def read_def(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no DEF {path}")
    lines = path.read_text().split("\n")
    sections = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] in SECTIONS:
            section = Section(words[0], index, None)
            index = read_statements(lines, index + 1, section, path)
            sections[section.name] = section
        index += 1
    if "NETS" not in sections:
        fail(f"{path} has no NETS section")
    return lines, sections


def read_statements(lines, index, section, path):
    """Statements of a section up to its END line, whose index is returned."""
    start = None
    while index < len(lines):
        text = lines[index].strip()
        if start is None:
            if text == f"END {section.name}":
                section.end = index
                return index
            if text.startswith("- "):
                start = index
            elif text and section.name == "PROPERTYDEFINITIONS":
                section.statements[text] = (index, index + 1)
                index += 1
                continue
            elif text:
                fail(f"{path}:{index + 1}: unexpected line in {section.name}: {text[:60]}")
        if start is not None and text.endswith(";"):
            name = lines[start].split()[1]
            if name in section.statements:
                # Blockages and fills have no names, so they count by their order
                if section.name in {"NETS", "SPECIALNETS"}:
                    fail(f"{path}: {name} twice in {section.name}")
                name = f"{name} {len(section.statements)}"
            section.statements[name] = (start, index + 1)
            start = None
        index += 1
    fail(f"{path} ends inside {section.name}")


def statement_words(lines, span):
    return " ".join(lines[span[0]:span[1]]).split()


def same_words(lines, span, other_lines, other_span):
    old = lines[span[0]:span[1]]
    new = other_lines[other_span[0]:other_span[1]]
    return old == new or " ".join(old).split() == " ".join(new).split()


def same_net(lines, span, other_lines, other_span):
    if lines[span[0]:span[1]] == other_lines[other_span[0]:other_span[1]]:
        return True
    return parse_net(statement_words(lines, span)) == parse_net(statement_words(other_lines, other_span))


def parse_net(words):
    """A net statement as its connections, its other properties and its wiring pieces,
    each piece a tuple of words; the order of pieces and connections does not count."""
    connections = []
    properties = []
    pieces = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append(tuple(words[index + 1:end]))
        index = end + 1
    current = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in WIRING:
            current = [words[index + 1]]
            pieces.append(current)
            index += 2
            continue
        if word == "+" and current is not None and words[index + 1] not in {"SHAPE", "STYLE", "MASK"}:
            current = None
        if current is None:
            if word != ";":
                properties.append(word)
        elif word == "NEW":
            current = [pieces[-1][0]]
            pieces.append(current)
        elif word != ";":
            current.append(word)
        index += 1
    return (sorted(connections), tuple(properties), sorted(tuple(piece) for piece in pieces))


def plain(name):
    return name.replace("\\", "")


def read_net_list(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no net list {path}")
    names = []
    for line in path.read_text().splitlines():
        name = line.split("#", 1)[0].strip()
        if name and name not in names:
            names.append(name)
    if not names:
        fail(f"no nets in {path}")
    return names


def find_nets(section, names, path):
    """Statement names in the DEF for the listed nets, matched with or without escapes."""
    by_plain = {plain(name): name for name in section.statements}
    found = {}
    for name in names:
        if plain(name) not in by_plain:
            fail(f"{path} has no net {name}")
        found[name] = by_plain[plain(name)]
    return found


# Branch and pruned nets
# A listed net that only gains pins keeps its released wiring, and only a
# branch from each new pin to that wiring is routed. Its statement is then the
# edited DEF's first line (the connections), the released wiring, and the
# branch as further NEW paths. A listed net that only loses pins keeps its
# released wiring less the stubs to the lost pins, which the route script
# cuts off.

def wiring_lines(lines, path, name):
    """Statement lines split into the lines ahead of the wiring and the wiring lines,
    without the closing semicolon."""
    starts = [index for index, line in enumerate(lines)
              if line.split()[:1] == ["+"] and line.split()[1:2] and line.split()[1] in WIRING]
    if not starts:
        return [line for line in lines], []
    start = starts[0]
    wiring = [line.rstrip() for line in lines[start:]]
    if len(starts) > 1 or any(not line.split() or line.split()[0] != "NEW" for line in wiring[1:]):
        fail(f"{path}: net {name} has wiring that is not one plain ROUTED statement at its end")
    if not wiring[-1].endswith(";"):
        fail(f"{path}: net {name} does not end with its wiring")
    wiring[-1] = wiring[-1][:-1].rstrip()
    return lines[:start], wiring


def head_lines(lines, path, name):
    """Statement lines without wiring and without the closing semicolon."""
    head, wiring = wiring_lines(lines, path, name)
    if wiring:
        fail(f"{path}: net {name} already has wiring")
    head = [line.rstrip() for line in head]
    if not head[-1].endswith(";"):
        fail(f"{path}: net {name} does not end on its first lines")
    head[-1] = head[-1][:-1].rstrip()
    return head


def as_new_paths(wiring):
    first = wiring[0].split(None, 2)
    return [wiring[0].replace(f"{first[0]} {first[1]}", "NEW", 1)] + wiring[1:]


def restore(arguments):
    """The edited DEF with the released wiring of every listed net that only gains
    or only loses instance pins, and the lists of those nets with their released
    pins and their lost pins."""
    names = read_net_list(arguments.nets)
    lines, sections = read_def(arguments.input)
    base_lines, base_sections = read_def(arguments.base)
    nets = sections["NETS"]
    base_nets = {plain(key): span for key, span in base_sections["NETS"].statements.items()}
    targets = find_nets(nets, names, arguments.input)

    replacements = {}
    branches = []
    pruned = []
    kinds = {"new": 0, "gain": 0, "loss": 0, "other": 0}
    for name in names:
        span = nets.statements[targets[name]]
        if plain(name) not in base_nets:
            kinds["new"] += 1
            continue
        base_span = base_nets[plain(name)]
        new_pins = set(parse_net(statement_words(lines, span))[0])
        old_pins, _, old_pieces = parse_net(statement_words(base_lines, base_span))
        old_pins = set(old_pins)
        ports = [pin for pin in new_pins | old_pins if pin[0] == "PIN"]
        if not old_pieces or ports or not (old_pins < new_pins or new_pins < old_pins):
            kinds["other"] += 1
            continue
        _, wiring = wiring_lines(base_lines[base_span[0]:base_span[1]], arguments.base, name)
        head = head_lines(lines[span[0]:span[1]], arguments.input, name)
        replacements[span[0]] = (span[1], head + wiring[:-1] + [wiring[-1] + " ;"])
        if old_pins < new_pins:
            branches.append(" ".join([name] + [word for pin in sorted(old_pins) for word in pin]))
            kinds["gain"] += 1
        else:
            pruned.append(" ".join([name] + [word for pin in sorted(old_pins - new_pins) for word in pin]))
            kinds["loss"] += 1

    output = [f"# Generated by scripts/eco_splice.py: released wiring of {len(replacements)} nets that only gain"
              f" or only lose pins, restored in {Path(arguments.input).name}"]
    index = 1 if lines[0].startswith("# Generated by scripts/eco_splice.py") else 0
    while index < len(lines):
        if index in replacements:
            end, new_lines = replacements[index]
            output.extend(new_lines)
            index = end
            continue
        output.append(lines[index])
        index += 1
    Path(arguments.output).write_text("\n".join(output))
    Path(arguments.branches).write_text(
        "# Generated by scripts/eco_splice.py: nets that only gain pins, each with its released pins\n"
        + "".join(line + "\n" for line in branches))
    Path(arguments.pruned).write_text(
        "# Generated by scripts/eco_splice.py: nets that only lose pins, each with its lost pins\n"
        + "".join(line + "\n" for line in pruned))
    print(f"eco_splice: of the listed nets {kinds['gain']} only gain pins and {kinds['loss']} only lose pins,"
          f" and keep their wiring, {kinds['new']} are new, {kinds['other']} are otherwise changed")


def read_branch_nets(path):
    if path is None:
        return set()
    if not Path(path).is_file():
        fail(f"no list of branch nets {path}")
    return {plain(line.split()[0]) for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")}


# Splice

def drop_rule(lines, rule):
    """Statement lines without the session's spacing rule and the TAPER marks it brought,
    which change no shape, since the rule has the layers' own widths."""
    result = []
    for line in lines:
        line = re.sub(rf" \+ NONDEFAULTRULE {re.escape(rule)}(?=\s|$)", "", line)
        result.append(re.sub(r"(?<=\s)TAPER\s+", "", line))
    return result


def splice(arguments):
    names = read_net_list(arguments.nets)
    lines, sections = read_def(arguments.input)
    routed_lines, routed_sections = read_def(arguments.routed)
    nets = sections["NETS"]
    routed_nets = routed_sections["NETS"]
    targets = find_nets(nets, names, arguments.input)
    sources = find_nets(routed_nets, names, arguments.routed)

    branches = read_branch_nets(arguments.branch_nets)
    replacements = {}
    used_words = set()
    for name in names:
        span = nets.statements[targets[name]]
        routed_span = routed_nets.statements[sources[name]]
        new_lines = routed_lines[routed_span[0]:routed_span[1]]
        if arguments.drop_rule and arguments.drop_rule in statement_words(routed_lines, routed_span):
            new_lines = drop_rule(new_lines, arguments.drop_rule)
        old = parse_net(statement_words(lines, span))
        new = parse_net(" ".join(new_lines).split())
        if old[:2] != new[:2]:
            fail(f"{name} has other pins or properties in {arguments.routed} than in {arguments.input}")
        if plain(name) in branches:
            _, branch = wiring_lines(new_lines, arguments.routed, name)
            if not branch:
                fail(f"{name} has no branch in {arguments.routed}")
            head, wiring = wiring_lines(lines[span[0]:span[1]], arguments.input, name)
            if not wiring:
                fail(f"{name} has no released wiring in {arguments.input}")
            new_lines = head + wiring + as_new_paths(branch)
            new_lines[-1] += " ;"
        if len(old[0]) > 1 and not new[2]:
            fail(f"{name} has no wiring in {arguments.routed}")
        replacements[span[0]] = (span[1], new_lines)
        used_words.update(" ".join(new_lines).split())

    # Vias that the routed nets use and the full DEF lacks
    added_vias = []
    if "VIAS" in routed_sections:
        known = sections["VIAS"].statements if "VIAS" in sections else {}
        for name, span in routed_sections["VIAS"].statements.items():
            if name in used_words and name not in known:
                added_vias.extend(routed_lines[span[0]:span[1]])
    if added_vias and "VIAS" not in sections:
        fail("the routed nets use generated vias, and the DEF has no VIAS section to take them")

    output = [f"# Generated by scripts/eco_splice.py: {len(names)} ECO-routed nets spliced into {Path(arguments.input).name}"]
    index = 1 if lines[0].startswith("# Generated by scripts/eco_splice.py") else 0
    while index < len(lines):
        if "VIAS" in sections and added_vias and index == sections["VIAS"].start:
            count = len(sections["VIAS"].statements) + sum(1 for line in added_vias if line.strip().startswith("- "))
            output.append(f"VIAS {count} ;")
            index += 1
            continue
        if "VIAS" in sections and added_vias and index == sections["VIAS"].end:
            output.extend(added_vias)
        if index in replacements:
            end, new_lines = replacements[index]
            output.extend(new_lines)
            index = end
            continue
        output.append(lines[index])
        index += 1
    Path(arguments.output).write_text("\n".join(output))
    print(f"eco_splice: {len(names)} nets spliced into {arguments.output}, {len(added_vias)} via lines added")


# Compare

def compare(arguments):
    names = read_net_list(arguments.nets)
    before_lines, before = read_def(arguments.before)
    after_lines, after = read_def(arguments.after)
    problems = []
    listed = {plain(name) for name in names}

    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            problems.append(f"section {name} only in one DEF")
            continue
        old, new = before[name], after[name]
        if name in {"NETS", "SPECIALNETS"}:
            continue
        changed = [key for key, span in old.statements.items()
                   if key not in new.statements or not same_words(before_lines, span, after_lines, new.statements[key])]
        if name != "VIAS":
            changed += sorted(set(new.statements) - set(old.statements))
        if changed:
            problems.append(f"{name}: {len(changed)} statements differ, first {changed[0]}")

    # Lines outside the sections, apart from comments
    def outside(lines, sections):
        inside = set()
        for section in sections.values():
            inside.update(range(section.start, section.end + 1))
        return [line.split() for index, line in enumerate(lines)
                if index not in inside and line.strip() and not line.lstrip().startswith("#")]
    if outside(before_lines, before) != outside(after_lines, after):
        problems.append("lines outside the sections differ")

    for name in ("SPECIALNETS", "NETS"):
        if name not in before or name not in after:
            continue
        old = {plain(key): span for key, span in before[name].statements.items()}
        new = {plain(key): span for key, span in after[name].statements.items()}
        differing = []
        for key in sorted(set(old) | set(new)):
            if name == "NETS" and key in listed:
                continue
            if key not in old or key not in new:
                differing.append(key)
            elif not same_net(before_lines, old[key], after_lines, new[key]):
                differing.append(key)
        kept = len((set(old) & set(new)) - listed) - len(differing)
        print(f"eco_splice: {name}: {kept} nets the same, {len(differing)} differ")
        for key in differing[:10]:
            problems.append(f"{name}: {key} differs")
        if len(differing) > 10:
            problems.append(f"{name}: {len(differing) - 10} more nets differ")

    # Every listed net is routed in the patched DEF
    nets = {plain(key): span for key, span in after["NETS"].statements.items()}
    for name in names:
        if plain(name) not in nets:
            problems.append(f"{name} is not in {arguments.after}")
            continue
        connections, _, pieces = parse_net(statement_words(after_lines, nets[plain(name)]))
        if len(connections) > 1 and not pieces:
            problems.append(f"{name} has no wiring in {arguments.after}")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        fail(f"{len(problems)} differences between {arguments.before} and {arguments.after}")
    print(f"eco_splice: every net but the {len(names)} listed is the same in {arguments.after}")


def main():
    parser = argparse.ArgumentParser(description="Splice and compare the wiring of ECO-routed nets in DEF files")
    commands = parser.add_subparsers(dest="command", required=True)
    splice_command = commands.add_parser("splice", help="replace the listed nets of a full DEF by their routed statements")
    splice_command.add_argument("--input", required=True, help="full DEF")
    splice_command.add_argument("--routed", required=True, help="DEF of the scratch session")
    splice_command.add_argument("--nets", required=True, help="file of the listed nets")
    splice_command.add_argument("--output", required=True, help="patched DEF")
    splice_command.add_argument("--drop-rule", help="non-default rule of the scratch session to take off the routed nets")
    splice_command.add_argument("--branch-nets", help="list written by restore: nets whose routing is added to their wiring")
    restore_command = commands.add_parser("restore", help="give the listed nets that only gain pins their released wiring")
    restore_command.add_argument("--input", required=True, help="full DEF without the listed nets' wiring")
    restore_command.add_argument("--base", required=True, help="released DEF")
    restore_command.add_argument("--nets", required=True, help="file of the listed nets")
    restore_command.add_argument("--output", required=True, help="full DEF with the released wiring restored")
    restore_command.add_argument("--branches", required=True, help="list of the nets that gain pins, with their released pins")
    restore_command.add_argument("--pruned", required=True, help="list of the nets that lose pins, with their lost pins")
    compare_command = commands.add_parser("compare", help="check that only the listed nets differ, and that they are routed")
    compare_command.add_argument("--before", required=True)
    compare_command.add_argument("--after", required=True)
    compare_command.add_argument("--nets", required=True)
    arguments = parser.parse_args()
    try:
        {"splice": splice, "compare": compare, "restore": restore}[arguments.command](arguments)
    except SpliceError as error:
        print(f"eco_splice: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
