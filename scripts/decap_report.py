#!/usr/bin/env python3
# Decap capacitance and leakage of a final layout, and the delays behind the spare reach

import argparse
import gzip
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

SIZES = [1, 2, 4, 6, 10]
FLAVOURS = {"R": "rvt", "L": "lvt", "SL": "slvt"}

# Capacitance is read where the cells' admittance is flat, and checked
# against a tenth of that frequency
FREQUENCY_HZ = 1e9
FLATNESS = 0.02
FIN_CAP_FF = (0.05, 0.2)
LEAKAGE_LIMIT_A = 1e-6

CLOCK_HZ = 1.125e9
SUPPLY_V = 0.7

# Driver slopes at the slow corner: a mid input slew, between two small loads
DRIVERS = ["INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"]
SLEW_PS = 40.0
LOADS_FF = (2.88, 5.76)
RADII_UM = [10, 15, 20, 25, 30]


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def need(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    return Path(path)


# Decaps in the layout

def count_decaps(def_path):
    counts = {}
    inside = False
    with need(def_path).open() as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[2].startswith("DECAP"):
                    counts[words[2]] = counts.get(words[2], 0) + 1
    if not inside:
        fail(f"{def_path} has no COMPONENTS")
    for master in counts:
        if not re.match(r"^DECAPx\d+_ASAP7_75t_(R|L|SL)$", master):
            fail(f"{def_path}: unexpected decap master {master}")
    return dict(sorted(counts.items(), key=lambda item: int(re.search(r"x(\d+)_", item[0])[1])))


# Cell netlists and models

def read_subckt(cdl, name):
    lines = need(cdl).read_text().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) > 1 and words[0].upper() == ".SUBCKT" and words[1] == name:
            pins = words[2:]
            devices = []
            for body in lines[index + 1:]:
                if body.strip().upper().startswith(".ENDS"):
                    return pins, devices
                if not body.strip() or body.startswith("*"):
                    continue
                fields = body.split()
                if not fields[0].upper().startswith("M") or len(fields) < 6:
                    fail(f"{cdl}: cannot parse '{body.strip()}' in {name}")
                parameters = dict(field.split("=", 1) for field in fields[6:] if "=" in field)
                devices.append({"name": fields[0], "nodes": fields[1:5], "model": fields[5], "parameters": parameters})
            fail(f"{cdl}: {name} has no .ENDS")
    fail(f"{cdl} has no subcircuit {name}")


def model_names(path):
    return set(re.findall(r"^\.model\s+(\S+)", need(path).read_text(), re.M | re.I))


def spice_subckt(name, pins, devices, models):
    """The cell for the BSIM-CMG model: devices renamed to N, width dropped, since fins set it."""
    lines = [f".subckt {name} {' '.join(pins)}"]
    for device in devices:
        if device["model"] not in models:
            fail(f"{name}: model {device['model']} is not defined by the model file")
        if "nfin" not in device["parameters"] or "l" not in device["parameters"]:
            fail(f"{name}: {device['name']} has no l or nfin")
        lines.append(f"N{device['name']} {' '.join(device['nodes'])} {device['model']} "
                     f"l={device['parameters']['l']} nfin={device['parameters']['nfin']}")
    lines.append(".ends")
    return lines


def run_deck(simulator, work, deck_name, lines):
    deck = work / deck_name
    deck.write_text("\n".join(lines) + "\n")
    try:
        result = subprocess.run(simulator + ["-b", deck.name], cwd=work, capture_output=True, text=True, timeout=300)
    except FileNotFoundError:
        fail(f"no simulator {simulator[0]}")
    except subprocess.TimeoutExpired:
        fail(f"{deck} timed out")
    output = result.stdout + result.stderr
    (work / (deck.stem + ".log")).write_text(output)
    for line in output.splitlines():
        if re.search(r"\berror\b", line, re.I):
            fail(f"{deck}: simulator says '{line.strip()}'")
    if result.returncode != 0:
        fail(f"{deck}: simulator exit code {result.returncode}")
    values = {}
    for line in output.splitlines():
        match = re.match(r"^(\w+)\s*=\s*([-+0-9.eE]+)\s*$", line.strip())
        if match:
            values[match[1]] = float(match[2])
    return values


