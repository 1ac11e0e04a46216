#!/usr/bin/env python3
# Copy of the hand-off views with one fault in each view that the check reads

import re
import shutil
import sys
from pathlib import Path

# Reserved M7 band that gets a shape on its middle track
BAND = 7


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit(f"unbalanced group at {start}")


def shift_arc(source, target, name, pin, timing_type, table, picoseconds, early=False):
    """Move one table of one timing group, so one edge of one arc"""
    model = (source / name).read_text()
    start = model.index(f'pin("{pin}")')
    end = group_end(model, start)
    groups = []
    at = model.find("timing()", start, end)
    while at >= 0:
        stop = group_end(model, at)
        group = model[at:stop]
        if f"timing_type : {timing_type};" in group and ("sdf_cond" in group) == early:
            groups.append((at, stop))
        at = model.find("timing()", stop, end)
    if len(groups) != 1:
        sys.exit(f"{len(groups)} {timing_type} groups of {pin} in {name}")
    values = model.index("values(", model.index(f"{table}(", *groups[0]))
    values_end = model.index(");", values)
    shifted = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + picoseconds:g}", model[values:values_end])
    (target / name).write_text(model[:values] + shifted + model[values_end:])


def link(source, target, name):
    path = target / name
    if path.is_symlink() or path.exists():
        path.unlink()
    path.symlink_to((source / name).resolve())


def band_track_x():
    settings = Path("flow/settings.tcl").read_text()
    m7 = {key: float(value) for key, value in re.findall(r"^set m7\((\w+)\) (\S+)$", settings, re.M)}
    track = BAND * m7["period"] + m7["reserved"] / 2
    return m7["offset"] + track * m7["pitch"]


def replace_once(text, old, new, what):
    if old not in text:
        sys.exit(f"cannot break {what}: '{old.strip()}' not found")
    return text.replace(old, new, 1)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_broken.py HANDOFF_DIR OUTPUT_DIR")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    (target / "work").mkdir(parents=True, exist_ok=True)

    # Unchanged views
    for name in ["kloten_ecc.v", "kloten_ecc_slow.spef", "parasitics.txt", "work/model_func.sdc",
                 "work/model_shift.sdc", "kloten_ecc_shift_typical.lib", "kloten_ecc_shift_fast.lib"] \
                + [f"kloten_ecc_1250_{mode}.sdc" for mode in ["func", "shift", "mbist"]]:
        link(source, target, name)

    # A copy, not a link, of what a model session on this copy would write
    shutil.copyfile(source / "kloten_ecc_typical.lib", target / "kloten_ecc_typical.lib")

    # Abstract with rd_valid renamed and an M7 shape in a reserved band
    abstract = (source / "kloten_ecc.lef").read_text()
    abstract = replace_once(abstract, "  PIN rd_valid\n", "  PIN rd_valid_renamed\n", "the abstract")
    x = band_track_x()
    shape = f"  OBS\n    LAYER M7 ;\n      RECT  {x - 0.016:.3f} 20 {x + 0.016:.3f} 60 ;\n"
    abstract = replace_once(abstract, "  OBS\n", shape, "the abstract")
    (target / "kloten_ecc.lef").write_text(abstract)

    # Pin order with rdo_valid half a micron off its pin
    rows = (source / "pin_order.txt").read_text()
    row = re.search(r"^rdo_valid top (\S+) (\S+) (\S+)$", rows, re.M)
    if not row:
        sys.exit("no row for rdo_valid in the pin order")
    moved = f"rdo_valid top {row.group(1)} {float(row.group(2)) + 0.5:g} {row.group(3)}"
    (target / "pin_order.txt").write_text(rows.replace(row.group(0), moved))

    # Functional constraints without rd_half's input delays
    constraints = (source / "kloten_ecc_func.sdc").read_text()
    kept = [line for line in constraints.splitlines()
            if not (line.startswith("set_input_delay") and line.endswith("[get_ports {rd_half}]"))]
    if len(kept) == len(constraints.splitlines()):
        sys.exit("no input delay on rd_half in the functional constraints")
    (target / "kloten_ecc_func.sdc").write_text("\n".join(kept) + "\n")

    # Shift constraints whose output delays name a port that does not exist
    constraints = (source / "kloten_ecc_shift.sdc").read_text()
    renamed = re.sub(r"^(set_output_delay .*)\[get_ports \{tdo\}\]$", r"\1[get_ports {tdo_renamed}]", constraints, flags=re.M)
    if renamed == constraints:
        sys.exit("no output delay on tdo in the shift constraints")
    (target / "kloten_ecc_shift.sdc").write_text(renamed)

    # MBIST constraints with one escaped name left bare and one synchronizer
    # pin renamed
    constraints = (source / "kloten_ecc_mbist.sdc").read_text()
    escaped = re.search(r"get_pins \{([^}\s]*\\\[[^}\s]*)\}", constraints)
    if not escaped:
        sys.exit("no escaped pin name in the MBIST constraints")
    constraints = constraints.replace(escaped.group(0), escaped.group(0).replace("\\", ""), 1)
    constraints = replace_once(constraints, "meta\\[0\\]$_DFF_P_/D}", "meta\\[0\\]$_DFF_P_/D_renamed}", "the MBIST constraints")
    (target / "kloten_ecc_mbist.sdc").write_text(constraints)

    # Logical netlist with a tap cell kept and the first flop of the MBIST
    # sequencer left out
    netlist = (source / "kloten_ecc_logical.v").read_text()
    flop = re.search(r"^ SDFH\w+ \\u_mbist\.\S+ +\(.*?\);\n", netlist, re.M | re.S)
    if not flop:
        sys.exit("no MBIST flop in the logical netlist")
    netlist = netlist.replace(flop.group(0), "", 1)
    netlist = replace_once(netlist, "\nendmodule", "\n TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_2027 ();\nendmodule", "the logical netlist")
    (target / "kloten_ecc_logical.v").write_text(netlist)

    # Typical SPEF with its first 1,000 nets alone
    with open(source / "kloten_ecc_typical.spef") as full, open(target / "kloten_ecc_typical.spef", "w") as cut:
        nets = 0
        for line in full:
            if line.startswith("*D_NET") and nets == 1000:
                break
            nets += line.startswith("*D_NET")
            cut.write(line)

    # Fast SPEF without nets
    (target / "kloten_ecc_fast.spef").write_text('*SPEF "ieee 1481-1999"\n*DESIGN "kloten_ecc"\n')

    # Slow model with the falling edge's hold of s_axi_wdata[13] 5 ps below
    # the block's, on a port away from the worst paths
    shift_arc(source, target, "kloten_ecc_slow.lib", "s_axi_wdata[13]", "hold_rising", "fall_constraint", -5)

    # Slow shift model with the early rising delay from tck to rdo_data[77]
    # 5 ps above the block's
    shift_arc(source, target, "kloten_ecc_shift_slow.lib", "rdo_data[77]", "rising_edge", "cell_rise", 5, early=True)

    # Fast model with irq cut down to its first lines
    model = (source / "kloten_ecc_fast.lib").read_text()
    start = model.index('pin("irq")')
    end = model.index("pin(", start + 1)
    pin = model[start:end]
    if "timing()" not in pin:
        sys.exit("irq has no timing group in the fast model")
    model = model[:start] + pin.split("timing()")[0] + "}\n" + model[end:]
    (target / "kloten_ecc_fast.lib").write_text(model)


if __name__ == "__main__":
    main()
