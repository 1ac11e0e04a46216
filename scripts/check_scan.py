#!/usr/bin/env python3
# Scan shift through every chain of a layout netlist

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAIN_COUNT = 16
MARGIN = 64

# Every ASAP7 scan flop has QN alone, so each stage inverts in shift.
SCAN_FLOP = re.compile(r"SDF[HL]x\d+(p\d+)?_ASAP7_75t_(R|L|SL)$")
EMPTY_CELL = re.compile(r"(FILLER|FILLERxp5|DECAP\w*|TAPCELL\w*)_ASAP7_75t_(R|L|SL)$")
# The top level, as make passes it
TOP = os.environ.get("DESIGN_TOP", "kloten_ecc")
# The design's own SRAMs, as make passes them, else the block's. A master
# without a model stops the check.
MEMORIES = os.environ.get("MEMORY_MASTERS", "").split() or ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"]
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;")

# Yosys leaves the clock gate out when it reads the Liberty, so we model it here
CLOCK_GATE = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def read_chains(path):
    if not path.is_file():
        fail(f"no chain file {path}")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.match(r"^chain (\d+) \{([^}]*)\} (\d+) (\S+) (\S+)$", line)
        if header:
            current = int(header.group(1))
            if current in chains:
                fail(f"{path}:{number}: chain {current} twice")
            chains[current] = {"length": int(header.group(3)), "flops": [],
                               "first": header.group(4), "last": header.group(5)}
            continue
        if line.startswith("  ") and current is not None and len(line.split()) == 1:
            chains[current]["flops"].append(line.strip().replace("\\", ""))
            continue
        fail(f"{path}:{number}: cannot parse '{line}'")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for index, chain in chains.items():
        flops = chain["flops"]
        if len(flops) != chain["length"] or not flops:
            fail(f"chain {index}: header says {chain['length']} flops, {len(flops)} listed")
        if flops[0] != chain["first"].replace("\\", "") or flops[-1] != chain["last"].replace("\\", ""):
            fail(f"chain {index}: first or last flop differs from its header")
    return chains


def read_netlist(path, stripped):
    if not path.is_file():
        fail(f"no netlist {path}")
    masters = {}
    ports = []
    in_top = False
    with path.open() as source, stripped.open("w") as target:
        for line in source:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                masters[name] = match.group(1)
                if EMPTY_CELL.match(match.group(1)):
                    continue
            if re.match(rf"module {TOP}\b", line):
                in_top = True
            port = PORT.match(line)
            if in_top and port:
                width = 1 if port.group(2) is None else int(port.group(3)) - int(port.group(4)) + 1
                ports.append((port.group(1), port.group(5), width))
            target.write(line)
    if not in_top:
        fail(f"{path}: no module {TOP}")
    return masters, ports