def characterise(cell, pins, devices, models, model_file, corner, simulator, work, measure_capacitance):
    volts, celsius = corner["volts"], corner["celsius"]
    high_gates = {device["nodes"][1] for device in devices if device["model"].startswith("nmos")}
    low_gates = {device["nodes"][1] for device in devices if device["model"].startswith("pmos")}
    supply = {"VDD": "vdd", "VSS": "0"}
    if set(pins) != set(supply):
        fail(f"{cell} has pins {pins}, expected VDD and VSS")
    lines = [f"* {cell} between VDD and VSS, {corner['name']} at {volts} V and {celsius} C",
             f".include {model_file}",
             f".temp {celsius}"]
    lines += spice_subckt(cell, pins, devices, models)
    lines += [f"Vsupply vdd 0 DC {volts} AC 1",
              f"Xcell {' '.join(supply[pin] for pin in pins)} {cell}",
              ".control",
              "op",
              "let leakage_a = -i(vsupply)",
              "print leakage_a"]
    for index, gate in enumerate(sorted(high_gates | low_gates)):
        lines += [f"let gate{index}_v = v(xcell.{gate})", f"print gate{index}_v"]
    if measure_capacitance:
        for label, frequency in (("low", FREQUENCY_HZ / 10), ("high", FREQUENCY_HZ)):
            lines += [f"ac lin 1 {frequency:g} {frequency:g}",
                      f"let cap_{label}_f = -imag(i(vsupply)) / (2 * pi * {frequency:g})",
                      f"print cap_{label}_f"]
    lines += [".endc", ".end"]
    values = run_deck(simulator, work, f"{cell}_{corner['name']}.sp", lines)

    wanted = ["leakage_a"] + [f"gate{index}_v" for index in range(len(high_gates | low_gates))]
    if measure_capacitance:
        wanted += ["cap_low_f", "cap_high_f"]
    missing = [name for name in wanted if name not in values]
    if missing:
        fail(f"{work / cell}_{corner['name']}.log: no {', '.join(missing)} in the simulator's output")

    # Every device must be on, or the operating point is the wrong one
    for index, gate in enumerate(sorted(high_gates | low_gates)):
        level = values[f"gate{index}_v"]
        if gate in high_gates and abs(level - volts) > 0.05 * volts or gate in low_gates and abs(level) > 0.05 * volts:
            fail(f"{cell} {corner['name']}: internal node {gate} sits at {level:.3f} V, so some device is off")
    leakage = values["leakage_a"]
    if not 0 < leakage < LEAKAGE_LIMIT_A:
        fail(f"{cell} {corner['name']}: leakage {leakage:.3e} A is not between 0 and {LEAKAGE_LIMIT_A:g} A")
    result = {"leakage_a": leakage}
    if measure_capacitance:
        low, high = values["cap_low_f"], values["cap_high_f"]
        if high <= 0 or abs(low - high) > FLATNESS * high:
            fail(f"{cell}: capacitance {low * 1e15:.4f} fF at {FREQUENCY_HZ / 10:g} Hz and {high * 1e15:.4f} fF "
                 f"at {FREQUENCY_HZ:g} Hz differ by more than {FLATNESS:.0%}")
        fins = sum(int(device["parameters"]["nfin"]) for device in devices)
        per_fin = high * 1e15 / fins
        if not FIN_CAP_FF[0] <= per_fin <= FIN_CAP_FF[1]:
            fail(f"{cell}: {per_fin:.4f} fF a fin is outside {FIN_CAP_FF[0]} to {FIN_CAP_FF[1]} fF")
        result.update({"capacitance_f": high, "fins": fins, "per_fin_ff": per_fin})
    return result


# Liberty

def read_liberty(path):
    with gzip.open(need(path), "rt") as stream:
        return stream.read()


