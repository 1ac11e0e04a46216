#!/usr/bin/env python3
# Digest of a layout's base layers: every component's place, the die and the rows

import argparse
import hashlib
import re
import shlex
import sys
from collections import Counter
from pathlib import Path

# Master classes by name, for ASAP7 and its memories
CLASSES = [
    ("decap", re.compile(r"^DECAP")),
    ("fill", re.compile(r"^FILLER")),
    ("tap", re.compile(r"^TAPCELL")),
    ("cell", re.compile(r"_ASAP7_\d+t_")),
]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"PLACED", "FIXED", "COVER"}
# Component keywords that do not move it, skipped up to the next "+"
PLAIN_KEYWORDS = {"SOURCE", "WEIGHT", "REGION", "PROPERTY", "EEQMASTER", "GENERATE", "MASKSHIFT", "HALO", "ROUTEHALO"}
SHOWN = 10


class DigestError(Exception):
    pass


def master_class(master):
    for name, pattern in CLASSES:
        if pattern.search(master):
            return name
    return "macro"


# DEF reading

def statement(text, keyword, path):
    match = re.search(rf"^[ \t]*{keyword}\b([^;]*);", text, re.MULTILINE)
    if not match:
        raise DigestError(f"{path}: no {keyword} statement")
    return " ".join(match.group(1).split())


def component_place(tokens, path):
    name, master = tokens[1], tokens[2]
    place = None
    at = 3
    while at < len(tokens):
        if tokens[at] != "+" or at + 1 >= len(tokens):
            raise DigestError(f"{path}: component {name}: unparsed words {' '.join(tokens[at:at + 6])}")
        keyword = tokens[at + 1]
        at += 2
        if keyword in STATUSES:
            if tokens[at] != "(" or tokens[at + 3] != ")" or tokens[at + 4] not in ORIENTS:
                raise DigestError(f"{path}: component {name}: bad place {' '.join(tokens[at - 1:at + 5])}")
            place = (keyword, int(tokens[at + 1]), int(tokens[at + 2]), tokens[at + 4])
            at += 5
        elif keyword == "UNPLACED":
            place = ("UNPLACED", "-", "-", "-")
        elif keyword in PLAIN_KEYWORDS:
            while at < len(tokens) and tokens[at] != "+":
                at += 1
        else:
            raise DigestError(f"{path}: component {name}: unknown keyword {keyword}")
    if place is None:
        raise DigestError(f"{path}: component {name} has no placement status")
    return (name, master) + place


def read_base(path):
    if not Path(path).is_file():
        raise DigestError(f"no file {path}")
    text = Path(path).read_text(errors="replace")
    design = statement(text, "DESIGN", path)
    units = statement(text, "UNITS DISTANCE MICRONS", path)
    die = statement(text, "DIEAREA", path)
    rows = sorted(" ".join(match.group(1).split())
                  for match in re.finditer(r"^[ \t]*ROW\b([^;]*);", text, re.MULTILINE))
    if not rows:
        raise DigestError(f"{path}: no ROW statements")

    start = re.search(r"^[ \t]*COMPONENTS[ \t]+(\d+)[ \t]*;", text, re.MULTILINE)
    if not start:
        raise DigestError(f"{path}: no COMPONENTS section")
    end = re.compile(r"^[ \t]*END[ \t]+COMPONENTS\b", re.MULTILINE).search(text, start.end())
    if not end:
        raise DigestError(f"{path}: COMPONENTS section has no end")
    components = {}
    for part in text[start.end():end.start()].split(";"):
        tokens = part.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise DigestError(f"{path}: unparsed COMPONENTS entry: {' '.join(tokens[:8])}")
        entry = component_place(tokens, path)
        if entry[0] in components:
            raise DigestError(f"{path}: component {entry[0]} appears twice")
        components[entry[0]] = entry
    if len(components) != int(start.group(1)):
        raise DigestError(f"{path}: COMPONENTS announces {start.group(1)} and holds {len(components)}")
    return {"design": design, "units": units, "die": die, "rows": rows, "components": components}


# Digest

def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def component_lines(components):
    return [" ".join(map(str, components[name])) for name in sorted(components)]


def digest(base):
    lines = component_lines(base["components"])
    parts = {
        "design": base["design"],
        "units": base["units"],
        "die": base["die"],
        "rows": str(len(base["rows"])),
        "rows_sha256": sha(base["rows"]),
        "components": str(len(lines)),
        "components_sha256": sha(lines),
    }
    parts["sha256"] = sha([f"{key} {value}" for key, value in parts.items()])
    masters = Counter(entry[1] for entry in base["components"].values())
    classes = Counter()
    for master, count in masters.items():
        classes[master_class(master)] += count
    return parts, classes, masters


def digest_text(parts, classes, masters):
    lines = [f"{key} {value}" for key, value in parts.items()]
    lines += [f"class {name} {classes[name]}" for name in sorted(classes)]
    lines += [f"master {name} {masters[name]}" for name in sorted(masters)]
    return "\n".join(lines) + "\n"