def build_models(work):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    liberty = platform / "lib/NLDM"
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        libraries.append(liberty / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(liberty.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {vt} Liberty in {liberty}")
            libraries.append(found[0])
    memory_libraries = [liberty / f"{memory}.lib" for memory in MEMORIES]
    cell_lefs = [platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    for view in libraries + memory_libraries + cell_lefs:
        if not view.is_file():
            fail(f"no cell view {view}")

    # Cells from their Liberty functions, memories as black boxes
    commands = [f"read_liberty -ignore_miss_func -ignore_miss_dir {library}" for library in libraries]
    commands += [f"read_liberty -lib {library}" for library in memory_libraries]
    commands.append(f"write_verilog -noattr {work / 'cells.v'}")
    commands.append(f"write_verilog -noattr -blackboxes {work / 'memories.v'}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cell models: {result.stderr.strip()[-2000:]}")

    # Clock gates by hand, and the layout's empty cells
    gates = set()
    for library in (library for library in libraries if "_SEQ_" in library.name):
        gates |= set(re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+)", library.read_text(), re.M))
    empty = set()
    for lef in cell_lefs:
        empty |= {name for name in re.findall(r"^MACRO (\S+)", lef.read_text(), re.M) if EMPTY_CELL.match(name)}
    if not gates or not empty:
        fail("no clock gates in the Liberty or no filler cells in the LEF")
    with (work / "cells.v").open("a") as models:
        for name in sorted(gates):
            models.write(CLOCK_GATE.format(name=name))
        for name in sorted(empty):
            models.write(f"\nmodule {name};\nendmodule\n")


def check_models(work, masters):
    text = (work / "cells.v").read_text() + (work / "memories.v").read_text()
    defined = set(re.findall(r"^module (\w+)", text, re.M))
    missing = sorted(set(masters.values()) - defined)
    if missing:
        fail(f"no model for {', '.join(missing)}")


def write_patterns(chains, seed):
    generator = random.Random(seed)
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + MARGIN
    patterns = {}
    for index in chains:
        # Walking one, walking zero, then random bits
        bits = []
        for position in range(8):
            bits += [1 if k == position else 0 for k in range(8)]
        for position in range(8):
            bits += [0 if k == position else 1 for k in range(8)]
        bits += [generator.getrandbits(1) for _ in range(cycles - len(bits))]
        patterns[index] = bits
    return cycles, patterns


def write_bench(work, ports, cycles, patterns):
    words = []
    for cycle in range(cycles):
        word = 0
        for index, bits in patterns.items():
            word |= bits[cycle] << index
        words.append(f"{word:04x}")
    (work / "scan_in.hex").write_text("\n".join(words) + "\n")

    held = {"scan_mode": 1, "scan_en": 1, "rst_n": 1, "ctrl_rst_n": 1, "trst_n": 0}
    clocks = {"clk": 445, "clk_ctrl": 889, "tck": 10000}
    names = {name for _, name, _ in ports}
    for needed in list(held) + list(clocks) + ["scan_in", "scan_out"]:
        if needed not in names:
            fail(f"netlist top has no port {needed}")

    lines = ["`timescale 1ps/1ps", "module scan_bench;"]
    for direction, name, width in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append("  logic [15:0] pattern [0:{}];".format(cycles - 1))
    lines.append(f"  {TOP} dut (.*);")
    for name, half in clocks.items():
        lines.append(f"  initial begin {name} = 0; forever #{half} {name} = ~{name}; end")
    lines.append("  initial begin")
    lines.append(f'    $readmemh("{work / "scan_in.hex"}", pattern);')
    for direction, name, width in ports:
        if direction == "input" and name not in clocks:
            lines.append(f"    {name} = {held.get(name, 0)};")
    lines.append("    @(negedge tck);")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append('      $display("SHIFT %0d %b", cycle, scan_out);')
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      @(negedge tck);")
    lines.append("    end")
    lines.append('    $display("SHIFT END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (work / "scan_bench.sv").write_text("\n".join(lines) + "\n")


def simulate(work, simulator):
    # The simulator reads the list from the project's root, so every path in it is absolute
    sources = [work / name for name in ("cells.v", "memories.v", "netlist.v", "scan_bench.sv")]
    (work / "scan.f").write_text("".join(f"{source}\n" for source in sources))
    command = shlex.split(simulator) + ["-f", str(work / "scan.f")]
    with (work / "run.log").open("w") as log:
        log.write(f"{shlex.join(command)}\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"simulation failed (exit {result.returncode}), see {work / 'run.log'}")
    return (work / "run.log").read_text().splitlines()


def read_outputs(lines, cycles):
    outputs = []
    ended = False
    for line in lines:
        if not line.startswith("SHIFT"):
            continue
        if line == "SHIFT END":
            ended = True
            continue
        match = re.match(rf"^SHIFT (\d+) ([01xXzZ]{{{CHAIN_COUNT}}})$", line)
        if not match or int(match.group(1)) != len(outputs):
            fail(f"cannot parse '{line}'")
        # One bit a chain, chain 0 last, and None where the bit is unknown
        word = match.group(2)[::-1]
        outputs.append([int(bit) if bit in "01" else None for bit in word])
    if not ended or len(outputs) != cycles:
        fail(f"simulation gave {len(outputs)} of {cycles} cycles")
    return outputs


def judge(chains, masters, patterns, outputs):
    failures = 0
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        unknown = [flop for flop in chain["flops"] if not SCAN_FLOP.match(masters.get(flop, ""))]
        if unknown:
            print(f"FAIL chain {index}: {len(unknown)} listed flops are not scan flops in the netlist ({unknown[0]})")
            failures += 1
            continue
        inverted = length % 2
        bits = patterns[index]
        # The flops start unknown, so the first bits out of a chain may be x
        seen = [word[index] for word in outputs]
        wrong = [cycle for cycle in range(length, len(outputs)) if seen[cycle] != bits[cycle - length] ^ inverted]
        unknown_bits = sum(1 for cycle in wrong if seen[cycle] is None)
        checked = len(outputs) - length
        polarity = "inverted" if inverted else "true"
        if wrong:
            # Name the delay and polarity that the chain shows instead
            found = "none"
            for delay in range(1, len(outputs) - MARGIN):
                for flip in (0, 1):
                    if all(seen[cycle] == bits[cycle - delay] ^ flip for cycle in range(delay, len(outputs))):
                        found = f"{delay} stages, {'inverted' if flip else 'true'}"
                        break
                if found != "none":
                    break
            print(f"FAIL chain {index}: {len(wrong)} of {checked} bits wrong ({unknown_bits} unknown), "
                  f"first at cycle {wrong[0]}; expected {length} stages, {polarity}; seen {found}")
            failures += 1
        else:
            print(f"PASS chain {index}: {length} stages, {polarity}, {checked} bits")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--models-only", action="store_true")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIM"))
    options = parser.parse_args()

    try:
        work = options.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        build_models(work)
        if options.models_only:
            print(f"cell models in {work}")
            return 0
        if options.netlist is None or options.chains is None:
            fail("--netlist and --chains are needed")
        if not options.simulator:
            fail("no simulator command (--simulator or CHECK_SIM)")
        chains = read_chains(options.chains)
        masters, ports = read_netlist(options.netlist, work / "netlist.v")
        check_models(work, masters)
        cycles, patterns = write_patterns(chains, options.seed)
        write_bench(work, ports, cycles, patterns)
        outputs = read_outputs(simulate(work, options.simulator), cycles)
        failures = judge(chains, masters, patterns, outputs)
    except (CheckError, OSError) as error:
        print(f"FAIL scan shift: {error}")
        return 1

    flops = sum(chain["length"] for chain in chains.values())
    if failures:
        print(f"FAIL scan shift: {failures} of {len(chains)} chains")
        return 1
    print(f"PASS scan shift: {len(chains)} chains, {flops} flops, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