def liberty_header(text, path):
    header = text[:text.find("cell (")]
    values = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-\d.eE+]+)", header, re.M)
        if not match:
            fail(f"{path} has no {key}")
        values[key] = float(match[1])
    units = {
        "time": re.search(r'time_unit\s*:\s*"1ps"', header),
        "capacitance": re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", header, re.I),
        "resistance": re.search(r'pulling_resistance_unit\s*:\s*"1kohm"', header),
    }
    for name, found in units.items():
        if not found:
            fail(f"{path}: the {name} unit is not the expected ps, fF and kohm")
    return values


def block(text, start):
    """Text from an opening brace at or after start to its closing brace."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail("unbalanced braces in a Liberty file")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\\"]+", text) if value]


def interpolate(axis, values, point):
    for index in range(len(axis) - 1):
        if axis[index] <= point <= axis[index + 1]:
            weight = (point - axis[index]) / (axis[index + 1] - axis[index])
            return values[index] + weight * (values[index + 1] - values[index])
    fail(f"{point} is outside the table's axis {axis[0]} to {axis[-1]}")


def driver_slope(libraries, cell):
    """Worst rise or fall slope of any arc, in ps per fF."""
    for path, text in libraries:
        match = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text, re.M)
        if match:
            break
    else:
        fail(f"{cell} is in no slow-corner library")
    body = block(text, match.end())
    slopes = []
    for arc in re.finditer(r"\btiming\s*\(\s*\)", body):
        timing = block(body, arc.end())
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing)
        for kind in ("cell_rise", "cell_fall"):
            table_match = re.search(rf"\b{kind}\s*\(\s*\w+\s*\)", timing)
            if not table_match:
                continue
            table = block(timing, table_match.end())
            index_1 = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
            index_2 = re.search(r'index_2\s*\(\s*"([^"]*)"', table)
            values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
            if not (index_1 and index_2 and values):
                fail(f"{path}: {cell} {kind} table without its own indices or values")
            slews, loads = numbers(index_1[1]), numbers(index_2[1])
            grid = numbers(values[1])
            if len(grid) != len(slews) * len(loads):
                fail(f"{path}: {cell} {kind} has {len(grid)} values for {len(slews)} by {len(loads)}")
            rows = [grid[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
            columns = [interpolate(slews, [row[column] for row in rows], SLEW_PS) for column in range(len(loads))]
            small, large = (interpolate(loads, columns, load) for load in LOADS_FF)
            slopes.append((kind, related[1] if related else "?", (large - small) / (LOADS_FF[1] - LOADS_FF[0])))
    if not slopes:
        fail(f"{cell} has no cell_rise or cell_fall table")
    return slopes


def wire_rc(path):
    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", need(path).read_text())
    if not match:
        fail(f"{path} sets no signal wire resistance and capacitance")
    return float(match[1]), float(match[2])


# Sign-off's power

def read_power(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    check = report.get("checks", {}).get("power")
    if not check:
        fail(f"{path} has no power check")
    figures = {name: entry.get("value") for name, entry in check.get("figures", {}).items()}
    needed = ["power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: the power check has no {', '.join(missing)}")
    total = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    corner = re.search(r"corner (\w+)", total)
    if not corner or corner[1] != "TT":
        fail(f"{path}: the power total is not at TT ('{total}')")
    cells = figures["power_mw"] - figures["macro_power_mw"]
    parts = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    if abs(cells - parts) > 0.01 * figures["power_mw"]:
        fail(f"{path}: total less SRAMs is {cells:.2f} mW, but clock, sequential and combinational add to {parts:.2f}")
    period = report.get("figures", {}).get("period_clk_ns")
    if period and abs(1e9 / period - CLOCK_HZ) > 0.005 * CLOCK_HZ:
        fail(f"{path}: clk runs at {1 / period:.4f} GHz, not {CLOCK_HZ / 1e9} GHz")

    # The cells' own leakage comes from sign-off's power table, since the
    # leakage figure also holds the SRAMs' Liberty leakage
    table = folder / "power" / "instances.tsv"
    source = "the power check's leakage figure, which also holds the SRAMs'"
    cell_leakage = figures["leakage_power_mw"]
    if table.is_file():
        cell_leakage = 0.0
        with table.open() as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if "cell" not in header or "leakage_w" not in header:
                fail(f"{table}: columns {header} have no cell and leakage_w")
            cell_column, leakage_column = header.index("cell"), header.index("leakage_w")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if not fields[cell_column].startswith("fakeram"):
                        cell_leakage += 1e3 * float(fields[leakage_column])
                except (IndexError, ValueError):
                    fail(f"{table}:{number}: cannot parse '{line.strip()}'")
        source = "sign-off's power table, cells only"
    layouts = {digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    return {"total": figures["power_mw"], "macros": figures["macro_power_mw"], "cells": cells,
            "cell_leakage": cell_leakage, "leakage": figures["leakage_power_mw"], "source": source,
            "layouts": layouts}


# Report

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--pdk", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--models", type=Path, help="folder of the ngspice model files (default: the kit's)")
    parser.add_argument("--simulator", default="ngspice")
    parser.add_argument("--command", default="make decap-report", help="the command that makes the report, for its first line")
    arguments = parser.parse_args()

    try:
        report = build(arguments)
    except ReportError as error:
        print(f"FAIL decap report: {error}")
        return 1
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(report)
    print(f"PASS decap report: wrote {arguments.output}")
    return 0


def build(arguments):
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    models_dir = arguments.models or arguments.pdk / "models" / "ngspice"
    osdi = need(arguments.pdk / "models" / "osdi" / "bsimcmg.osdi")
    (work / ".spiceinit").write_text(f"osdi {osdi.resolve()}\n")
    simulator = arguments.simulator.split()

    # Corners from the kit's typical and slow Liberty
    nldm = arguments.platform / "lib" / "NLDM"
    corners = []
    for name in ("TT", "SS"):
        path = nldm / f"asap7sc7p5t_INVBUF_RVT_{name}_nldm_220122.lib.gz"
        header = liberty_header(read_liberty(path), path)
        corners.append({"name": name, "volts": header["nom_voltage"], "celsius": header["nom_temperature"],
                        "models": models_dir / f"7nm_{name}.pm"})
    if abs(corners[0]["volts"] - SUPPLY_V) > 1e-6:
        fail(f"the typical Liberty is at {corners[0]['volts']} V, not {SUPPLY_V} V")
    typical, slow = corners
    need(typical["models"])
    slow_present = slow["models"].is_file()

    # Each decap size of every flavour in the layout
    counts = count_decaps(arguments.def_path)
    if not counts:
        fail(f"{arguments.def_path} has no decap cell")
    print(f"decaps in {arguments.def_path}: " + ", ".join(f"{count} {master}" for master, count in counts.items()))
    flavours = sorted({master.rsplit("_", 1)[1] for master in counts})
    cells = {}
    typical_models = model_names(typical["models"])
    slow_models = model_names(slow["models"]) if slow_present else set()
    for flavour in flavours:
        cdl = arguments.pdk / "netlist" / f"asap7sc7p5t_28_{flavour}.cdl"
        for size in SIZES:
            name = f"DECAPx{size}_ASAP7_75t_{flavour}"
            pins, devices = read_subckt(cdl, name)
            result = characterise(name, pins, devices, typical_models, typical["models"].resolve(), typical,
                                  simulator, work, True)
            if slow_present:
                result["slow_leakage_a"] = characterise(name, pins, devices, slow_models, slow["models"].resolve(),
                                                        slow, simulator, work, False)["leakage_a"]
            cells[name] = result
            print(f"{name}: {result['capacitance_f'] * 1e15:.4f} fF ({result['per_fin_ff']:.4f} fF a fin), "
                  f"leakage {result['leakage_a'] * 1e12:.3f} pA at TT"
                  + (f", {result['slow_leakage_a'] * 1e12:.3f} pA at SS" if slow_present else ""))
    missing = [master for master in counts if master not in cells]
    if missing:
        fail(f"no characterisation of {', '.join(missing)}")

    total_cap = sum(count * cells[master]["capacitance_f"] for master, count in counts.items())
    total_leakage = sum(count * cells[master]["leakage_a"] for master, count in counts.items()) * SUPPLY_V
    print(f"decap total: {sum(counts.values())} cells, {total_cap * 1e12:.4f} pF, {total_leakage * 1e6:.4f} uW at TT")

    # Switched capacitance from sign-off's power
    power = read_power(arguments.signoff)
    digest = hashlib.sha256()
    with arguments.def_path.open("rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 24), b""):
            digest.update(chunk)
    power["same_layout"] = digest.hexdigest() in power["layouts"]
    cell_dynamic = power["cells"] - power["cell_leakage"]
    switched_cells = cell_dynamic * 1e-3 / (SUPPLY_V ** 2 * CLOCK_HZ)
    switched_total = power["total"] * 1e-3 / (SUPPLY_V ** 2 * CLOCK_HZ)
    print(f"switched capacitance: cells {switched_cells * 1e12:.2f} pF, whole {switched_total * 1e12:.2f} pF; "
          f"decap ratio {total_cap / switched_cells:.4f} and {total_cap / switched_total:.4f}")

    # Reach delays at the slow corner
    slow_libraries = [(path, read_liberty(path)) for path in sorted(nldm.glob("asap7sc7p5t_*_RVT_SS_nldm_*.lib.gz"))]
    if not slow_libraries:
        fail(f"no slow-corner RVT Liberty in {nldm}")
    for path, text in slow_libraries:
        liberty_header(text, path)
    slopes = {cell: driver_slope(slow_libraries, cell) for cell in DRIVERS}
    resistance, capacitance = wire_rc(arguments.platform / "setRC.tcl")
    delays = {}
    for cell in DRIVERS:
        worst = max(slope for _, _, slope in slopes[cell])
        delays[cell] = []
        for radius in RADII_UM:
            length = 2 * radius
            wire_c, wire_r = capacitance * length, resistance * length
            delays[cell].append((worst * wire_c, 0.5 * wire_r * wire_c))
        print(f"{cell}: {worst:.3f} ps/fF; detour delays " +
              ", ".join(f"{radius} um {sum(delay):.1f} ps" for radius, delay in zip(RADII_UM, delays[cell])))
    print(f"signal wire: {resistance * 1e3:.2f} ohm/um, {capacitance:.4f} fF/um")

    return write_report(arguments, counts, cells, slow, slow_present, total_cap, total_leakage, power,
                        cell_dynamic, switched_cells, switched_total, slopes, resistance, capacitance, delays)


def paragraph(text):
    """Wrapped text, in which a tilde is a space that never breaks."""
    return [line.replace("~", " ") for line in textwrap.wrap(text, width=100)] + [""]


def write_report(arguments, counts, cells, slow, slow_present, total_cap, total_leakage, power,
                 cell_dynamic, switched_cells, switched_total, slopes, resistance, capacitance, delays):
    lines = [f".. Generated by scripts/decap_report.py ({arguments.command}) from {arguments.def_path} "
             f"and {arguments.signoff}/report.json",
             "",
             "Decoupling capacitance and spare reach",
             "======================================",
             ""]
    lines += paragraph(
        "Each decap cell is a cross-coupled pair of transistors whose gates sit between VDD and VSS. The "
        "kit's Liberty has no model of these cells, so we simulate each cell's netlist from the kit with "
        f"ngspice and the kit's BSIM-CMG models at TT, {SUPPLY_V}~V and 25~C. The capacitance is the AC "
        f"current at {FREQUENCY_HZ / 1e9:g}~GHz over the angular frequency, and it must be within "
        f"{FLATNESS:.0%} of the value at a tenth of that frequency. The leakage is the supply current at the "
        "DC operating point, where every transistor must be on.")
    if slow_present:
        lines += paragraph(
            f"The leakage is also given at the slow corner ({slow['volts']} V and {slow['celsius']:g} C, the "
            "conditions of the slow Liberty) with the kit's SS model.")
    else:
        lines += paragraph("The kit has no SS model here, so the slow corner's leakage was not simulated.")

    lines += ["Cells", "-----", ""]
    header = ["cell", "fins", "C (fF)", "C a fin (fF)", "leakage TT (pA)"]
    if slow_present:
        header.append("leakage SS (pA)")
    header.append("in layout")
    rows = []
    for name, cell in cells.items():
        row = [name, cell["fins"], f"{cell['capacitance_f'] * 1e15:.4f}", f"{cell['per_fin_ff']:.4f}",
               f"{cell['leakage_a'] * 1e12:.3f}"]
        if slow_present:
            row.append(f"{cell['slow_leakage_a'] * 1e12:.3f}")
        row.append(counts.get(name, 0))
        rows.append(row)
    lines += table(header, rows)

    lines += ["Layout", "------", ""]
    lines += paragraph(
        f"The layout holds {sum(counts.values()):,} decap cells, which give {total_cap * 1e12:.3f} pF between the "
        f"rails and leak {total_leakage * 1e9:.2f} nW ({total_leakage * 1e6:.4f} uW) at TT.")
    rows = [[master, count, f"{count * cells[master]['capacitance_f'] * 1e15:.1f}",
             f"{count * cells[master]['leakage_a'] * SUPPLY_V * 1e9:.3f}"] for master, count in counts.items()]
    rows.append(["total", sum(counts.values()), f"{total_cap * 1e15:.1f}", f"{total_leakage * 1e9:.3f}"])
    lines += table(["master", "cells", "C (fF)", "leakage TT (nW)"], rows)

    lines += ["Switched capacitance", "--------------------", ""]
    lines += paragraph(
        "Sign-off's power at TT on the workload gives the capacitance that is switched each cycle, "
        f"C~=~P~/~(V^2~f) with V~=~{SUPPLY_V}~V and f~=~{CLOCK_HZ / 1e9:g}~GHz. For the standard cells we take "
        f"their power less their leakage ({power['cell_leakage']:.3f} mW, from {power['source']}). The whole "
        f"block's figure takes the total power, in which the SRAMs' {power['macros']:.2f} mW are estimates. "
        + ("The sign-off run read the same DEF as this report." if power["same_layout"] else
           "The sign-off run read another DEF than this report, so its power belongs to that layout."))
    rows = [["standard cells, dynamic", f"{cell_dynamic:.2f}", f"{switched_cells * 1e12:.1f}",
             f"{100 * total_cap / switched_cells:.2f}%"],
            ["whole block, total", f"{power['total']:.2f}", f"{switched_total * 1e12:.1f}",
             f"{100 * total_cap / switched_total:.2f}%"]]
    lines += table(["power", "P (mW)", "switched C (pF)", "decap / switched"], rows)

    lines += ["Spare reach", "-----------", ""]
    lines += paragraph(
        "A spare cell that is r away from the logic it repairs adds a detour of about 2r of signal wire. "
        "Its delay is the driver's slope times the wire's capacitance plus the wire's own 0.5~R~C. The "
        f"slopes are read from the slow-corner RVT Liberty at {SLEW_PS:g} ps input slew between "
        f"{LOADS_FF[0]} and {LOADS_FF[1]} fF, and the worst arc and edge is taken. The wire has the "
        f"platform's signal RC, {resistance * 1e3:.2f} ohm/um and {capacitance:.4f} fF/um.")
    rows = []
    for cell in DRIVERS:
        rises = [slope for kind, _, slope in slopes[cell] if kind == "cell_rise"]
        falls = [slope for kind, _, slope in slopes[cell] if kind == "cell_fall"]
        rows.append([cell, f"{max(rises):.3f}" if rises else "", f"{max(falls):.3f}" if falls else "",
                     f"{max(rises + falls):.3f}"])
    lines += table(["driver", "rise (ps/fF)", "fall (ps/fF)", "taken (ps/fF)"], rows)
    header = ["r (um)", "wire (um)", "wire C (fF)", "0.5 R C (ps)"] + [f"{cell.split('_')[0]} (ps)" for cell in DRIVERS]
    rows = []
    for index, radius in enumerate(RADII_UM):
        wire_c = capacitance * 2 * radius
        rows.append([radius, 2 * radius, f"{wire_c:.2f}", f"{delays[DRIVERS[0]][index][1]:.2f}"]
                    + [f"{sum(delays[cell][index]):.1f}" for cell in DRIVERS])
    lines += table(header, rows)
    lines += paragraph(
        "The delays are those of the wire alone. The spare's own input pin and the load that it drives "
        "come on top, as for any cell placed there.")
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