def read_digest(path):
    if not Path(path).is_file():
        raise DigestError(f"no file {path}")
    parts, classes, masters = {}, Counter(), Counter()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        try:
            if key == "class":
                name, count = value.split()
                classes[name] = int(count)
            elif key == "master":
                name, count = value.split()
                masters[name] = int(count)
            elif key in ("design", "units", "die", "rows", "rows_sha256", "components", "components_sha256", "sha256"):
                parts[key] = value
            else:
                raise ValueError
        except ValueError:
            raise DigestError(f"{path}:{number}: unparsed line: {line}") from None
    for key in ("design", "units", "die", "rows", "rows_sha256", "components", "components_sha256", "sha256"):
        if key not in parts:
            raise DigestError(f"{path}: no {key} line")
    return parts, classes, masters


# Comparison

def compare_counts(label, recorded, found, failures):
    for name in sorted(set(recorded) | set(found)):
        if recorded[name] != found[name]:
            failures.append(f"{label} {name}: {recorded[name]} recorded, {found[name]} found")


def compare_digest(recorded, found):
    failures = []
    (parts_r, classes_r, masters_r), (parts_f, classes_f, masters_f) = recorded, found
    for key in ("design", "units", "die", "rows", "components"):
        if parts_r[key] != parts_f[key]:
            failures.append(f"{key}: {parts_r[key]} recorded, {parts_f[key]} found")
    if parts_r["rows_sha256"] != parts_f["rows_sha256"]:
        failures.append("rows differ from the record (rows_sha256)")
    if parts_r["components_sha256"] != parts_f["components_sha256"]:
        failures.append("components differ from the record (components_sha256)")
    compare_counts("class", classes_r, classes_f, failures)
    compare_counts("master", masters_r, masters_f, failures)
    if not failures and parts_r["sha256"] != parts_f["sha256"]:
        failures.append("overall sha256 differs from the record")
    return failures


def compare_components(reference, base):
    """Components that differ between a reference layout and this one, first ones by name."""
    failures = []
    ref, this = reference["components"], base["components"]
    missing = sorted(set(ref) - set(this))
    extra = sorted(set(this) - set(ref))
    moved = [name for name in sorted(set(ref) & set(this)) if ref[name] != this[name]]
    for name in missing[:SHOWN]:
        failures.append(f"component {name} ({ref[name][1]}) missing")
    for name in extra[:SHOWN]:
        failures.append(f"component {name} ({this[name][1]}) added")
    for name in moved[:SHOWN]:
        was, now = ref[name], this[name]
        what = "master" if was[1] != now[1] else "place"
        failures.append(f"component {name} {what}: {' '.join(map(str, was[1:]))} in the reference, "
                        f"{' '.join(map(str, now[1:]))} here")
    hidden = len(missing) + len(extra) + len(moved) - min(len(missing), SHOWN) - min(len(extra), SHOWN) - min(len(moved), SHOWN)
    if hidden:
        failures.append(f"{hidden} more component(s) differ")
    for key in ("design", "units", "die"):
        if reference[key] != base[key]:
            failures.append(f"{key}: {reference[key]} in the reference, {base[key]} here")
    if reference["rows"] != base["rows"]:
        rows = sorted(set(reference["rows"]) ^ set(base["rows"]))
        failures.append(f"rows differ ({len(rows)} row lines, first: ROW {rows[0]})")
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Digest of a DEF's base layers (components, die, rows), written or checked.",
        usage="base_digest.py DEF [--write DIGEST] [--check DIGEST] [--reference REF.def]")
    parser.add_argument("def_file")
    parser.add_argument("--write", help="write the digest to this file")
    parser.add_argument("--check", help="compare with a recorded digest")
    parser.add_argument("--reference", help="DEF to compare component by component (names what differs)")
    arguments = parser.parse_args()

    try:
        base = read_base(arguments.def_file)
        found = digest(base)
        failures = []
        if arguments.write:
            command = shlex.join(["python3", "scripts/base_digest.py"] + sys.argv[1:])
            Path(arguments.write).write_text(
                f"# Generated by scripts/base_digest.py, do not edit: {command}\n" + digest_text(*found))
        if arguments.check:
            failures += compare_digest(read_digest(arguments.check), found)
        if arguments.reference:
            reference = read_base(arguments.reference)
            if arguments.check and compare_digest(read_digest(arguments.check), digest(reference)):
                failures.append(f"the reference {arguments.reference} does not match the record either")
            failures += compare_components(reference, base)
    except DigestError as error:
        print(f"FAIL base digest: {error}")
        return 1

    parts, classes, _ = found
    if not (arguments.write or arguments.check or arguments.reference):
        sys.stdout.write(digest_text(*found))
    for failure in failures:
        print(f"FAIL base digest: {failure}")
    if (arguments.check or arguments.reference) and not failures:
        counts = ", ".join(f"{classes[name]} {name}" for name in sorted(classes))
        print(f"PASS base digest: {parts['components']} components ({counts}), die and {parts['rows']} rows "
              f"match {'the record' if arguments.check else 'the reference'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
